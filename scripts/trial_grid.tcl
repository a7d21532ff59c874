# Trial of the top's supply grid over an R0 and an MY copy, read from the abstract alone
#
# Environment: FLOW_HOME, VIEW_DIR (the views), TOP_DIR (this trial's own files). Exits 1
# on any miss.

set platform $::env(FLOW_HOME)/platforms/asap7
set view_dir $::env(VIEW_DIR)
set top_dir $::env(TOP_DIR)
set misses 0

proc miss {text} {
  puts "MISS trial grid: $text"
  incr ::misses
}

# violations of the router's DRC check, as {type sources} pairs
proc drc_violations {report} {
  drt::check_drc -output_file $report
  set violations {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      lappend violations [list $type {}]
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      lset violations end 1 $sources
    }
  }
  close $file
  return $violations
}

# technology, the kit's site and the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $view_dir/iqc.lef
set master [[ord::get_db] findMaster iqc]
set width [$master getWidth]
set height [$master getHeight]

file mkdir $top_dir
set netlist [open $top_dir/trial_grid.v w]
puts $netlist "// Supply grid trial written by scripts/trial_grid.tcl\nmodule trial_grid ();\n  iqc u_r0 ();\n  iqc u_my ();\nendmodule"
close $netlist
read_verilog $top_dir/trial_grid.v
link_design trial_grid

# die and copies, placed as in the trial top
set die_width [ord::dbu_to_microns [expr {2 * $width + 40000}]]
set die_height [ord::dbu_to_microns [expr {$height + 20000}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set origins [dict create r0 [list 10000 10000 R0] my [list [expr {$width + 30000}] 10000 MY]]
dict for {copy place} $origins {
  lassign $place x y orientation
  set inst [$block findInst u_$copy]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# supply grid
# The core grid stops at the copies, so each copy gets a grid of its own whose M9 straps
# lie on the block's. Offsets are the strap centres from the copy's west edge, with the
# left edges of the integration notes: VSS then VDD in R0, VDD then VSS in MY.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 16.48 -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 16.48 -starts_with GROUND
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
# In MY the first strap is the mirror of the last VDD strap of R0, whose left edge is the
# last of 8.88 um plus whole 21.6 um pitches with its centre in the core.
set width_um [ord::dbu_to_microns $width]
set last_vdd 8.88
while {$last_vdd + 21.6 + 0.8 <= $width_um - 2.16} {
  set last_vdd [expr {$last_vdd + 21.6}]
}
set my_offset [expr {$width_um - $last_vdd - 1.6 + 0.8}]
foreach {copy offset first} [list r0 6.48 GROUND my $my_offset POWER] {
  define_pdn_grid -name over_$copy -macro -instances u_$copy -grid_over_boundary -halo 0 -voltage_domains CORE
  add_pdn_stripe -grid over_$copy -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset $offset -starts_with $first
  add_pdn_connect -grid over_$copy -layers {M8 M9} -cut_pitch 0.114
}
# The straps over each copy join the rest only through the block's own straps, which the
# grid generator does not count, so trimming would take them out as cut off.
pdngen -skip_trim

# every M9 strap of each copy under a grid strap of its own net
proc wires {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}
foreach copy {r0 my} {
  set inst [$block findInst u_$copy]
  foreach net {VDD VSS} {
    set straps 0
    set landed 0
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M9"} continue
        set rect [$box getBox]
        [$inst getTransform] apply $rect
        incr straps
        foreach wire [wires $net M9] {
          if {[$wire xMin] <= [$rect xMin] && [$wire xMax] >= [$rect xMax] &&
              [$wire yMin] <= [$rect yMin] && [$wire yMax] >= [$rect yMax]} {
            incr landed
            break
          }
        }
      }
    }
    puts "trial grid: u_$copy $net $landed of $straps M9 straps under a grid strap"
    if {!$straps || $landed != $straps} {
      miss "u_$copy $net has $landed of $straps M9 straps under a grid strap"
    }
  }
}

# the grid on the abstract, to the router's DRC
set violations [drc_violations $top_dir/trial_grid_drc.rpt]
puts "trial grid: [llength $violations] DRC violations with the grid"
foreach violation [lrange $violations 0 9] {
  miss "DRC [lindex $violation 0] of [lindex $violation 1] with the grid alone"
}

# a signal wire on M8 and on M9 over each copy, clear of the straps, must be refused
# x = 12 um from the copy's west edge and y = 45 um from its south edge lie between
# straps in both orientations.
set probes {}
dict for {copy place} $origins {
  lassign $place x y
  foreach {layer from to} [list M9 [list [expr {$x + 12000}] [expr {$y + 20000}]] [list [expr {$x + 12000}] [expr {$y + 120000}]] \
                               M8 [list [expr {$x + 30000}] [expr {$y + 45000}]] [list [expr {$x + 150000}] [expr {$y + 45000}]]] {
    set net [odb::dbNet_create $block probe_${copy}_$layer]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
    $encoder addPoint {*}$from
    $encoder addPoint {*}$to
    $encoder end
    lappend probes [$net getName]
  }
}
set violations [drc_violations $top_dir/trial_grid_probe_drc.rpt]
set refused 0
foreach probe $probes {
  set found 0
  foreach violation $violations {
    if {"net:$probe" in [lindex $violation 1]} {
      set found 1
    }
  }
  if {$found} {
    incr refused
  } else {
    miss "signal wire $probe over the block passed the router's DRC"
  }
}
puts "trial grid: $refused of [llength $probes] signal wires over the copies refused, [llength $violations] DRC violations with them"

puts "trial grid: $misses misses"
if {$misses} {
  exit 1
}
