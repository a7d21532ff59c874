# Placed design against the flow's rules: legal cells and memories, every supply pin tied
#
# Runs on a placed DEF (LAYOUT_DEF), prints one line per rule and exits 1 on any miss.
# Unconstrained endpoints and constraints that match nothing are the early sign-off run's.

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

set misses 0
proc miss {rule text} {
  puts "MISS $rule: $text"
  incr ::misses
}

set block [ord::get_db_block]
set die [$block getDieArea]

# memories fixed, inside the die, apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss macro "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    miss macro "[$inst getName] lies outside the die"
  }
  foreach other $macros {
    if {$other == $inst} {
      continue
    }
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      miss macro "[$inst getName] overlaps [$other getName]"
    }
  }
}
puts "rule macro: [llength $macros] memories checked"

# every supply pin on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      miss supply "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      miss supply "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
puts "rule supply: $supply_pins supply pins checked"

# legal placement
if {[catch {check_placement -verbose} message]} {
  miss placement $message
} else {
  puts "rule placement: check_placement clean"
}

if {$misses > 0} {
  puts "check_placed: $misses misses"
  exit 1
}
puts "check_placed: clean"
