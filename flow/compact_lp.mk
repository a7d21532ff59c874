# Compact derivative with gated memory clocks (release 3.1): the 1.2 RTL in 3.0's outline,
# with 3.0's pin plan, memory places, keep-outs and spare cells. The clock tree hooks
# (cts_prepare.tcl, cts_finish.tcl) find the six memory gates by the memory clock pins
# they drive, stand each beside its pin and join its clock pin to the free branch.

include $(IQC_FLOW_DIR)/compact.mk

# The shift pass pads only the scan inputs, the scan enable and the resets, whose hold the
# functional pass does not check. In 3.0 it also padded the capture, loopback and
# configuration inputs to 30 ps, through the D pins' default hold arc, and cost the
# loopback paths 45.7 ps of setup at the slow corner after the tree.
export IQC_SHIFT_HOLD_SKIP = cap_* lb_* cfg_in_valid cfg_in_data[*] cfg_out_ready
