# Clock tree settings

# The trunk from the clock pin is built by hand (cts_prepare.tcl), so the tree step
# builds only the free branch, the four gated branches and clk_mgmt. Its buffers are
# LVT and no weaker than x8, because the upper levels of the free branch span the
# core and a BUFx4 there took 70 ps once routed.
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -clk_nets {clk_core_free clk_core_gated_filter clk_core_gated_ident clk_core_gated_precomp clk_core_gated_stage clk_mgmt} \
  -sink_clustering_enable -repair_clock_nets
export PRE_CTS_TCL = $(IQC_FLOW_DIR)/cts_prepare.tcl
export IQC_MACRO_HALO = $(MACRO_ROWS_HALO_X)
export POST_CTS_TCL = $(IQC_FLOW_DIR)/cts_finish.tcl

# The SDC is read again once the tree stands, so repair waits for the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export IQC_SDC_FILE = $(IQC_ROOT)/constraints/iqc_func.sdc
export IQC_FLOW_CONSTRAINTS = $(IQC_FLOW_DIR)/flow_constraints.tcl
export IQC_SHIFT_SDC_FILE = $(IQC_ROOT)/constraints/iqc_shift.sdc

# The scan inputs' hold paths lost 7 to 14 ps at the fast corner from the
# placement estimate to the routed layout, so their shift-mode pass pads to 30 ps.
export IQC_SHIFT_HOLD_MARGIN = 30

# timing repair, both corners
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
