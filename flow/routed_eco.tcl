# ECO on the detailed-routed database, one mode a run: port hold, then setup

# The top level reads hold inside an ASAP7 block 4 to 6 ps worse than the block
# alone, so every port path must keep IQC_PORT_HOLD_TARGET of hold at the fast
# corner. Placement estimates read the short port paths up to 20 ps optimistic,
# so this pass measures on extracted wires and pads what is still short. In the
# functional mode, paths short of IQC_ROUTED_SETUP_MARGIN get faster cells of the
# same footprint.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IQC_ECO_INPUT)
set mode $::env(IQC_ECO_MODE)
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(IQC_SDC_FILE) shift $::env(IQC_SHIFT_SDC_FILE)] $mode]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set target $::env(IQC_PORT_HOLD_TARGET)
set setup_target [expr {$mode eq "func" ? $::env(IQC_ROUTED_SETUP_MARGIN) : -1e9}]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc extract_wires {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/port_hold_eco.spef
  write_spef $spef
  read_spef $spef
}

# worst hold slack of each port's paths, in ps, both corners
proc port_hold {} {
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string match clk_* $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -path_delay min -from $port -group_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay min -to $port -group_path_count 1]
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {[string is double -strict $slack]} {
        lappend slacks [list $name $slack [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  lsort -real -index 1 $slacks
}

proc show {label slacks target} {
  set short [lmap item $slacks {if {[lindex $item 1] < $target} {set item} else continue}]
  puts [format "port hold %s: %d ports timed, %d under %.1f ps, worst %s" $label [llength $slacks] \
    [llength $short] $target [lrange [lindex $slacks 0] 0 1]]
  foreach item [lrange $slacks 0 9] {
    puts [format "port hold %s:   %-16s %7.1f ps  %s" $label {*}$item]
  }
  return [llength $short]
}

extract_wires
set before [port_hold]
set short [show "$mode before" $before $target]
if {[llength $before] == 0} {
  error "port hold ECO: no port path is timed in mode $mode"
}
set setup_before [sta::worst_slack -max]
puts [format "routed setup %s before: worst %.1f ps (target %.1f)" $mode $setup_before $setup_target]

if {$short > 0 || $setup_before < $setup_target} {
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental

  # Setup first: a faster cell can take hold slack that the port pass then restores.
  if {$setup_before < $setup_target} {
    repair_timing -setup -setup_margin $setup_target -match_cell_footprint -skip_pin_swap \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  }

  # Register paths keep the tree step's hold margin, so only port paths are repaired.
  if {$short > 0} {
    set_false_path -hold -from [all_registers] -to [all_registers]
    repair_timing -hold -hold_margin $target -skip_pin_swap -verbose
  }

  # Only new and resized cells move in legalization.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && \
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # wires of every net that a new, resized or moved cell touches
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "port hold ECO: [llength $changed] cells new or changed, [dict size $nets] nets to route again"
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_port_hold_${mode}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

  extract_wires
  set after [port_hold]
  if {[show "$mode after" $after $target] > 0} {
    error "port hold ECO: ports still under $target ps in mode $mode"
  }
  puts [format "routed setup %s after: worst %.1f ps" $mode [sta::worst_slack -max]]
}

write_db $::env(IQC_ECO_OUTPUT)
puts "port hold ECO: database written"
