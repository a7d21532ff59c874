# Netlist of a layout database, for the equivalence check
read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST)
