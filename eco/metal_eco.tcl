# Release 1.1: metal-only change of the routed 1.0 database
#
# The 1.1 RTL drops the tap unit's term from the loop enable and enables the
# filtered-reference banks only while the filter engine has a used slot in its
# write cycles. We make both changes in the 1.0 netlist by hand: the loop enable's
# AO221 loses the tap unit term to a tie-low net, and the used-slot OR of the
# filter engine's valid[7..11] qualifies the bank enables, built from spare
# cells of the nearest cluster that has the kinds. Only the nets that change are
# routed again. Equivalence with the 1.1 netlist is proved by sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IQC_ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(IQC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(IQC_ECO_REPORT) w]
global_route -start_incremental

proc eco_error {message} {
  error "metal ECO: $message"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_error "no instance $name"
  }
  return $inst
}

proc pin {inst_name pin_name} {
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    eco_error "no pin $inst_name/$pin_name"
  }
  return $iterm
}

proc pin_net {inst_name pin_name} {
  set net [[pin $inst_name $pin_name] getNet]
  if {$net eq "NULL"} {
    eco_error "$inst_name/$pin_name is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  eco_error "net [$net getName] has no driver"
}

proc master_of {inst_name} {
  [[find_inst $inst_name] getMaster] getName
}

proc expect_master {inst_name pattern} {
  if {![string match $pattern [master_of $inst_name]]} {
    eco_error "$inst_name is [master_of $inst_name], not $pattern"
  }
}

# the net driven by an inverter on a pin's net, or the pin's own net, as asked
proc through_inverter {net} {
  set drive [driver $net]
  if {![string match INV* [[[$drive getInst] getMaster] getName]]} {
    eco_error "[$net getName] is not driven by an inverter"
  }
  [[$drive getInst] findITerm A] getNet
}

proc center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# free spares by cluster: a spare is free while every input is on its cluster's tie nets
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(x\d+y\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} {
    continue
  }
  if {$kind in {tiehi tielo}} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_tie_${cluster}_* [$net getName]])} {
      set free 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend clusters $cluster [list $kind $inst]
  }
}
if {[dict size $clusters] == 0} {
  eco_error "no free spare cells"
}

# the nearest cluster to a point that has every kind asked for
proc take_spares {point kinds purpose} {
  global clusters block dbu report
  lassign $point x y
  set best ""
  dict for {cluster cells} $clusters {
    set needed [lsort $kinds]
    set have [lmap item $cells {lindex $item 0}]
    set fits 1
    foreach kind [lsort -unique $needed] {
      if {[llength [lsearch -all $needed $kind]] > [llength [lsearch -all $have $kind]]} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    set box [[lindex $cells 0 1] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $cluster $distance]
    }
  }
  if {$best eq ""} {
    eco_error "no cluster has [join $kinds {, }] for $purpose"
  }
  lassign $best cluster distance
  set taken {}
  set left [dict get $clusters $cluster]
  foreach kind $kinds {
    set index [lsearch -index 0 $left $kind]
    lappend taken [lindex $left $index 1]
    set left [lreplace $left $index $index]
  }
  dict set clusters $cluster $left
  puts $report [format "cluster %s for %s, %.1f um from the pins: %s" $cluster $purpose \
    [expr {double($distance) / $dbu}] [join [lmap inst $taken {$inst getName}] {, }]]
  return $taken
}

proc tie_net {cluster level} {
  set net [[ord::get_db_block] findNet spare_tie_${cluster}_$level]
  if {$net eq "NULL"} {
    eco_error "no tie net for cluster $cluster"
  }
  return $net
}

proc cluster_of {inst} {
  regexp {^spare_(x\d+y\d+)_} [$inst getName] -> cluster
  return $cluster
}

# every net whose pins change is routed again
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# The spare tie nets are marked dont_touch, which odb honours on every edit.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach item [list $old $net] {
    if {$item ne "NULL" && [$item isDoNotTouch]} {
      $item setDoNotTouch 0
      lappend held $item
    }
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  foreach item $held {
    $item setDoNotTouch 1
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    eco_error "cannot create net $name"
  }
  touch $net
  return $net
}

# a spare put to use: its inputs from the given nets, or left on the cluster's tie
# where the value is a level; its output onto a new net
proc use_spare {inst inputs output_name} {
  global report
  $inst setDoNotTouch 0
  foreach {pin_name source} $inputs {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      eco_error "[$inst getName] has no pin $pin_name"
    }
    if {$source in {low high}} {
      if {[[$iterm getNet] getName] ne "spare_tie_[cluster_of $inst]_$source"} {
        reconnect $iterm [tie_net [cluster_of $inst] $source]
      }
    } else {
      reconnect $iterm $source
    }
  }
  set output [new_net $output_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setDoNotTouch 1
  puts $report "used [$inst getName] [[$inst getMaster] getName] -> $output_name"
  return $output
}

# 1. loop enable: the tap unit's term of its AO221 goes to a tie-low net
set loop_flop {u_sequencer.loop_clk_en$_DFF_P_}
set loop_gate [[driver [pin_net $loop_flop D]] getInst]
expect_master [$loop_gate getName] AO221x*
set busy_pin [$loop_gate findITerm A2]
set not_busy [through_inverter [$busy_pin getNet]]
set not_busy_gate [[driver $not_busy] getInst]
expect_master [$not_busy_gate getName] AND3x*
foreach {pin_name register} {A u_sequencer.restore_start B u_sequencer.commit_start} {
  set source [[driver [[$not_busy_gate findITerm $pin_name] getNet]] getInst]
  if {[$source getName] ne "$register\$_DFF_P_"} {
    eco_error "the tap unit's busy term does not start at $register"
  }
}
set nearest ""
foreach cluster [dict keys $clusters] {
  set tie [driver [tie_net $cluster low]]
  set box [[$tie getInst] getBBox]
  set gate_box [$loop_gate getBBox]
  set distance [expr {abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin])}]
  if {$nearest eq "" || $distance < [lindex $nearest 1]} {
    set nearest [list $cluster $distance]
  }
}
reconnect $busy_pin [tie_net [lindex $nearest 0] low]
puts $report [format "tied %s/A2 (tap unit busy) low from cluster %s, %.1f um away" [$loop_gate getName] \
  [lindex $nearest 0] [expr {double([lindex $nearest 1]) / $dbu}]]

# 2. used slot in the write cycles: valid[7] | ... | valid[11], from the flops' QN
set valid_n {}
set valid_pins {}
foreach bit {7 8 9 10 11} {
  set flop "u_filter.valid\[$bit\]\$_DFF_P_"
  lappend valid_n [pin_net $flop QN]
  lappend valid_pins [pin $flop QN]
}
lassign [take_spares [center $valid_pins] {nand2 nand2 nor2 aoi21} "the used-slot term"] \
  nand_low nand_high nor_cell used_cell
set valid_7_8 [use_spare $nand_low [list A [lindex $valid_n 0] B [lindex $valid_n 1]] eco_valid_7_8]
set valid_9_10 [use_spare $nand_high [list A [lindex $valid_n 2] B [lindex $valid_n 3]] eco_valid_9_10]
set none_7_10 [use_spare $nor_cell [list A $valid_7_8 B $valid_9_10] eco_none_7_10]
set write_used [use_spare $used_cell [list A1 $none_7_10 A2 [lindex $valid_n 4] B low] eco_write_used]

# 3. bank enables
# Synthesis shares each bank's write-or-read term with its address register, so
# the new enable term is built beside it and feeds only the enable flop's AND2.
# Bank 0: the OR3 takes a read term on A and C and the write term on B.
set fr0_and [[driver [pin_net {u_sequencer.fr0_ce$_DFF_P_} D]] getInst]
expect_master [$fr0_and getName] AND2x*
set fr0_or [[driver [[$fr0_and findITerm B] getNet]] getInst]
expect_master [$fr0_or getName] OR3x*
set fr0_read_a [[$fr0_or findITerm A] getNet]
set fr0_write [[$fr0_or findITerm B] getNet]
set fr0_read_c [[$fr0_or findITerm C] getNet]
through_inverter $fr0_write

# Bank 1: the inverted AO32 takes the inverted write term on A1 and B1, and the
# inverted read term as A2 & A3 | B2.
set fr1_and [[driver [pin_net {u_sequencer.fr1_ce$_DFF_P_} D]] getInst]
expect_master [$fr1_and getName] AND2x*
set fr1_inv [[driver [[$fr1_and findITerm B] getNet]] getInst]
expect_master [$fr1_inv getName] INVx*
set fr1_ao [[driver [[$fr1_inv findITerm A] getNet]] getInst]
expect_master [$fr1_ao getName] AO32x*
set fr1_no_write [[$fr1_ao findITerm A1] getNet]
if {[[$fr1_ao findITerm B1] getNet] ne $fr1_no_write} {
  eco_error "[$fr1_ao getName] does not take the bank 1 write term on A1 and B1"
}
set fr1_write [through_inverter $fr1_no_write]

foreach net [list $fr0_write $fr1_write] {
  set found 0
  set frontier [list $net]
  for {set depth 0} {$depth < 4 && !$found} {incr depth} {
    set next {}
    foreach item $frontier {
      set inst [[driver $item] getInst]
      if {[string match "u_sequencer.write_phase*" [$inst getName]]} {
        set found 1
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  if {!$found} {
    eco_error "[$net getName] does not come from u_sequencer.write_phase within four cells"
  }
}

set fr_pins [list [$fr0_and findITerm B] [$fr1_and findITerm B]]
lassign [take_spares [center $fr_pins] {ao21 nor2 inv aoi21 ao22} "the bank enables"] \
  fr0_term fr0_nor fr0_inv fr1_read fr1_term
set fr0_write_or_a [use_spare $fr0_term [list A1 $fr0_write A2 $write_used B $fr0_read_a] eco_fr0_write_used_or_a]
set fr0_none [use_spare $fr0_nor [list A $fr0_write_or_a B $fr0_read_c] eco_fr0_none]
set fr0_enable [use_spare $fr0_inv [list A $fr0_none] eco_fr0_enable]
set fr1_no_read [use_spare $fr1_read [list A1 [[$fr1_ao findITerm A2] getNet] A2 [[$fr1_ao findITerm A3] getNet] \
  B [[$fr1_ao findITerm B2] getNet]] eco_fr1_no_read]
set fr1_enable [use_spare $fr1_term [list A1 $fr1_write A2 $write_used B1 $fr1_no_read B2 $fr1_no_read] eco_fr1_enable]
reconnect [$fr0_and findITerm B] $fr0_enable
reconnect [$fr1_and findITerm B] $fr1_enable

# Logic that the change leaves without a load is tied off as a spare would be.
dict for {name net} $touched {
  if {[string match spare_tie_* $name]} {
    continue
  }
  set loads [llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    eco_error "net $name lost its last load; tie off its driver"
  }
}

# shapes of a net's wire, as one string
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $iterator $wire
  set shapes {}
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    if {[$shape isVia]} {
      lappend shapes [list via [[$shape getTechVia] getName] {*}[$shape getViaXY]]
    } else {
      set box [$shape getBox]
      lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  odb::delete_dbWireShapeItr $iterator
  odb::delete_dbShape $shape
  return $shapes
}

# The detailed router also rips up and moves wires of untouched nets next to the
# new ones. Nets near the change are therefore held as special nets, with their
# wires copied into special wires, while it runs, so that it routes around them.
proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $iterator [$net getWire]
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::delete_dbWireShapeItr $iterator
  odb::delete_dbShape $shape
  $net setSpecial
}

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    dict set before [$net getName] [wire_shapes $net]
  }
}

# wires of the changed nets only
set wires 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts $report "nets routed again: [dict size $touched] ($wires had wires)"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}

# held area: the box of each changed net's pins, widened by the margin
set margin [expr {round($::env(IQC_ECO_HOLD_MARGIN) * $dbu)}]
set areas {}
dict for {name net} $touched {
  set box ""
  foreach iterm [$net getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    set corners [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
    if {$box eq ""} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
  if {$box ne ""} {
    lappend areas [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
      [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
  }
}
set held {}
if {$margin > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire_box [[$net getWire] getBBox]
    foreach area $areas {
      if {[$wire_box xMin] < [lindex $area 2] && [lindex $area 0] < [$wire_box xMax] &&
          [$wire_box yMin] < [lindex $area 3] && [lindex $area 1] < [$wire_box yMax]} {
        hold_net $net
        lappend held $net
        break
      }
    }
  }
}
puts $report [format "nets held while routing: %d, within %.1f um of the changed nets' pins" [llength $held] \
  [expr {double($margin) / $dbu}]]
close $report

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_metal_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
foreach net $held {
  odb::dbNet_destroySWires $net
  $net clearSpecial
}

# The router's count above includes the held nets' copies, so it runs once more with
# nothing held. It must find no violation, and so leave every wire as it is.
set routed [dict create]
dict for {name net} $touched {
  dict set routed $name [wire_shapes $net]
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_metal_eco_check_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations != 0} {
  eco_error "the router finds $violations violations on the changed layout"
}
dict for {name shapes} $routed {
  if {[wire_shapes [dict get $touched $name]] ne $shapes} {
    eco_error "the router's check pass moved the wire of $name"
  }
}
check_antennas

# Every other net keeps its wire exactly.
set moved {}
dict for {name shapes} $before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_shapes $net] ne $shapes} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  eco_error "[llength $moved] nets that the change does not touch were routed again: [lrange $moved 0 9]"
}
puts "metal ECO: [dict size $touched] nets routed, every other net's wire kept"

write_db $::env(IQC_ECO_OUTPUT)
puts "metal ECO: database written"
