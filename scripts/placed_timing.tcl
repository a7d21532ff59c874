# Placed timing at the slow corner, functional mode, ideal clocks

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
read_sdc constraints/iqc_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_units
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
