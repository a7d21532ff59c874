# Global route again once the repairs stand

# Repair after global route adds hold buffers near the memory pins, and the
# incremental updates route only the nets they touch, in up to three passes. That
# left one or two gcell edges over the reserve at memory edges, which a whole
# route with its congestion rounds clears.
# The earlier routes' congestion markers go first, or the report would repeat them.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide
