# Pin sides by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

proc edge_span {edge from to width} {
  format "%s:%.2f-%.2f" $edge [expr {$from * $width}] [expr {$to * $width}]
}

# capture and tap buses on the west edge
set_io_pin_constraint -region left:* -pin_names {cap_valid cap_data[*] tap_strobe tap_data[*]}

# loopback by its memory, scan in the middle, configuration to the south-east
set_io_pin_constraint -region [edge_span bottom 0.02 0.30 $die_width] -pin_names {lb_valid lb_data[*]}
set_io_pin_constraint -region [edge_span bottom 0.40 0.62 $die_width] -pin_names {scan_en scan_in[*] scan_out[*]}
set_io_pin_constraint -region [edge_span bottom 0.66 0.98 $die_width] \
  -pin_names {cfg_in_valid cfg_in_data[*] cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_ready}

# clocks and resets at the northeast corner
set_io_pin_constraint -region [edge_span top 0.86 0.98 $die_width] -pin_names {clk_core clk_mgmt rst_core_n rst_mgmt_n}
