# Synthesis of the flat block: gatesyn tools/synth.tcl FILE_LIST NETLIST REPORT_DIR

lassign $argv file_list netlist report_dir
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# views
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# libraries, slow corner, LVT first for flops and clock cells
set library_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}

# Memory views come last because the first library sets the time unit (ps).
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x21 fakeram7_64x28} {
  read_liberty $library_dir/$macro.lib
  read_lef $platform/lef/$macro.lef
}

# cells kept out
# DFFHQx4 has no scan twin, FAx1 is too weak to drive the multiplier trees, and
# scan flops and the small xp cells join only in layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Every register of the RTL keeps its name and polarity, so that the layout pairs
# register by register with the source in the equivalence and structure checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $handle
read_rtl -top iqc {*}$sources
link_design iqc

# clock gates stay as instantiated, also those that are always open
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The inner stages guide eqcheck and leave the netlist as it is. Old ones would
# mislead a proof of this netlist, so they go first.
set stages_dir $report_dir/stages
file delete -force $stages_dir
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages_dir

report_results > $report_dir/synth_results.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
write_netlist $netlist
