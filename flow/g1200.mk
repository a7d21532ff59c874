# Speed grade 1.2 GHz: the 1.1 RTL laid out anew with clk_core at 833.3 ps

# the functional SDC reads the period from the environment
export IQC_CORE_PERIOD = 833.3

# Every signal pin stands where the routed 1.0 and 1.1 layouts have it, so that the
# top swaps one abstract for the other. The pin placer then has nothing left to move.
export IO_CONSTRAINTS = $(IQC_FLOW_DIR)/pin_places.tcl
export PRE_IO_PLACEMENT_TCL = $(IQC_FLOW_DIR)/pin_places.tcl
