# Clock-gating checks at the memory gates: setup at SS, hold at FF, in one mode
#
# Environment: LAYOUT_DB, SPEF, SDC (the mode's constraints), CORNER (SS or FF),
# FLOW_HOME, REPORT. Exits 1 if a memory gate's enable is not timed, or misses.

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set corner $::env(CORNER)

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [lindex [glob $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeram7_64x21 fakeram7_64x28} {
  read_liberty $library_dir/$memory.lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set delay [expr {$corner eq "FF" ? "min" : "max"}]
set report [open $::env(REPORT) w]
set misses 0

# memory gates: clock-gating cells whose gated clock reaches a memory's clock pin
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend gates [list [$inst getName] [[$iterm getInst] getName]]
    }
  }
}
if {[llength $gates] != 6} {
  puts $report "MISS expected six memory gates, found [llength $gates]"
  incr misses
}

puts $report [format "%-20s %-20s %-5s %10s %10s %10s" gate memory check "arrival" "required" "slack ps"]
foreach gate [lsort -index 0 $gates] {
  lassign $gate gate_name memory_name
  set pin [get_pins $gate_name/ENA]
  set paths [find_timing_paths -path_delay $delay -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "MISS $gate_name/ENA: no $delay path timed"
    incr misses
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    puts $report "MISS $gate_name/ENA: slack $slack"
    incr misses
    continue
  }
  set slack_ps $slack
  puts $report [format "%-20s %-20s %-5s %10.1f %10.1f %10.1f  from %s" [string map {\\ ""} $gate_name] \
    [string map {\\ ""} $memory_name] $delay [get_property $path arrival] [get_property $path required] $slack_ps \
    [get_full_name [get_property $path startpoint]]]
  if {$slack_ps < 0} {
    incr misses
  }
}
puts $report "gate checks: [llength $gates] memory gates, $corner, $misses misses"
close $report
exit [expr {$misses > 0}]
