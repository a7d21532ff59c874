# clk_core tree: insertion delay, skew by branch and port-register arrivals at one corner
#
# Environment: LAYOUT_DEF (a DEF with a built tree), CORNER (slow or fast),
# PARASITICS (placement, extract, or a SPEF file), REPORT (output file), and the
# limits CLOCK_INSERTION_LIMIT, CLOCK_SKEW_LIMIT and PORT_ARRIVAL_LIMIT in ps.
# Exits 1 on a miss, and on any sink, branch or port register that it cannot time.

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set memories {fakeram_256x64 fakeram_256x128 fakeram7_64x21 fakeram7_64x28}
set corner $::env(CORNER)
set library_corner [dict get {slow SS fast FF} $corner]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 80.0}]
set port_limit [expr {[info exists ::env(PORT_ARRIVAL_LIMIT)] ? $::env(PORT_ARRIVAL_LIMIT) : 30.0}]

# views of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
}
foreach memory $memories {
  read_liberty $library_dir/$memory.lib
}
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc constraints/iqc_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics
switch -- $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [file dirname $::env(REPORT)] clock_tree_$corner.spef]
    write_spef $spef
    read_spef $spef
  }
  default {
    read_spef $::env(PARASITICS)
  }
}

set misses 0
set report [open $::env(REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}
proc miss {text} {
  say "MISS $text"
  incr ::misses
}

# Sinks of clk_core by branch
# A branch is the tree below one clock gate, or the free tree that the port drives
# directly. Register and memory clock pins are sinks; buffers and inverters are walked.
set block [ord::get_db_block]
proc branch_sinks {net branch} {
  set found {}
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name [[$iterm getMTerm] getName]
      set next "NULL"
      if {[$master isBlock] || [string match "SDF*" [$master getName]]} {
        lappend found [list $branch "[$inst getName]/$pin_name"]
      } elseif {[string match "ICG*" [$master getName]]} {
        if {$pin_name eq "CLK"} {
          lappend found {*}[branch_sinks [[$inst findITerm GCLK] getNet] [$inst getName]]
        }
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
      if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  return $found
}
set sinks [branch_sinks [[$block findBTerm clk_core] getNet] free]

# latency of each sink: late arrival for insertion, the middle of early and late for skew
set late {}
set middle {}
set branches [dict create]
foreach sink $sinks {
  lassign $sink branch name
  set pin [get_pins $name]
  set name [get_full_name $pin]
  set maximum [get_property $pin arrival_max_rise]
  set minimum [get_property $pin arrival_min_rise]
  if {![string is double -strict $maximum] || ![string is double -strict $minimum]} {
    miss "sink $name has no clock arrival"
    continue
  }
  dict set late $name $maximum
  dict set middle $name [expr {($maximum + $minimum) / 2.0}]
  dict lappend branches $branch $name
}
if {[dict size $middle] == 0} {
  miss "no clk_core sink timed"
  close $report
  exit 1
}

proc spread {names times} {
  set values [lmap name $names {dict get $times $name}]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set memory_sinks [lsearch -all -inline -regexp [dict keys $middle] {/clk$}]
say "clk_core at the $corner corner, parasitics: $::env(PARASITICS)"
say "sinks: [dict size $middle] ([llength $memory_sinks] memory clock pins)"

lassign [spread [dict keys $late] $late] earliest insertion
lassign [spread [dict keys $middle] $middle] lowest highest mean
set skew [expr {$highest - $lowest}]
say [format "insertion delay: %.1f ps (limit %.1f)" $insertion $insertion_limit]
say [format "skew: %.1f ps, latency %.1f to %.1f ps, mean %.1f ps (limit %.1f)" $skew $lowest $highest $mean $skew_limit]
if {$insertion > $insertion_limit} {
  miss [format "insertion delay %.1f ps over %.1f" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  miss [format "skew %.1f ps over %.1f" $skew $skew_limit]
}

# branches
say ""
say [format "%-24s %6s %9s %9s %9s %8s" branch sinks "min ps" "max ps" "mean ps" "skew ps"]
foreach branch [lsort [dict keys $branches]] {
  set names [dict get $branches $branch]
  lassign [spread $names $middle] low high branch_mean
  say [format "%-24s %6d %9.1f %9.1f %9.1f %8.1f" $branch [llength $names] $low $high $branch_mean [expr {$high - $low}]]
}
foreach name $memory_sinks {
  say [format "memory %-40s %9.1f ps" $name [dict get $middle $name]]
}
if {![dict exists $branches free] || [dict size $branches] < 2} {
  miss "expected a free branch and gated branches, found [dict keys $branches]"
}

# Port registers
# The registers that the capture, loopback and tap ports reach without another
# register between, timed against the mean of every sink.
set port_cells [concat \
  [get_fanout -from [get_ports {cap_* lb_*}] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports {tap_*}] -startpoints_only -only_cells]]
set port_registers [dict create]
foreach cell $port_cells {
  if {[string match "SDF*" [get_property $cell ref_name]]} {
    dict set port_registers [get_full_name $cell] 1
  }
}
say ""
set worst_offset 0.0
set worst_register ""
set late_ones 0
foreach inst [dict keys $port_registers] {
  set name "$inst/CLK"
  if {![dict exists $middle $name]} {
    miss "port register $inst is no timed clk_core sink"
    continue
  }
  set offset [expr {[dict get $middle $name] - $mean}]
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
    set worst_register $inst
  }
  if {abs($offset) > $port_limit} {
    incr late_ones
  }
}
say [format "port registers: %d, worst %+.1f ps from the mean at %s (limit %.1f)" \
  [dict size $port_registers] $worst_offset $worst_register $port_limit]
if {[dict size $port_registers] == 0} {
  miss "no port register found"
}
if {$late_ones > 0} {
  miss "$late_ones port registers more than $port_limit ps from the mean"
}

say [expr {$misses ? "clock tree report: $misses misses" : "clock tree report: within limits"}]
close $report
exit [expr {$misses ? 1 : 0}]
