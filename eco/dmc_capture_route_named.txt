u_regs\/line_reason\[120\]$_SDFFE_PN0P_
