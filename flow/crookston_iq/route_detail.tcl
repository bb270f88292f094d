# ============================================================================
# route_detail.tcl : crookston_iq detailed route
# ============================================================================

# The router only starts on a global route without overflow: with overflow
# it runs for hours on detours and still leaves shorts.
set stream [open build/crookston_iq/reports/route_global.txt]
set global [read $stream]
close $stream
if {![regexp -line {^overflow (\d+)$} $global -> overflow]} {
  error "route_detail: no overflow line in reports/route_global.txt"
}
# Where the repairs left congestion, the global route stage routed the
# repaired netlist again from the start, and that route is judged.
if {[regexp -line {^overflow_rerouted (\d+)$} $global -> rerouted]} {
  set overflow $rerouted
  set after_repair 0
} elseif {![regexp -line {^congested_after_repair (\d+)$} $global -> after_repair]} {
  error "route_detail: no congested_after_repair count in reports/route_global.txt"
}
# TOP_ROUTE_OVERFLOW_LIMIT lets a first full pass start the router on a
# route whose overflow is at most that figure, for a complete picture of
# the layout; the run's record then gives the overflow and where it lies.
set limit 0
if {[info exists ::env(TOP_ROUTE_OVERFLOW_LIMIT)] && $::env(TOP_ROUTE_OVERFLOW_LIMIT) ne ""} {
  set limit $::env(TOP_ROUTE_OVERFLOW_LIMIT)
}
if {$overflow > $limit || $after_repair != 0} {
  error "route_detail: the global route overflows ($overflow, and $after_repair congested gcells after repair); fix the floorplan before detailed routing"
}
if {$overflow > 0} {
  puts "route_detail: starting on a global route with overflow $overflow (TOP_ROUTE_OVERFLOW_LIMIT $limit)"
}

set top_input build/crookston_iq/5_1_grt.odb
set ::clock_tree_built 1
source flow/crookston_iq/setup.tcl
if {![grt::have_routes]} { error "route_detail: 5_1_grt.odb holds no global route" }

# Layers as in the global route. The M7 blockages are obstructions, which
# the router keeps clear.
set_routing_layers -signal M2-M7 -clock M4-M7

# TOP_ROUTE_SNAPSHOTS names a folder for the database of every pass
# (drt_iterN.odb), so that a route stopped at a deadline leaves its last
# pass. The markers are written after every pass too, for the ECO stage,
# which routes the marked nets again.
if {[info exists ::env(TOP_ROUTE_SNAPSHOTS)] && $::env(TOP_ROUTE_SNAPSHOTS) ne ""} {
  file mkdir $::env(TOP_ROUTE_SNAPSHOTS)
  detailed_route_debug -snapshot_dir $::env(TOP_ROUTE_SNAPSHOTS)
  set_debug_level DRT snapshot 1
}
# TOP_ROUTE_PASSES bounds the router (flow/top.mk).
if {![info exists ::env(TOP_ROUTE_PASSES)] || ![string is integer -strict $::env(TOP_ROUTE_PASSES)]} {
  error "route_detail: TOP_ROUTE_PASSES is not set to a number of passes"
}
tee -variable route_log [list detailed_route -output_drc build/crookston_iq/reports/route_drc.rpt \
  -output_maze build/crookston_iq/logs/5_2_route_maze.log \
  -drc_report_iter_step 1 -droute_end_iter $::env(TOP_ROUTE_PASSES) -verbose 1]

source flow/crookston_iq/route_report.tcl
route_report $route_log build/crookston_iq/reports/route_detail.txt "detailed route"

write_db build/crookston_iq/5_2_route.odb
