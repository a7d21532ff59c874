# Spare cell clusters on a grid over the logic area, after the taps
#
# Each cluster gets its own tie-high and tie-low cell, and every input is tied. The
# cells are fixed and marked dont_touch before global placement, so that neither
# placement, buffer removal, repair, the clock tree nor filling moves or removes them.
# The flow sources this file inside a procedure, so the procedures below take
# everything they need as arguments.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# a span [x0, x1) of the row at y, inside one row piece and clear of every placed cell
proc spare_span_free {row_pieces taken y x0 x1} {
  if {![dict exists $row_pieces $y]} {
    return 0
  }
  set inside 0
  foreach piece [dict get $row_pieces $y] {
    if {[lindex $piece 0] <= $x0 && $x1 <= [lindex $piece 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $x1 && $x0 < [lindex $span 1]} {
        return 0
      }
    }
  }
  return 1
}

# cluster contents
set kinds {}
foreach entry $::env(IQC_SPARE_CLUSTER) {
  lassign [split $entry :] kind master_name count level
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || $level ni {low high} || ![string is integer -strict $count]} {
    error "spare cells: bad cluster entry $entry"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend kinds [list ${kind}_$index $master $level]
  }
}
set tie_high [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set tie_low [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
if {$tie_high eq "NULL" || $tie_low eq "NULL"} {
  error "spare cells: the platform's tie cells are not loaded"
}
lappend kinds [list tiehi $tie_high tie] [list tielo $tie_low tie]

# Two rows of cells, the widest first, each to the shorter row.
set by_width [lsort -integer -decreasing -index 0 [lmap item $kinds {list [[lindex $item 1] getWidth] $item}]]
set row_cells {{} {}}
set row_width {0 0}
foreach pair $by_width {
  lassign $pair width item
  set row [expr {[lindex $row_width 1] < [lindex $row_width 0] ? 1 : 0}]
  lset row_cells $row [concat [lindex $row_cells $row] [list $item]]
  lset row_width $row [expr {[lindex $row_width $row] + $width}]
}
set cluster_width [tcl::mathfunc::max {*}$row_width]

# rows by height, as pieces cut by the keep-outs
set row_pieces [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}

# keep-outs and the spans taken by taps and end caps
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set keep_outs {}
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } elseif {[$inst isPlaced]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# grid
set columns $::env(IQC_SPARE_COLUMNS)
set grid_rows $::env(IQC_SPARE_ROWS)
set clearance [expr {round($::env(IQC_SPARE_CLEARANCE) * $dbu)}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]

set clusters 0
set dropped {}
set spare_area 0
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set name x${column}y${grid_row}
    set center_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set center_y [expr {round([$core yMin] + ($grid_row + 0.5) * $pitch_y)}]
    set square [list [expr {$center_x - $clearance}] [expr {$center_y - $clearance}] \
      [expr {$center_x + $clearance}] [expr {$center_y + $clearance}]]
    set blocked 0
    foreach keep_out $keep_outs {
      if {[spare_overlaps $square $keep_out]} {
        set blocked 1
      }
    }
    if {$blocked} {
      lappend dropped $name
      continue
    }

    # Try the row pair centred on the point first, then shift by whole sites and
    # rows, until the cluster clears the taps and stays within the clearance.
    set bottoms [lsort -integer -index 0 [lmap y [dict keys $row_pieces] \
      {list [expr {abs($y + $row_height - $center_y)}] $y}]]
    set site_origin [$core xMin]
    set start_x [expr {$site_origin + round(double($center_x - $cluster_width / 2 - $site_origin) / $site_width) * $site_width}]
    set found {}
    foreach item $bottoms {
      set bottom [lindex $item 1]
      if {$bottom < [lindex $square 1] || $bottom + 2 * $row_height > [lindex $square 3] || $found ne ""} {
        continue
      }
      for {set shift 0} {$shift < 2 * $clearance / $site_width && $found eq ""} {incr shift} {
        set x [expr {$start_x + ($shift % 2 ? -1 : 1) * (($shift + 1) / 2) * $site_width}]
        if {$x < [lindex $square 0] || $x + $cluster_width > [lindex $square 2]} {
          continue
        }
        if {[spare_span_free $row_pieces $taken $bottom $x [expr {$x + [lindex $row_width 0]}]] &&
            [spare_span_free $row_pieces $taken [expr {$bottom + $row_height}] $x [expr {$x + [lindex $row_width 1]}]]} {
          set found [list $x $bottom]
        }
      }
    }
    if {$found eq ""} {
      error "spare cells: no room for cluster $name near ([expr {double($center_x) / $dbu}], [expr {double($center_y) / $dbu}]) um"
    }

    # ties, then the cells row by row
    lassign $found x bottom
    set nets [dict create]
    foreach level {high low} {
      dict set nets $level [odb::dbNet_create $block spare_tie_${name}_$level]
    }
    for {set row 0} {$row < 2} {incr row} {
      set y [expr {$bottom + $row * $row_height}]
      set cell_x $x
      foreach item [lindex $row_cells $row] {
        lassign $item kind master level
        set inst [odb::dbInst_create $block $master spare_${name}_$kind]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $cell_x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
          set sig_type [$iterm getSigType]
          if {$sig_type eq "POWER" || $sig_type eq "GROUND"} {
            continue
          }
          if {$level eq "tie"} {
            if {[$iterm isOutputSignal]} {
              $iterm connect [dict get $nets [expr {$kind eq "tiehi" ? "high" : "low"}]]
            }
          } elseif {[$iterm isInputSignal]} {
            $iterm connect [dict get $nets $level]
          }
        }
        $inst setDoNotTouch 1
        dict lappend taken $y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
        set cell_x [expr {$cell_x + [$master getWidth]}]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      }
    }
    dict for {level net} $nets {
      $net setDoNotTouch 1
    }
    incr clusters
  }
}

puts [format "spare cells: %d clusters of %d cells on a %d by %d grid, pitch %.2f by %.2f um, %.1f um2" \
  $clusters [llength $kinds] $columns $grid_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] \
  [expr {double($spare_area) / $dbu / $dbu}]]
puts "spare cells: no cluster at [llength $dropped] points in keep-outs: [join $dropped {, }]"
