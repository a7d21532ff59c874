# Compact derivative: the 1.1 RTL laid out anew in 85% of the area, pins by plan

# outline, derived in the plan's section on the compact derivative
export DIE_AREA = 0 0 163.350 130.680
export CORE_AREA = 2.160 2.160 161.190 128.520

# every signal pin from the pin plan, so the pin placer has nothing to choose
export IO_CONSTRAINTS = $(IQC_FLOW_DIR)/pin_plan.tcl
export PRE_IO_PLACEMENT_TCL = $(IQC_FLOW_DIR)/pin_plan.tcl

# memories
export MACRO_PLACEMENT_TCL = $(IQC_FLOW_DIR)/macro_place_compact.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# spare cells
# The core is 15% smaller and its keep-outs fall on other tiles, so 9 by 8 tiles keep
# the spares near 1% of the cells (50 clusters, 600 cells).
export IQC_SPARE_COLUMNS = 9
export IQC_SPARE_ROWS = 8
# Taps stand every other row at one place and can fall on a tile's centre, where a
# cluster then needs more than 2 um either side to find two free rows.
export IQC_SPARE_CLEARANCE = 3.0

# placement repair, with the port buffers put back where the repair took them
export POST_DETAIL_PLACE_TCL = $(IQC_FLOW_DIR)/place_repair_compact.tcl
