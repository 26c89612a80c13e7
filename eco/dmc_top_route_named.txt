u_table\/g_sweep\[2\].u_sweep\/write_data\[14\]$_SDFF_PN0_
