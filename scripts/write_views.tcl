# Hand-off views of the routed block at one corner: Liberty timing model, and at the
# slow corner also the LEF abstract and the netlist
#
# Environment: LAYOUT_DB (final database), SPEF (its parasitics), CORNER (slow,
# typical or fast), VIEW_SDC, VIEW_DIR. One corner a session: with several corners
# loaded, the fast model takes the slow clock-to-output.

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform/lib/NLDM
set memories {fakeram_256x64 fakeram_256x128 fakeram7_64x21 fakeram7_64x28}
set corner $::env(CORNER)
set library_corner [dict get {slow SS typical TT fast FF} $corner]
set view_dir $::env(VIEW_DIR)

read_db $::env(LAYOUT_DB)
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
}
foreach memory $memories {
  read_liberty $library_dir/$memory.lib
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(SPEF)

write_timing_model -library_name iqc_$corner $view_dir/iqc_$corner.lib
puts "views: $view_dir/iqc_$corner.lib"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/iqc.lef

  # Signals are routed up to M7 only, so M8 and M9 hold nothing but the supply straps,
  # which are the VDD and VSS pins. The obstructions on these two layers are marked
  # EXCEPTPGNET, so that the top's grid can land on the straps while its signals still
  # keep off the block.
  set file [open $view_dir/iqc.lef]
  set lines [split [read $file] "\n"]
  close $file
  set in_obstructions 0
  set marked {}
  set lines [lmap line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^(\s*LAYER (M8|M9)) ;$} $line -> head layer]} {
      lappend marked $layer
      set line "$head EXCEPTPGNET ;"
    }
    set line
  }]
  if {[lsort $marked] ne {M8 M9}} {
    puts "views: the abstract should hold one M8 and one M9 obstruction, found: $marked"
    exit 1
  }
  set file [open $view_dir/iqc.lef w]
  puts -nonewline $file [join $lines "\n"]
  close $file

  write_verilog $view_dir/iqc.v
  puts "views: $view_dir/iqc.lef $view_dir/iqc.v"
}
