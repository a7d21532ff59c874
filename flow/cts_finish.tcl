# After the tree: memory clock pins, port budgets and timing repair

set block [ord::get_db_block]

# Memory clock pins on the register tree
# Each memory takes the nearest leaf net below its own clock net, reached through
# an even number of inverters, so it is clocked with the registers around it.
proc leaf_nets_below {root} {
  set found {}
  set queue [list [list $root 0]]
  set seen [dict create [$root getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "SDF*" $master]} {
        incr registers
        continue
      }
      if {[regexp {^(BUF|HB)} $master]} {
        set next [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[string match "INV*" $master]} {
        set next [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      } else {
        continue
      }
      set next_net [lindex $next 0]
      if {$next_net ne "NULL" && ![dict exists $seen [$next_net getName]]} {
        dict set seen [$next_net getName] 1
        lappend queue $next
      }
    }
    if {$registers > 0 && $parity == 0} {
      lappend found $net
    }
  }
  return $found
}

# distance from a point to the nearest pin of a net, where the new branch will join
proc net_distance {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

foreach entry $::memory_clock_nets {
  lassign $entry inst_name net_name
  set pin [[$block findInst $inst_name] findITerm clk]
  set leaves [leaf_nets_below [$block findNet $net_name]]
  if {[llength $leaves] == 0} {
    error "clock tree finish: no register leaf below $net_name for $inst_name"
  }
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
  set best ""
  foreach net $leaves {
    set distance [net_distance $net $pin_x $pin_y]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "clock tree finish: %s clock on %s, %.1f um from its nearest pin" $inst_name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Port budgets count from the mean clock arrival, which stands only now.
set ::clock_tree_built 1
read_sdc $::env(IQC_SDC_FILE)
source $::env(IQC_FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
