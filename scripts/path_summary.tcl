# Worst setup paths at the slow corner, as JSON for scripts/path_summary.py
#
# Environment: LAYOUT_DEF (placed, clock tree or routed), SPEF (optional: the routed
# parasitics; else the placement estimate), CLOCKS (propagated, the default once a tree
# stands, or ideal), PATHS (the number of endpoints, default 3000) and REPORT (the JSON
# file). The functional SDC is read as sign-off reads it: scan flops, clock gates,
# derates and uncertainty stand in the layout and the SDC.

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
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach memory $memories {
  read_liberty $library_dir/$memory.lib
}

read_def $::env(LAYOUT_DEF)
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/iqc_func.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 3000}]
report_worst_slack -max
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count $paths -endpoint_path_count 1 \
  -format json -fields {fanout capacitance slew} > $::env(REPORT)
puts "path summary: $paths paths written to $::env(REPORT)"

# clock-gate enables, whatever their slack, as a group of their own
if {[info exists ::env(GATE_REPORT)] && $::env(GATE_REPORT) ne ""} {
  set enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]
  if {[llength $enables] == 0} {
    error "path summary: no clock-gate enable pin"
  }
  report_checks -path_delay max -to $enables -group_path_count [llength $enables] -endpoint_path_count 1 \
    -format json -fields {fanout capacitance slew} > $::env(GATE_REPORT)
  puts "path summary: [llength $enables] clock-gate enables written to $::env(GATE_REPORT)"
}
