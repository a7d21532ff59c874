# Clock tree preparation: wire estimate, clock gates, memory clock pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and
# above. M5's values keep the tree builder from over-buffering long branches.
set_wire_rc -clock -layer M5

# clk_core registers, directly on the port's net or behind a clock gate
set clock_net [[$block findBTerm clk_core] getNet]
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}
set core_nets [list $clock_net]
foreach gate $gates {
  lappend core_nets [[$gate findITerm GCLK] getNet]
}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach net $core_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
}
if {$count == 0 || [llength $gates] == 0} {
  error "clock tree preparation: $count clk_core registers, [llength $gates] clock gates"
}

# The clock gates sit together at the centre of the clk_core registers, where the
# trunk from the clock pin ends, so gated and free branches start from one point.
set centre_x [expr {round($sum_x / $count)}]
set centre_y [expr {round($sum_y / $count)}]
set offset 0
foreach gate $gates {
  $gate setLocation [expr {$centre_x + $offset}] $centre_y
  $gate setPlacementStatus PLACED
  set offset [expr {$offset + [[$gate getMaster] getWidth]}]
}
puts [format "clock tree preparation: %d clock gates at (%.1f, %.1f) um, the centre of %d clk_core registers" \
  [llength $gates] [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] $count]

# Memory clock pins
# The tree builder would put the memories on a tree of their own, clocked well
# before the registers. They come off the clock now and join the register tree
# once it stands (cts_finish.tcl).
set ::memory_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "clock tree preparation: [$inst getName] has no clock"
  }
  lappend ::memory_clock_nets [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "clock tree preparation: [llength $::memory_clock_nets] memory clock pins taken off"
