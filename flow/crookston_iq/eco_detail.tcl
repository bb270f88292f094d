# ============================================================================
# eco_detail.tcl : crookston_iq detailed route after the ECO
# ============================================================================

set top_input build/crookston_iq/5_5_eco_grt.odb
set ::clock_tree_built 1
source flow/crookston_iq/setup.tcl

# Only the nets routed again carry guides, so the router's own check for a
# global route, which asks guides of every net, does not serve.
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} { incr guided }
}
if {!$guided} { utl::error FLW 136 "5_5_eco_grt.odb holds no guides" }

# Layers, snapshots and markers as in the route stage. TOP_ECO_PASSES
# bounds the router.
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(TOP_ROUTE_SNAPSHOTS)] && $::env(TOP_ROUTE_SNAPSHOTS) ne ""} {
  file mkdir $::env(TOP_ROUTE_SNAPSHOTS)/eco
  detailed_route_debug -snapshot_dir $::env(TOP_ROUTE_SNAPSHOTS)/eco
  set_debug_level DRT snapshot 1
}

# The nets that keep their wires keep them through the route. A root net
# of the tree keeps its double-spacing rule in the database, and the tile's
# own ECO found 76 markers under that rule at such nets' pin vias beside
# the rails, which its route stage had not reported (runs/tile_eco.rst):
# the rule is lifted from the kept nets for the route and put back after
# it, as there.
set block [ord::get_db_block]
set rules [dict create]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
  dict set rules [$net getName] [$net getNonDefaultRule]
  $net setNonDefaultRule NULL
}
utl::info FLW 139 "spacing rule lifted from [dict size $rules] kept nets for the route"

set passes $::env(TOP_ECO_PASSES)
tee -variable route_log [list detailed_route -output_drc build/crookston_iq/reports/eco_drc.rpt \
  -output_maze build/crookston_iq/logs/5_5_eco_maze.log -drc_report_iter_step 1 \
  -droute_end_iter $passes -verbose 1]

dict for {name rule} $rules { [$block findNet $name] setNonDefaultRule $rule }

source flow/crookston_iq/route_report.tcl
route_report $route_log build/crookston_iq/reports/eco_detail.txt "ECO detailed route"

write_db build/crookston_iq/5_5_eco.odb
