# Scan flops in place of the plain ones

# The flow's own scan insertion crashes on this platform, so each DFFHQN is rebuilt as the
# SDFH of the same drive and threshold. The scan input stays open until the chains are
# stitched by location after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[string match "SDF*" $master_name] || [string match "ICG*" $master_name]} continue
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster "SDFH${drive}_${suffix}"]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFH${drive}_${suffix} for [$inst getName]"
  }

  # rebuild under the same name, on the same nets
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

puts "scan swap: $swapped flops now scan flops"
