# M8 and M9 resistance for the final report (PRE_FINAL_REPORT_TCL)
#
# The platform gives M8 and M9 none, which stops the report's drop analysis
# (PSM-0021). These are the extraction rules' values in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
