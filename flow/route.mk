# Routing and final settings

# global route
# Timing-driven global routing kept a few critical nets straight over the banks and
# the DAC memory, where M6 is the one horizontal layer, and left 2 to 9 gcell
# edges over the 25% reserve. Routed without slack weights, none is left; the
# routed ECO then wins back the setup slack that the detours cost.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -critical_nets_percentage 0 -verbose
export POST_GLOBAL_ROUTE_TCL = $(IQC_FLOW_DIR)/global_route_final.tcl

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
