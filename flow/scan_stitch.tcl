# Scan chains stitched by location, after global placement

# Chains 0 to 6 share the clk_core flops in seven vertical strips of equal count,
# chain 7 takes the clk_mgmt flops. Each strip is walked in columns 6 um wide, up
# and down in turn, so that every scan wire stays short. Columns, unlike rows, run
# beside the tall memories rather than across them.
#
# The flow sources this file inside a procedure, so the procedures below take
# everything they need as arguments.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set column_width [expr {round(6.0 * $dbu)}]

proc scan_is_flop {inst} {
  string match "SDF*" [[$inst getMaster] getName]
}

proc scan_output {inst} {
  [$inst findITerm QN] getNet
}

# clock source port of a clock net, through clock gates, buffers and inverters
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match "ICG*" $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flop whose D a synchronizer's first stage drives, directly or through one inverter
proc scan_second_stage {first} {
  set net [scan_output $first]
  for {set hop 0} {$hop < 2 && $net ne "NULL"} {incr hop} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[scan_is_flop $sink] && $pin eq "D"} {
        return $sink
      }
      if {[regexp {^(INV|BUF)} [[$sink getMaster] getName]]} {
        set next [[$sink findITerm Y] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

# port behind a net, through buffers and pairs of inverters
proc scan_buffered_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "" : [$bterm getName]}]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[[$iterm getInst] findITerm A] getNet]
        if {[regexp {^(INV|CKINV)} $master]} {
          set inverted [expr {!$inverted}]
        }
      }
    }
    set net $next
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine order in columns of rising x; a first stage takes its second stage along
proc scan_order {flops second_of column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend ordered $inst
    if {[dict exists $second_of [$inst getName]]} {
      lappend ordered [dict get $second_of [$inst getName]]
    }
  }
  return $ordered
}

# flops by clock
set core_flops {}
set mgmt_flops {}
foreach inst [$block getInsts] {
  if {![scan_is_flop $inst] || [string match "spare_*" [$inst getName]]} {
    continue
  }
  set port [scan_clock_port [[$inst findITerm CLK] getNet]]
  switch -- $port {
    clk_core {lappend core_flops $inst}
    clk_mgmt {lappend mgmt_flops $inst}
    default {error "scan stitch: [$inst getName] is clocked from '$port'"}
  }
}

# synchronizer pairs
# A first stage may go metastable, so it must feed its own second stage and nothing
# else. Its chain neighbour is that second stage, which also keeps it off a chain's end.
set second_of [dict create]
set seconds [dict create]
foreach inst [concat $core_flops $mgmt_flops] {
  if {![string match "*u_sync*stage_q*0*" [$inst getName]]} {
    continue
  }
  set second [scan_second_stage $inst]
  if {$second eq "NULL"} {
    error "scan stitch: synchronizer stage [$inst getName] drives no flop"
  }
  if {[scan_clock_port [[$second findITerm CLK] getNet]] ne [scan_clock_port [[$inst findITerm CLK] getNet]]} {
    error "scan stitch: [$inst getName] and [$second getName] are on different clocks"
  }
  dict set second_of [$inst getName] $second
  dict set seconds [$second getName] 1
}
proc scan_without {flops seconds} {
  set kept {}
  foreach inst $flops {
    if {![dict exists $seconds [$inst getName]]} {
      lappend kept $inst
    }
  }
  return $kept
}
set core_flops [scan_without $core_flops $seconds]
set mgmt_flops [scan_without $mgmt_flops $seconds]

# seven strips of clk_core flops, by x
set by_x [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [scan_center $inst] 0] $inst}]]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [scan_order [lmap item [lrange $by_x $first $last] {lindex $item 1}] $second_of $column_width]
}
lappend chains [scan_order $mgmt_flops $second_of $column_width]

# Chain heads
# The scan input's hold check counts from the mean clock arrival. A head flop behind
# a clock gate, or far from its port, needed padding that the routed wires then took
# back. Each chain therefore starts at the ungated flop of its clock nearest its
# scan input, taken from whichever strip holds it, and the rest keeps its order.
proc scan_port_center {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set heads [dict create]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [scan_port_center [$block findBTerm "scan_in\[$chain\]"]] port_x port_y
  set head ""
  foreach inst [expr {$chain < $core_chains ? $core_flops : $mgmt_flops}] {
    set name [$inst getName]
    if {[dict exists $heads $name] || [dict exists $second_of $name] || \
        [llength [[[$inst findITerm CLK] getNet] getBTerms]] == 0} {
      continue
    }
    lassign [scan_center $inst] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$head eq "" || $distance < $head_distance} {
      set head $inst
      set head_distance $distance
    }
  }
  if {$head eq ""} {
    error "scan stitch: no ungated flop to head chain $chain"
  }
  dict set heads [$head getName] $chain
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set kept [lmap inst [lindex $chains $chain] {expr {[dict exists $heads [$inst getName]] ? [continue] : $inst}}]
  set head [lindex [dict keys [dict filter $heads value $chain]] 0]
  lset chains $chain [concat [list [$block findInst $head]] $kept]
  lassign [scan_center [$block findInst $head]] head_x head_y
  puts [format "scan stitch: chain %d starts at %s (%.1f, %.1f) um" $chain $head \
    [expr {double($head_x) / $dbu}] [expr {double($head_y) / $dbu}]]
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance (scan_in to scan_out, each flop inverts: SI to QN)"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $previous
  }
  set position 0
  foreach inst [lindex $chains $chain] {
    if {[scan_buffered_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      error "scan stitch: [$inst getName] has its SE off scan_en"
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [scan_output $inst]
    puts $report "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  # The scan output was tied low through a buffer, which goes with its tie.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous
  puts "scan stitch: chain $chain holds $position flops"
}
close $report

# ties left without loads
foreach inst [$block getInsts] {
  if {![string match "TIE*" [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}
puts "scan stitch: [dict size $second_of] synchronizer pairs kept together"
