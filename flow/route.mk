# Routing and final settings

# final report
# The platform leaves M8 and M9 without resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(IQC_FLOW_DIR)/final_layers.tcl

# port hold ECO after detailed routing
# The top level reads hold inside a block 4 to 6 ps worse than the block alone, so
# every port path keeps 15 ps at the fast corner. Extraction here reads those paths
# a few ps worse than sign-off does, so the target holds with that on top.
export IQC_PORT_HOLD_TARGET = 15
# The routed layout is held 30 ps clear of setup on the flow's extraction, which
# read the worst path 3 ps tighter than sign-off did.
export IQC_ROUTED_SETUP_MARGIN = 30
