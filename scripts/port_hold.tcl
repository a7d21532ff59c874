# Worst hold slack of every port path at the fast corner, in one mode
#
# Environment: LAYOUT_DB (a routed database), SPEF (its parasitics), SDC (the
# mode's constraints), FLOW_HOME and PORT_HOLD_LIMIT in ps (default 15). Exits 1
# if a port path has less hold slack than the limit, or if no port path is timed.

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set limit [expr {[info exists ::env(PORT_HOLD_LIMIT)] ? $::env(PORT_HOLD_LIMIT) : 15.0}]

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]] 0]
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeram7_64x21 fakeram7_64x28} {
  read_liberty $library_dir/$memory.lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# worst path of each port, inputs from the port and outputs to it
set rows {}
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
      lappend rows [list $slack $name [get_full_name [get_property $path endpoint]]]
    }
  }
}

set rows [lsort -real -index 0 $rows]
set short [llength [lmap row $rows {expr {[lindex $row 0] < $limit ? 1 : [continue]}}]]
puts [format "port hold: %d ports timed in %s, %d under %.1f ps" [llength $rows] [file tail $::env(SDC)] $short $limit]
foreach row [lrange $rows 0 4] {
  puts [format "port hold: %8.2f ps  %-18s %s" {*}$row]
}
if {[llength $rows] == 0 || $short > 0} {
  exit 1
}
