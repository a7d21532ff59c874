# Release 3.2: the 1.3 RTL with every setting of 3.1
include $(IQC_FLOW_DIR)/compact_lp.mk
