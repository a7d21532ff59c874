# Scan chains stitched into a copy of a placed database, for the shift simulation
# until the flow stitches its own. The stitch script writes scan_chains.txt into REPORTS_DIR.
read_db $::env(LAYOUT_DB)
source $::env(STITCH_SCRIPT)
write_verilog $::env(NETLIST)
