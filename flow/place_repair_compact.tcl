# Setup repair once the cells are legal, then port buffers again

source [file join [file dirname [info script]] place_repair.tcl]

# The repair can fold a port's input buffer into the logic behind it, which leaves the
# port driving logic directly. Sign-off wants a buffer at every port, and buffer_ports
# adds one only where it is missing.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement
check_placement
estimate_parasitics -placement
