# Release 3.3: the 1.4 RTL with every setting of 3.2
include $(IQC_FLOW_DIR)/compact_sc.mk
