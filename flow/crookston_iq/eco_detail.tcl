# ============================================================================
# eco_detail.tcl : crookston_iq detailed route after the ECO
# ============================================================================

set top_input build/crookston_iq/5_5_eco_grt.odb
set ::clock_tree_built 1
source flow/crookston_iq/setup.tcl
if {![grt::have_routes]} { utl::error FLW 136 "5_5_eco_grt.odb holds no global route" }

# Layers, snapshots and markers as in the route stage. TOP_ECO_PASSES
# bounds the router.
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(TOP_ROUTE_SNAPSHOTS)] && $::env(TOP_ROUTE_SNAPSHOTS) ne ""} {
  file mkdir $::env(TOP_ROUTE_SNAPSHOTS)/eco
  detailed_route_debug -snapshot_dir $::env(TOP_ROUTE_SNAPSHOTS)/eco
  set_debug_level DRT snapshot 1
}
set passes $::env(TOP_ECO_PASSES)
tee -variable route_log [list detailed_route -output_drc build/crookston_iq/reports/eco_drc.rpt \
  -output_maze build/crookston_iq/logs/5_5_eco_maze.log -drc_report_iter_step 1 \
  -droute_end_iter $passes -verbose 1]

set violations ""
foreach line [split $route_log \n] {
  regexp {Number of violations = (\d+)} $line -> violations
}
if {$violations eq ""} { utl::error FLW 137 "no violation count in the ECO router's log" }

set report build/crookston_iq/reports/eco_detail.txt
set stream [open $report w]
puts $stream "violations $violations"
close $stream
report_wire_length -summary -detailed_route >> $report
utl::info FLW 138 "ECO detailed route: $violations violations"

write_db build/crookston_iq/5_5_eco.odb
