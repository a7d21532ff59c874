# Clock tree settings

# The SDC is read again once the tree stands, so repair waits for the hook.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(IQC_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(IQC_FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export IQC_SDC_FILE = $(IQC_ROOT)/constraints/iqc_func.sdc
export IQC_FLOW_CONSTRAINTS = $(IQC_FLOW_DIR)/flow_constraints.tcl

# timing repair, both corners
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
