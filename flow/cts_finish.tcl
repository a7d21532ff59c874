# After the tree: memory clock pins, branch matching, port budgets and timing repair

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# nets of a branch below its root, with their parity of inversion
proc branch_nets {root} {
  set found [list [list $root 0]]
  set queue $found
  set seen [dict create [$root getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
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
        lappend found $next
      }
    }
  }
  return $found
}

# register and memory clock pins of a branch
proc branch_sinks {root} {
  set sinks {}
  foreach item [branch_nets $root] {
    foreach iterm [[lindex $item 0] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([[$inst getMaster] isBlock] || [string match "SDF*" [[$inst getMaster] getName]])} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# distance from a point to the nearest pin of a net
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

# Memory clock pins on the free branch
# Each memory gets a buffer of its own beside its clock pin, fed from a
# non-inverting net of the free branch and sized, so that the memory is clocked
# with the free branch's registers. A memory clock pin loads 25 fF, which a leaf
# could not take on besides its registers. The top two levels of the branch span
# the core, and placement estimates read their long wires late, so a feed from
# there came out up to 17 ps early once routed. The feed is therefore chosen from
# the two nets nearest the pin on each level below the top two.
set free_net [$block findNet clk_core_free]
set feeds_all {}
foreach item [branch_nets $free_net] {
  lassign $item net parity
  set driver [net_driver $net]
  if {$parity == 0 && $driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set depth 0
    for {set above $net} {$above ne $free_net} {set above [[$upper findITerm A] getNet]} {
      set upper [net_driver $above]
      incr depth
    }
    lappend feeds_all [list $depth $net]
  }
}
set feeds_gated $feeds_all
set feeds_all [lsearch -all -inline -regexp $feeds_all {^([2-9]|[1-9][0-9]+) }]
if {[llength $feeds_all] == 0} {
  error "clock tree finish: the free branch has no buffered net below its top two levels"
}

proc mean_arrival {sinks} {
  set times [lmap sink $sinks {get_property [get_pins $sink] arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
estimate_parasitics -placement
set free_sinks [branch_sinks $free_net]
set free_mean [mean_arrival $free_sinks]

# A memory clock gate adds its own delay ahead of the pin, so its feed may also come
# from the top two levels or the trunk's end, and its buffer may be left out.
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name sink_name
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y
  set gated [expr {$pin_name ne "clk"}]
  set feed_list [expr {$gated ? $feeds_gated : $feeds_all}]
  set feeds [expr {$gated ? [list [$block findNet clk_core_trunk]] : {}}]
  foreach depth [lsort -unique -integer [lmap item $feed_list {lindex $item 0}]] {
    set level [lmap item [lsearch -all -inline -index 0 -integer $feed_list $depth] {
      list [net_distance [lindex $item 1] $pin_x $pin_y] [lindex $item 1]}]
    lappend feeds {*}[lmap item [lrange [lsort -real -index 0 $level] 0 1] {lindex $item 1}]
  }
  if {$gated} {
    set choice ""
    foreach feed $feeds {
      $pin disconnect
      $pin connect $feed
      estimate_parasitics -placement
      set error [expr {abs([get_property [get_pins $sink_name] arrival_max_rise] - $free_mean)}]
      if {$choice eq "" || $error < [lindex $choice 2]} {
        set choice [list $feed none $error]
      }
    }
  }

  set name [string map {. _ / _} $inst_name]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] "clkbuf_memory_$name"]
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  set memory_net [odb::dbNet_create $block "clknet_memory_$name"]
  $memory_net setSigType CLOCK
  [$buffer findITerm Y] connect $memory_net
  if {$gated} {
    $pin disconnect
  }
  $pin connect $memory_net

  if {!$gated} {
    set choice ""
  }
  foreach feed $feeds {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    foreach size {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
      $buffer swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set error [expr {abs([get_property [get_pins $sink_name] arrival_max_rise] - $free_mean)}]
      if {$choice eq "" || $error < [lindex $choice 2]} {
        set choice [list $feed $size $error]
      }
    }
  }
  lassign $choice feed size error
  [$buffer findITerm A] disconnect
  if {$size eq "none"} {
    $pin disconnect
    $pin connect $feed
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $memory_net
  } else {
    [$buffer findITerm A] connect $feed
    $buffer swapMaster [$db findMaster $size]
  }
  puts [format "clock tree finish: %s clocked by a %s from %s, %.1f ps from the free branch mean" \
    $sink_name $size [$feed getName] $error]
}
detailed_placement

# Branch matching
# Each branch below a clock gate and the free branch were built apart. The latest
# branch sets the target at the slow corner. An earlier one gets a buffer in front
# of its root, in the size that brings its mean nearest the target, as long as that
# is nearer than without it. A fixed step overshot once: a BUFx4 in front of the
# filter gate added 28 ps to a branch 19 ps early, which left it 10 ps late and the
# latest of all. Then every root but the latest takes the size that brings its
# branch nearest the target.
set roots [list [list clk_core_free_root A Y]]
foreach iterm [[$block findNet clk_core_trunk] getITerms] {
  set inst [$iterm getInst]
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lappend roots [list [$inst getName] CLK GCLK]
  }
}
proc branch_means {block roots} {
  estimate_parasitics -placement
  set means {}
  foreach root $roots {
    lassign $root driver input output
    set net [[[$block findInst $driver] findITerm $output] getNet]
    set times [lmap sink [branch_sinks $net] {get_property [get_pins $sink] arrival_max_rise}]
    lappend means [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $driver $input]
  }
  lsort -real -index 0 $means
}
proc branch_mean {block roots driver} {
  lindex [lsearch -inline -index 1 [branch_means $block $roots] $driver] 0
}

# A matching buffer is taken out again by joining its output net back to its input.
proc remove_match_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

set means [branch_means $block $roots]
set target [lindex $means end 0]
set settled [list [lindex $means end 1]]
for {set round 1} {$round <= 40} {incr round} {
  puts [format "clock tree finish: branch means %s ps" \
    [join [lmap item $means {format "%s %.1f" [lindex $item 1] [lindex $item 0]}] ", "]]
  set item ""
  foreach candidate $means {
    if {[lindex $candidate 1] ni $settled} {
      set item $candidate
      break
    }
  }
  if {$item eq ""} {
    break
  }
  lassign $item mean driver input
  set error [expr {$target - $mean}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $driver/$input] \
    -buffer_name clkbuf_match -net_name clknet_match
  set buffer [net_driver [[[$block findInst $driver] findITerm $input] getNet]]
  set best ""
  foreach size {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
    $buffer swapMaster [$db findMaster $size]
    set size_error [expr {abs($target - [branch_mean $block $roots $driver])}]
    if {$best eq "" || $size_error < $best_error} {
      set best $size
      set best_error $size_error
    }
  }
  if {$best_error < $error} {
    $buffer swapMaster [$db findMaster $best]
    puts [format "clock tree finish: %s in front of %s, %.1f ps from the target" $best $driver $best_error]
  } else {
    remove_match_buffer $buffer
    lappend settled $driver
  }
  set means [branch_means $block $roots]
}

set latest [lindex $settled 0]
foreach root $roots {
  set driver [lindex $root 0]
  if {$driver eq $latest} {
    continue
  }
  set inst [$block findInst $driver]
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
  } else {
    set sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  }
  set best ""
  foreach size $sizes {
    $inst swapMaster [$db findMaster $size]
    set mean [lindex [lsearch -inline -index 1 [branch_means $block $roots] $driver] 0]
    if {$best eq "" || abs($mean - $target) < $best_error} {
      set best $size
      set best_error [expr {abs($mean - $target)}]
    }
  }
  $inst swapMaster [$db findMaster $best]
  puts [format "clock tree finish: %s as %s, %.1f ps from the target" $driver $best $best_error]
}
puts [format "clock tree finish: branch means %s ps" \
  [join [lmap item [branch_means $block $roots] {format "%s %.1f" [lindex $item 1] [lindex $item 0]}] ", "]]
detailed_placement

# Port budgets count from the mean clock arrival, which stands only now.
set ::clock_tree_built 1
read_sdc $::env(IQC_SDC_FILE)
source $::env(IQC_FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
