# Hold repair in the shift mode, on the clock tree stage's database

# The functional SDC drops the hold checks from the scan inputs and the resets,
# which the shift mode keeps. Internal paths are timed alike in both modes, so
# this pass pads only those port paths.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(IQC_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -min

# Register-to-register paths were padded by the tree step's pass, so the larger
# margin is kept to the port paths by leaving the others out of this repair.
set_false_path -hold -from [all_registers]

# With scan_en at 1 a scan flop takes SI, and its D pin keeps only the cell's default
# hold arc. The functional pass already holds the functional inputs' paths to its own
# margin, so a variant can leave them out here rather than pad paths that do not exist
# in shift, at a cost in functional setup that this pass cannot see.
if {[info exists ::env(IQC_SHIFT_HOLD_SKIP)] && $::env(IQC_SHIFT_HOLD_SKIP) ne ""} {
  set_false_path -hold -from [get_ports $::env(IQC_SHIFT_HOLD_SKIP)]
}
repair_timing -hold -hold_margin $::env(IQC_SHIFT_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min

write_db $::env(RESULTS_DIR)/4_cts.odb
puts "shift hold: database written"
