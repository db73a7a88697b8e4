# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the flow's drop analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
