# Worst port path of each port group in the routed block, and each clock's mean register latency
#
# Environment: LAYOUT_DB, SPEF, SDC (the functional mode as the views take it), CORNER (slow for setup at
# SS, fast for hold at FF), FLOW_HOME and FIGURES (the file the trial top reads).

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set corner $::env(CORNER)
set library_corner [dict get {slow SS fast FF} $corner]
set check [dict get {slow setup fast hold} $corner]
set path_delay [dict get {slow max fast min} $corner]

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeram7_64x21 fakeram7_64x28} {
  read_liberty $library_dir/$memory.lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SDC picks its reference registers before the parasitics are read, so pick them
# here at the same point to get the same ones.
set references [dict create]
foreach clock {clk_core clk_mgmt} {
  dict set references $clock [lindex [at_mean_arrival $clock] end]
}
read_spef $::env(SPEF)

set figures [open $::env(FIGURES) w]
set status 0

# clock latency the budgets count from
# The SDC is the one the models were written from, without the clock ports' driving
# cell, so the latency counts from the block's clock pin as the top drives it. The
# budgets hang on one reference register, whose early and late arrivals carry the
# derates, so both are written besides the mean over every register.
foreach clock {clk_core clk_mgmt} {
  set mean [mean_clock_arrival $clock]
  set reference [dict get $references $clock]
  with_output_to_variable text {report_arrival $reference}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts "MISS port timing: no rising arrival at [get_full_name $reference]"
    set status 1
    continue
  }
  puts [format "port timing: %s %s mean register latency %.2f ps, reference %s early %.2f ps late %.2f ps" \
    $corner $clock $mean [get_full_name $reference] $early $late]
  puts $figures [list latency $clock $mean $early $late]
}

# worst path of each group
foreach {group direction patterns} {
  cap input {cap_valid cap_data[*]}
  lb input {lb_valid lb_data[*]}
  tap output {tap_strobe tap_data[*]}
  cfg input {cfg_in_valid cfg_in_data[*] cfg_out_ready}
  cfg output {cfg_in_ready cfg_out_valid cfg_out_data[*]}
} {
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set paths [find_timing_paths -path_delay $path_delay -from $ports -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -path_delay $path_delay -to $ports -group_path_count 1 -sort_by_slack]
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < [lindex $worst 0])} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    puts "MISS port timing: no timed $check path for $group $direction"
    set status 1
    continue
  }
  puts [format "port timing: %s %s %-3s %-6s %8.2f ps  %s -> %s" $corner $check $group $direction {*}$worst]
  puts $figures [list slack $group $direction [lindex $worst 0]]
}

close $figures
exit $status
