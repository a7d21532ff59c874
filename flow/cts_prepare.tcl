# Clock tree preparation: wire estimate, clk_core trunk, clock gates, memory clock pins

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and
# above. M5's values keep the tree builder from over-buffering long branches.
set_wire_rc -clock -layer M5

set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]

# a gate whose gated clock drives a memory's clock pin, or NULL
proc memory_of_gate {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return "NULL"
}

# loads of the clock port
set gates {}
set free_loads {}
set memories {}
set memory_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend memories $iterm
  } elseif {[string match "ICG*" [$master getName]]} {
    if {[memory_of_gate $inst] ne "NULL"} {
      lappend memory_gates $inst
    } else {
      lappend gates $inst
    }
  } elseif {[$iterm isInputSignal]} {
    lappend free_loads $iterm
  }
}
if {[llength $gates] == 0 || [llength $free_loads] == 0} {
  error "clock tree preparation: [llength $gates] clock gates and [llength $free_loads] free loads on clk_core"
}

# Memory clock pins
# The tree builder would put the memories on a tree of their own, clocked well
# before the registers. They come off the clock now and join the free branch of
# the register tree once it stands (cts_finish.tcl).
# Each entry names the instance and pin that join the free branch, and the memory clock
# pin whose arrival is matched to the branch.
set ::memory_clock_pins {}
foreach iterm $memories {
  set name [[$iterm getInst] getName]
  lappend ::memory_clock_pins [list $name clk $name/clk]
  $iterm disconnect
}

# Memory clock gates
# A memory whose clock has a gate of its own keeps it: the gate stands beside the
# memory's clock pin, in LVT, and its clock pin comes off the clock and joins the free
# branch in the memory's place once the tree stands.
set gate_master [$db findMaster ICGx2_ASAP7_75t_L]
foreach gate $memory_gates {
  set memory_pin [memory_of_gate $gate]
  set memory_name [[$memory_pin getInst] getName]
  $gate swapMaster $gate_master
  lassign [lrange [$memory_pin getAvgXY] 1 2] pin_x pin_y
  $gate setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $gate setPlacementStatus PLACED
  lappend ::memory_clock_pins [list [$gate getName] CLK $memory_name/[[$memory_pin getMTerm] getName]]
  [$gate findITerm CLK] disconnect
}

# centre of the clk_core registers, free and gated
set sum_x 0.0
set sum_y 0.0
set count 0
set register_nets [list $clock_net]
foreach gate $gates {
  lappend register_nets [[$gate findITerm GCLK] getNet]
}
foreach net $register_nets {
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
set centre_x [expr {round($sum_x / $count)}]
set centre_y [expr {round($sum_y / $count)}]

# Trunk
# A chain of large LVT buffers, at most 80 um apart, runs from the clock pin to the
# centre of the registers. Each stage costs about 30 ps at the slow corner, while a
# doubled wire of that length adds only a few. Its last net feeds the four clock gates and the root of the
# free branch, which all sit at the centre.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set length [expr {abs($pin_x - $centre_x) + abs($pin_y - $centre_y)}]
set stages [expr {max(1, int(ceil(double($length) / (80.0 * $dbu))))}]

# The straight line crosses bank 0, so a buffer that falls into a memory's keep-out
# moves to the nearest side of it; the wire then runs over the memory.
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round(($::env(IQC_MACRO_HALO) + 1.0) * $dbu)}]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc clear_of {x y keep_outs} {
  foreach box $keep_outs {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  list $x $y
}

set trunk_nets [list $clock_net]
set previous $clock_net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set share [expr {double($stage) / $stages}]
  set buffer [odb::dbInst_create $block $trunk_master "clk_core_trunk_buffer_$stage"]
  $buffer setLocation {*}[clear_of [expr {round($pin_x + $share * ($centre_x - $pin_x))}] \
    [expr {round($pin_y + $share * ($centre_y - $pin_y))}] $keep_outs]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block [expr {$stage == $stages ? "clk_core_trunk" : "clk_core_trunk_$stage"}]]
  $previous setSigType CLOCK
  [$buffer findITerm Y] connect $previous
  lappend trunk_nets $previous
}
set trunk_end $previous

# free branch root and clock gates at the trunk's end
set free_root [odb::dbInst_create $block $trunk_master clk_core_free_root]
$free_root setLocation $centre_x $centre_y
$free_root setPlacementStatus PLACED
[$free_root findITerm A] connect $trunk_end
set free_net [odb::dbNet_create $block clk_core_free]
$free_net setSigType CLOCK
[$free_root findITerm Y] connect $free_net
foreach iterm $free_loads {
  $iterm disconnect
  $iterm connect $free_net
}

# The gates drive whole units' trees, so they are taken in LVT at a drive of four.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set offset [$trunk_master getWidth]
foreach gate $gates {
  $gate swapMaster $gate_master
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $trunk_end
  $gate setLocation [expr {$centre_x + $offset}] $centre_y
  $gate setPlacementStatus PLACED
  set offset [expr {$offset + [[$gate getMaster] getWidth]}]

  # gated nets by unit, so that the tree step can name them
  if {![regexp {^u_(\w+)_gate} [$gate getName] -> unit]} {
    error "clock tree preparation: clock gate [$gate getName] names no unit"
  }
  [[$gate findITerm GCLK] getNet] rename "clk_core_gated_$unit"
}

# The trunk keeps its cells and gets twice the width and spacing, against coupling.
set trunk_cells {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  lappend trunk_cells "clk_core_trunk_buffer_$stage"
}
set_dont_touch [get_cells $trunk_cells]
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

puts [format "clock tree preparation: trunk of %d buffers over %.1f um to (%.1f, %.1f) um, the centre of %d registers" \
  $stages [expr {double($length) / $dbu}] [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] $count]
puts "clock tree preparation: [llength $gates] clock gates and the free root at the trunk's end, [llength $free_loads] free loads"
puts "clock tree preparation: [llength $memories] memory clock pins taken off"
if {[llength $memory_gates] > 0} {
  puts "clock tree preparation: [llength $memory_gates] memory clock gates taken off, each beside its memory's clock pin"
}
