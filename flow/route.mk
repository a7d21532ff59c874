# Routing and final settings

# final report
# The platform leaves M8 and M9 without resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(IQC_FLOW_DIR)/final_layers.tcl
