# Before the final report (PRE_FINAL_REPORT_TCL)
# The platform gives M8 and M9 no resistance, which stops the flow's drop analysis (PSM-0021) on the
# top's M8 and M9 straps. They get the extraction rules' sheet resistance here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
