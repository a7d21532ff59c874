# Memory placement of the compact derivative, from the data flow, west to east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc memory_named {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro placement: [llength $found] memories of $master_name match $pattern"
  }
  return $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_memory {inst orientation x y} {
  place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
}

set reference [memory_named fakeram_256x128 *ref_mem*]
set bank0 [memory_named fakeram_256x128 *fr_mem0*]
set bank1 [memory_named fakeram_256x128 *fr_mem1*]
set dac [memory_named fakeram_256x64 *dac_mem*]
set loopback [memory_named fakeram7_64x21 *lb_mem*]
set tap_store [memory_named fakeram7_64x28 *tap_mem*]
lassign [size_of $reference] wide_width wide_height
lassign [size_of $tap_store] tap_width tap_height

# Every row piece left between two keep-outs must be at least 16 um wide, or the taps
# cannot reach it and it is dropped.
set halo $::env(MACRO_ROWS_HALO_X)
set least_strip 16.0

# West I/O band as narrow as the rule allows, then a column with the reference memory
# flush north (pins east), the tap store under it and the loopback memory flush south
set band_width [expr {$halo + $least_strip}]
set column_x [expr {$core_left + $band_width}]
place_memory $reference MY $column_x [expr {$core_top - $wide_height}]

# The tap store stands over the pair of M8 straps at 27.3 (VSS) and 30.5 um (VDD), where
# its supply has the shortest way up to the M9 straps above it.
place_memory $tap_store MY $column_x [expr {$core_bottom + 25.3}]

# The loopback memory is narrow and draws its supply through one or two M5 straps, so it
# stands under the pair of M9 straps at 28.1 (VSS) and 31.3 um (VDD), as in 1.0. Between
# two pairs its drop was the block's worst (2.98% of VDD at x = 20.16 um).
set loopback_x [expr {$core_left + 24.2}]
place_memory $loopback R0 $loopback_x $core_bottom

# DAC memory flush south, pins east towards the identification loop, and bank 0 flush
# north, pins west towards the filter engine. Where their keep-outs meet the reference
# memory's in height, the rows between keep a whole strip.
set dac_x [expr {$column_x + $wide_width + 2 * $halo + $least_strip}]
place_memory $dac MY $dac_x $core_bottom
set bank0_x [expr {$dac_x + $wide_width + 2 * $halo + $least_strip}]
place_memory $bank0 R0 $bank0_x [expr {$core_top - $wide_height}]

# bank 1 flush south-east, pins west towards the precompensator loop
set bank1_x [expr {$core_right - $wide_width}]
place_memory $bank1 R0 $bank1_x $core_bottom
if {$bank1_x - $bank0_x - $wide_width - 2 * $halo < $least_strip} {
  error "macro placement: no channel between the banks"
}

# the floorplan is final
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts "macro placement: [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [lmap v [$inst getLocation] {expr {double($v) / $dbu}}]"
  }
}
