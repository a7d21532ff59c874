# Memory placement from the data flow, west to east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

# memories by master, told apart by the unit that holds them
proc memories_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc memory_named {instances pattern} {
  set found [lsearch -all -inline -glob [lmap inst $instances {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "macro placement: [llength $found] memories match $pattern"
  }
  return [lindex $found 0]
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc width_of {name} {
  lindex [size_of $name] 0
}

proc height_of {name} {
  lindex [size_of $name] 1
}

set wide [memories_of fakeram_256x128]
set reference [memory_named $wide *ref_mem*]
set bank0 [memory_named $wide *fr_mem0*]
set bank1 [memory_named $wide *fr_mem1*]
set dac [memory_named [memories_of fakeram_256x64] *dac_mem*]
set loopback [memory_named [memories_of fakeram7_64x21] *lb_mem*]
set tap_store [memory_named [memories_of fakeram7_64x28] *tap_mem*]

# Columns are set so that every row piece left between two keep-outs is at least
# 16 um wide, or the taps cannot reach it and it is dropped.
set halo $::env(MACRO_ROWS_HALO_X)
set least_strip 16.0

# Pins sit on the west edge in R0, so MY turns them east.
# West I/O band, then the reference memory flush north, pins east
set band_width [expr {max(0.14 * $core_width, $halo + $least_strip)}]
set reference_x [expr {$core_left + $band_width}]
place_macro -macro_name $reference -orientation MY \
  -location [list $reference_x [expr {$core_top - [height_of $reference]}]]

# loopback memory flush south below it, by the loopback pins, pins west
place_macro -macro_name $loopback -orientation R0 \
  -location [list $reference_x $core_bottom]

# tap store in the west band, pins east
place_macro -macro_name $tap_store -orientation MY \
  -location [list $core_left [expr {$core_bottom + 0.2 * ($core_top - $core_bottom)}]]

# DAC memory in its own column below the filter engine, pins east
set dac_x [expr {max($core_left + 0.32 * $core_width, \
  $reference_x + [width_of $loopback] + 2 * $halo + $least_strip)}]
place_macro -macro_name $dac -orientation MY -location [list $dac_x $core_bottom]

# Bank 1 flush south-east in the corner, pins west. Bank 0 flush north, pins west,
# with a channel between the two keep-outs. Logic east of both banks with no way
# round them talks to the rest only over the memories, where M6 is the one
# horizontal layer, so no such island is left.
set channel [expr {max(0.14 * $core_width, $halo + $least_strip)}]
set bank1_x [expr {$core_right - [width_of $bank1]}]
set bank0_x [expr {$bank1_x - 2 * $halo - $channel - [width_of $bank0]}]
place_macro -macro_name $bank1 -orientation R0 -location [list $bank1_x $core_bottom]
place_macro -macro_name $bank0 -orientation R0 \
  -location [list $bank0_x [expr {$core_top - [height_of $bank0]}]]

set filter_width [expr {$bank0_x - $reference_x - [width_of $reference] - 2 * $halo}]
if {$filter_width < $least_strip} {
  error "macro placement: the core is too narrow for the filter engine ($filter_width um)"
}

# the floorplan is final
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts "macro placement: [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [lmap v [$inst getLocation] {expr {double($v) / $dbu}}]"
  }
}
