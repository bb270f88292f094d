# ============================================================================
# eco_route_kept.tcl : crookston_iq ECO route of the changed nets alone
# ============================================================================

set top_input build/crookston_iq/5_4_eco_hold_shift.odb
set ::clock_tree_built 1
source flow/crookston_iq/setup.tcl

source flow/crookston_iq/eco_place.tcl

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# Changed nets and the nets of new or resized cells
set rerouted [dict create]
dict for {name net} $changed_nets { dict set rerouted $name $net }
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}

# A new cell legalised under an existing wire cannot reach its pins
# through it, so the nets whose M2 wires or V1 and V2 vias cross a changed
# cell's pins are routed again too, as in the tile's ECO.
source flow/eco_crossing.tcl
lassign [eco_crossing_nets $block $changed_cells $rerouted] crossing clock_crossing
foreach net $crossing { dict set rerouted [$net getName] $net }
note "[llength $crossing] nets whose wires cross a changed cell's pins, $clock_crossing of them clock nets"

# The nets of the route's last markers are routed again too, since the
# router leaves a kept wire where it is.
set stream [open build/crookston_iq/reports/route_drc.rpt]
set markers [read $stream]
close $stream
set marker_nets 0
foreach {-> sources} [regexp -all -inline {srcs:([^\n]*)} $markers] {
  foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { utl::error FLW 133 "marker net $name is not in the database" }
    if {[$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} continue
    dict set rerouted [$net getName] $net
    incr marker_nets
  }
}
note "$marker_nets nets of the route's last markers"

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------
# The incremental router routes only nets that change while it watches,
# and the repairs ran in sessions of their own, so each net to route again
# is made anew under the same name, with its pins, type and rule. Touching
# a pin of an existing net did not mark it (GRT-0009 "rerouting 0 nets").
#
# The kept wires take their tracks from the router's capacity, so the
# reserve that the global route stage holds back for the detailed router
# is not held again. The router takes its rounds and its leave to end with
# congestion when it starts watching: with the default of 50 rounds, the
# tenth top's incremental route was still in maze rounds after 25 minutes.
# The detailed router settles what overflow remains.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M7 0.0
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental -congestion_iterations 3 -allow_congestion

source flow/eco_reroute.tcl
set wired [reroute_renew $block [dict keys $rerouted]]
note "[dict size $rerouted] nets to route again, $wired of them had wires"

tee -variable route_log {
  global_route -end_incremental -congestion_report_file build/crookston_iq/reports/eco_congestion.rpt \
    -congestion_iterations 3 -allow_congestion -verbose
}
if {![regexp {rerouting (\d+) nets} $route_log -> routed]} { utl::error FLW 135 "no count of rerouted nets in the incremental route's log" }
set overflow ""
foreach line [split $route_log \n] {
  regexp {^\s*Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
if {$overflow eq ""} { utl::error FLW 140 "no congestion table in the incremental route's log" }
note "incremental global route of $routed nets, overflow $overflow"

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------
# The detailed router assigns tracks to every net that has guides, over
# the wires that it already has, so the guides stay only on the nets
# routed again. A net with neither stops the stage.
lassign [reroute_guides $block] kept guided
note "$kept nets keep their wires, $guided are routed from their guides"

write_db build/crookston_iq/5_5_eco_grt.odb
