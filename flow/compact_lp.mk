# Compact derivative with gated memory clocks (release 3.1): the 1.2 RTL in 3.0's outline,
# with 3.0's pin plan, memory places, keep-outs and spare cells. The clock tree hooks
# (cts_prepare.tcl, cts_finish.tcl) find the six memory gates by the memory clock pins
# they drive, stand each beside its pin and join its clock pin to the free branch.

include $(IQC_FLOW_DIR)/compact.mk
