# Trial top with two copies of the block, read from the hand-off views alone
#
# Environment: FLOW_HOME, VIEW_DIR (the views), TOP_DIR (this top's own files), CORNER
# (slow, typical or fast), BLOCK_FIGURES (the routed block's figures at the same
# corner, from scripts/port_timing.tcl; slow and fast only), TOLERANCE in ps
# (default 5) and OUTPUT_PESSIMISM in ps (default 20). Exits 1 on any miss.

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set view_dir $::env(VIEW_DIR)
set top_dir $::env(TOP_DIR)
set corner $::env(CORNER)
set library_corner [dict get {slow SS typical TT fast FF} $corner]
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 5.0}]

# A Liberty model carries no clock reconvergence. The routed block credits the
# common part of an output's launch clock and of its reference register's clock
# (8 to 16 ps here), which the top cannot, so an output may read that much more
# pessimistic at the top. Optimism is held to the tolerance everywhere.
set output_pessimism [expr {[info exists ::env(OUTPUT_PESSIMISM)] ? $::env(OUTPUT_PESSIMISM) : 20.0}]
set misses 0

proc miss {text} {
  puts "MISS trial top: $text"
  incr ::misses
}

# technology and abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $view_dir/iqc.lef
set master [[ord::get_db] findMaster iqc]
set width [$master getWidth]
set height [$master getHeight]

# pin edges of the abstract
# Edges as the integration notes give them for R0. The clocks and resets must sit on
# the north edge in its east half.
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set edges {}
set buses {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {![llength $boxes]} {
    miss "pin $name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ni {M8 M9}} {
        miss "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    if {"M9" ni [lmap box $boxes { [$box getTechLayer] getName }]} {
      miss "supply pin $name has no M9 shape for the top's grid"
    }
    continue
  }
  switch -glob $name {
    cap_* - tap_* { set edge west }
    lb_* - scan_* - cfg_* { set edge south }
    clk_core - clk_mgmt - rst_core_n - rst_mgmt_n { set edge northeast }
    default { miss "pin $name belongs to no edge"; continue }
  }
  dict set edges $name $edge
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict set buses $base [expr {max($bit, [dict exists $buses $base] ? [dict get $buses $base] : 0)}]
  } else {
    dict set buses $name ""
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $signal_layers} {
      miss "signal pin $name has a shape on $layer"
    }
    set on_edge [switch $edge {
      west { expr {[$box xMin] == 0} }
      south { expr {[$box yMin] == 0} }
      northeast { expr {[$box yMax] == $height && [$box xMin] >= $width / 2} }
    }]
    if {!$on_edge} {
      miss "pin $name is off its $edge edge at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
set signal_count [dict size $edges]
puts [format "trial top: abstract %s by %s um, %d signal pins, %d on the west edge, %d on the south edge, %d in the northeast" \
  [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $signal_count \
  [llength [lsearch -all [dict values $edges] west]] [llength [lsearch -all [dict values $edges] south]] \
  [llength [lsearch -all [dict values $edges] northeast]]]

# obstructions
# M1 to M7 must be closed to every net of the top. M8 and M9 must be closed to its
# signals only (EXCEPTPGNET), because the top's grid lands on the supply straps there.
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set except_supply [expr {$layer in {M8 M9}}]
  set covered 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $layer} continue
    if {[$box isExceptPGNets] != $except_supply} {
      miss "obstruction on $layer [expr {$except_supply ? "blocks the supply grid" : "lets supply wires through"}] at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      set covered 1
    }
  }
  if {!$covered} {
    miss "no [expr {$except_supply ? "signal " : ""}]obstruction covers the block on $layer"
  }
}

# supply straps as the integration notes give them
# Left edges (M9) and lower edges (M8) in R0, from the block's origin, in database units.
# A strap stands wherever its centre falls inside the core, 2.16 um in from the outline,
# so the counts follow the outline (8 and 7 on 177.174 by 141.75 um).
set strap_width 1600
set strap_pitch 21600
set strap_offsets {VDD 8880 VSS 5680}
set core_margin 2160
proc strap_count {offset extent} {
  set count 0
  while {$offset + $count * $::strap_pitch + $::strap_width / 2 <= $extent - $::core_margin} {
    incr count
  }
  return $count
}
set strap_counts [dict create \
  M9 [dict create VDD [strap_count 8880 $width] VSS [strap_count 5680 $width]] \
  M8 [dict create VDD [strap_count 8880 $height] VSS [strap_count 5680 $height]]]
set strap_summary {}
foreach net {VDD VSS} {
  set edges_by_layer {M8 {} M9 {}}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      set across [expr {$layer eq "M9" ? [$box getDX] : [$box getDY]}]
      set along [expr {$layer eq "M9" ? [$box getDY] : [$box getDX]}]
      if {$across != $strap_width || $along < $height / 2} {
        miss "supply pin $net has a $layer shape that is no strap at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
      }
      dict lappend edges_by_layer $layer [expr {$layer eq "M9" ? [$box xMin] : [$box yMin]}]
    }
  }
  foreach layer {M9 M8} {
    set found [lsort -integer [dict get $edges_by_layer $layer]]
    set expected {}
    for {set index 0} {$index < [dict get $strap_counts $layer $net]} {incr index} {
      lappend expected [expr {[dict get $strap_offsets $net] + $index * $strap_pitch}]
    }
    if {$found ne $expected} {
      miss "supply pin $net has $layer straps at {$found}, not at {$expected}"
    }
    lappend strap_summary "[llength $found] $net on $layer"
  }
}
puts "trial top: supply straps [join $strap_summary {, }], [ord::dbu_to_microns $strap_width] um wide on a [ord::dbu_to_microns $strap_pitch] um pitch"

# top netlist with an R0 and an MY copy
file mkdir $top_dir
set netlist [open $top_dir/trial_top.v w]
puts $netlist "// Trial top written by scripts/trial_top.tcl"
set top_ports {}
set body {}
foreach copy {r0 my} {
  set connections {}
  dict for {base msb} $buses {
    set direction [expr {[[$master findMTerm [expr {$msb eq "" ? $base : "$base\[0\]"}]] getIoType] eq "INPUT" ? "input" : "output"}]
    set range [expr {$msb eq "" ? "" : "\[$msb:0\] "}]
    lappend top_ports "  $direction $range${copy}_$base"
    lappend connections "    .$base\(${copy}_$base\)"
  }
  append body "  iqc u_$copy (\n[join $connections ",\n"]\n  );\n"
}
puts $netlist "module trial_top (\n[join $top_ports ",\n"]\n);\n$body\nendmodule"
close $netlist

# block models and the kit's buffers for the block's drivers
foreach vt {RVT} {
  read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_INVBUF_${vt}_${library_corner}_nldm_*.lib.gz]] 0]
}
read_liberty $view_dir/iqc_$corner.lib
read_verilog $top_dir/trial_top.v
link_design trial_top

# die and placement
set die_width [expr {2 * $width + 40000}]
set die_height [expr {$height + 20000}]
[ord::get_db_block] setDieArea [odb::Rect "" 0 0 $die_width $die_height]
set origins [dict create r0 [list 10000 10000 R0] my [list [expr {$width + 30000}] 10000 MY]]
dict for {copy place} $origins {
  lassign $place x y orientation
  set inst [[ord::get_db_block] findInst u_$copy]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# pins of each copy on their edges
# The MY copy takes the west pins to its east edge and the clocks to the northwest.
foreach copy {r0 my} {
  set inst [[ord::get_db_block] findInst u_$copy]
  set outline [$inst getBBox]
  set middle [expr {([$outline xMin] + [$outline xMax]) / 2}]
  puts "trial top: u_$copy [$inst getOrient] at [ord::dbu_to_microns [$outline xMin]] [ord::dbu_to_microns [$outline yMin]] um"
  set moved 0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![dict exists $edges $name]} continue
    set box [$iterm getBBox]
    set edge [dict get $edges $name]
    if {$copy eq "my"} {
      set edge [dict get {west east south south northeast northwest} $edge]
    }
    set on_edge [switch $edge {
      west { expr {[$box xMin] == [$outline xMin]} }
      east { expr {[$box xMax] == [$outline xMax]} }
      south { expr {[$box yMin] == [$outline yMin]} }
      northeast { expr {[$box yMax] == [$outline yMax] && [$box xMin] >= $middle} }
      northwest { expr {[$box yMax] == [$outline yMax] && [$box xMax] <= $middle} }
    }]
    if {$on_edge} {
      incr moved
    } else {
      miss "u_$copy/$name is off its $edge edge"
    }
  }
  puts "trial top: u_$copy has $moved of $signal_count signal pins on their edges"
}

# M9 straps of the MY copy
# Mirroring puts VDD west of VSS. The notes give the left edges from the copy's west edge,
# which are the R0 right edges taken from the width.
set inst [[ord::get_db_block] findInst u_my]
set west [[$inst getBBox] xMin]
foreach net {VDD VSS} {
  set last [expr {[dict get $strap_offsets $net] + ([dict get $strap_counts M9 $net] - 1) * $strap_pitch}]
  set offset [expr {$width - $last - $strap_width}]
  set found {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M9"} continue
      set rect [$box getBox]
      [$inst getTransform] apply $rect
      lappend found [expr {[$rect xMin] - $west}]
    }
  }
  set expected {}
  for {set index 0} {$index < [dict get $strap_counts M9 $net]} {incr index} {
    lappend expected [expr {$offset + $index * $strap_pitch}]
  }
  if {[lsort -integer $found] ne $expected} {
    miss "u_my $net M9 straps at {[lsort -integer $found]}, not at {$expected}"
  }
}

# models
# Every input needs setup and hold against a clock, every output a clock-to-output
# arc, and each clock pin must be a clock of the model.
set cell [get_lib_cells iqc_$corner/iqc]
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  dict lappend arcs [[$arc_set to] name] [list [[$arc_set from] name] [$arc_set role]]
}

# Ports that rightly lack an arc in the functional models. The configuration format
# leaves cfg_in_data[29:24] unused, so no register reads them. scan_en is held at 0 and
# the scan inputs are false paths in the functional mode, and the resets have no hold
# check because they land on synchronizers.
set exempt {
  {cfg_in_data\[2[4-9]\]} {setup hold}
  scan_en {setup hold}
  scan_in* {setup hold}
  rst_* hold
}
set arc_count 0
set exempt_count 0
dict for {name edge} $edges {
  set pin [get_lib_pins iqc_$corner/iqc/$name]
  if {$pin eq ""} {
    miss "model iqc_$corner has no pin $name"
    continue
  }
  set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  if {$name in {clk_core clk_mgmt}} {
    if {![get_property $pin is_clock]} {
      miss "model iqc_$corner: $name is no clock"
    }
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    set needed {setup hold}
  } else {
    set needed {{Reg Clk to Q}}
  }
  foreach role $needed {
    set waived [lmap {pattern roles} $exempt { expr {[string match $pattern $name] && $role in $roles ? 1 : [continue]} }]
    if {[llength $waived]} {
      incr exempt_count
      continue
    }
    if {[lsearch -exact $found [list clk_core $role]] < 0 && [lsearch -exact $found [list clk_mgmt $role]] < 0} {
      miss "model iqc_$corner: $name has no $role arc from a clock"
    } else {
      incr arc_count
    }
  }
}
puts "trial top: model iqc_$corner has $arc_count arcs from a clock at [dict size $edges] signal pins, $exempt_count exempt"

# port timing against the routed block
# The block's budgets count from the arrival at one reference register near the mean.
# The clock is propagated here and has no wire, so it reaches the copy's clock pin at
# 0 ps, and each input delay is the budget plus that register's latency (late for max,
# early for min) and each output delay the budget less it (early for max, late for
# min). The latency comes from the routed block and not from the model's clock tree
# arcs, because a model written with a wrong clock driver shifts those arcs by the same
# error and would hide it.
if {$corner eq "typical"} {
  puts "trial top: typical corner, model arcs only"
} else {
  set figures {}
  set file [open $::env(BLOCK_FIGURES)]
  foreach line [split [string trim [read $file]] "\n"] {
    switch [lindex $line 0] {
      latency { dict set figures latency [lindex $line 1] [lrange $line 2 4] }
      slack { dict set figures slack [lindex $line 1] [lindex $line 2] [lindex $line 3] }
      default { miss "unparsed line in $::env(BLOCK_FIGURES): $line" }
    }
  }
  close $file
  foreach clock {clk_core clk_mgmt} {
    if {![dict exists $figures latency $clock]} {
      miss "no latency of $clock in $::env(BLOCK_FIGURES)"
      dict set figures latency $clock {0.0 0.0 0.0}
    }
  }
  set check [dict get {slow setup fast hold} $corner]
  set path_delay [dict get {slow max fast min} $corner]

  # clocks, budgets, drivers and loads as in the block's functional constraints
  set core_period [expr {[info exists ::env(IQC_CORE_PERIOD)] ? $::env(IQC_CORE_PERIOD) : 888.9}]
  create_clock -name clk_core -period $core_period [get_ports {r0_clk_core my_clk_core}]
  create_clock -name clk_mgmt -period 4000 [get_ports {r0_clk_mgmt my_clk_mgmt}]
  set_clock_uncertainty -setup 25 [get_clocks clk_core]
  set_clock_uncertainty -hold 8 [get_clocks clk_core]
  set_clock_uncertainty -setup 100 [get_clocks clk_mgmt]
  set_clock_uncertainty -hold 8 [get_clocks clk_mgmt]
  set_clock_groups -asynchronous -group clk_core -group clk_mgmt
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {r0_scan_en my_scan_en}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {*_rst_* *_cap_* *_lb_* *_cfg_in_valid *_cfg_in_data* *_cfg_out_ready *_scan_en *_scan_in*}]
  set_load 10 [all_outputs]

  set groups {
    cap input clk_core 360 {cap_valid cap_data*}
    lb input clk_core 445 {lb_valid lb_data*}
    tap output clk_core 445 {tap_strobe tap_data*}
    cfg input clk_mgmt 1800 {cfg_in_valid cfg_in_data* cfg_out_ready}
    cfg output clk_mgmt 1800 {cfg_in_ready cfg_out_valid cfg_out_data*}
  }
  foreach {group direction clock budget patterns} $groups {
    lassign [dict get $figures latency $clock] mean early late
    set ports [get_ports [concat {*}[lmap copy {r0 my} { lmap pattern $patterns { string cat ${copy}_ $pattern } }]]]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
      set_input_delay -clock $clock -min $early $ports
    } else {
      set_output_delay -clock $clock -max [expr {$budget - $early}] $ports
      set_output_delay -clock $clock -min [expr {-$late}] $ports
    }
  }
  foreach clock {clk_core clk_mgmt} {
    puts [format "trial top: %s %s latency of the block, mean %.2f ps, reference early %.2f ps late %.2f ps" \
      $corner $clock {*}[dict get $figures latency $clock]]
  }

  set worst_difference 0.0
  foreach {group direction clock budget patterns} $groups {
    if {![dict exists $figures slack $group $direction]} {
      miss "no block slack of $group $direction in $::env(BLOCK_FIGURES)"
      continue
    }
    set block_slack [dict get $figures slack $group $direction]
    foreach copy {r0 my} {
      set ports [get_ports [lmap pattern $patterns { string cat ${copy}_ $pattern }]]
      if {$direction eq "input"} {
        set paths [find_timing_paths -path_delay $path_delay -from $ports -group_path_count 1 -sort_by_slack]
      } else {
        set paths [find_timing_paths -path_delay $path_delay -to $ports -group_path_count 1 -sort_by_slack]
      }
      set top_slack ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && ($top_slack eq "" || $slack < $top_slack)} {
          set top_slack $slack
        }
      }
      if {$top_slack eq ""} {
        miss "u_$copy $group $direction has no timed $check path"
        continue
      }
      set difference [expr {$top_slack - $block_slack}]
      puts [format "trial top: %s %s u_%-2s %-3s %-6s top %8.2f ps  block %8.2f ps  difference %6.2f ps" \
        $corner $check $copy $group $direction $top_slack $block_slack $difference]
      set worst_difference [expr {max($worst_difference, abs($difference))}]
      set allowed [expr {$direction eq "output" ? $output_pessimism : $tolerance}]
      if {$difference > $tolerance || -$difference > $allowed} {
        miss "u_$copy $group $direction differs from the block by [format %.2f $difference] ps, over [format %.1f [expr {$difference > 0 ? $tolerance : $allowed}]] ps"
      }
    }
  }
  puts [format "trial top: %s largest difference %.2f ps, tolerance %.1f ps (outputs %.1f ps pessimistic)" \
    $corner $worst_difference $tolerance $output_pessimism]
}

puts "trial top: $corner $misses misses"
if {$misses} {
  exit 1
}
