# Setup repair once the cells are legal

# The detailed placement step reads no cell list of its own, so repair would take the
# barred cells without this.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
