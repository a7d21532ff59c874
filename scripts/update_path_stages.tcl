# Worst routed slack of each stage of the update path, by register names
#
# Environment: LAYOUT_DEF, SPEF (the routed parasitics), TABLE (the reStructuredText
# table to write) and SLACK_MARGIN (ps, default 0). Both corners are loaded, so each
# slack is the worse of the two. Exits 1 if a stage matches no register, or has less
# setup or hold slack than the margin.

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set memories {fakeram_256x64 fakeram_256x128 fakeram7_64x21 fakeram7_64x28}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
define_corners slow fast
foreach {corner library_corner} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
  }
  foreach memory $memories {
    read_liberty -corner $corner $library_dir/$memory.lib
  }
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc constraints/iqc_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

source [file join [file dirname [info script]] update_path_stage_list.tcl]

# registers by name, without the suffix that synthesis gives them
set registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match "SDF*" [get_property $cell ref_name]]} {
    lappend registers [list [regsub {\$_\w+$} $name ""] $cell]
  }
}

proc matching {registers pattern} {
  set found {}
  foreach item $registers {
    if {[regexp $pattern [lindex $item 0]]} {
      lappend found [lindex $item 1]
    }
  }
  return $found
}

proc worst_path_slack {from to side} {
  set paths [find_timing_paths -from $from -to $to -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

set margin [expr {[info exists ::env(SLACK_MARGIN)] ? $::env(SLACK_MARGIN) : 0.0}]
set misses 0
set rows {}
foreach stage $stages {
  lassign $stage label end_pattern start_pattern
  set ends [matching $registers $end_pattern]
  if {[llength $ends] == 0} {
    puts "MISS stage '$label' matches no register"
    incr misses
    continue
  }
  set data_pins [get_pins -of_objects $ends -filter "direction == input && is_clock == 0"]
  if {$start_pattern eq ""} {
    set setup [worst_path_slack [all_registers -clock_pins] $data_pins max]
    set hold [worst_path_slack [all_registers -clock_pins] $data_pins min]
  } else {
    set starts [matching $registers $start_pattern]
    set setup [worst_path_slack $starts $data_pins max]
    set hold [worst_path_slack $starts $data_pins min]
  }
  if {$setup eq "" || $hold eq ""} {
    puts "MISS stage '$label' has no timed path"
    incr misses
    continue
  }
  if {$setup < $margin || $hold < $margin} {
    puts [format "MISS stage '%s' misses: setup %.1f ps, hold %.1f ps" $label $setup $hold]
    incr misses
  }
  lappend rows [list $label [llength $ends] $setup $hold]
}

# The update delay stands in the RTL: the layout adds no register to the path.
set package [open rtl/iqc_pkg.sv]
regexp {IQC_INTERVAL\s*=\s*(\d+)} [read $package] -> interval
close $package
set delay [expr {8 + $interval + 2 * ($interval / 2)}]

set table [open $::env(TABLE) w]
puts $table "Update path by stage"
puts $table "===================="
puts $table ""
puts $table "Worst routed slack of each stage of the update path, at the worse of the slow"
puts $table "and fast corners, from the extracted parasitics. The update delay is"
puts $table "D = 8 + I + 2 floor(I/2) = $delay cycles at I = $interval, as in the RTL."
puts $table "Written by ``scripts/update_path_stages.tcl``."
puts $table ""
puts $table "================================  =========  =================  ================"
puts $table "stage                             registers  setup slack (ps)   hold slack (ps)"
puts $table "================================  =========  =================  ================"
foreach row $rows {
  lassign $row label count setup hold
  puts $table [format "%-32s  %9d  %17.1f  %16.1f" $label $count $setup $hold]
}
puts $table "================================  =========  =================  ================"
close $table

foreach row $rows {
  puts [format "%-32s %6d %9.1f %9.1f" {*}$row]
}
puts [expr {$misses ? "update path stages: $misses misses" : "update path stages: every stage met"}]
exit [expr {$misses ? 1 : 0}]
