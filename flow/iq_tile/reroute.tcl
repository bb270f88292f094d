# ============================================================================
# reroute.tcl : iq_tile route of the nets at the ECO route's last markers
# ============================================================================

# The ECO route (eco.tcl) leaves alone every net that keeps its wires, so a
# marker between a rerouted net and a kept one can stand to its last pass.
# This stage routes again every signal net that such a marker names, and
# every net with a wire or via near one, from new global routes, with all
# other wires kept.

set build $::env(TILE_BUILD)
set tile_input $build/5_3_eco.odb
set tile_corners {SS TT FF}
set ::clock_tree_built 1
source flow/iq_tile/setup.tcl
source flow/iq_tile/common.tcl
source flow/eco_crossing.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Markers of the ECO route
# ----------------------------------------------------------------------------
# A marker whose sources are the edge ring's obstructions and one net
# stands against no layout: the final database holds no obstruction. Every
# other marker's box, grown by the margin below, marks the nets to route
# again.
set margin [expr {round(1.0 * $dbu)}]
proc read_markers {report} {
  if {![file exists $report]} { utl::error FLW 80 "no marker report $report" }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers {}
  foreach block_text [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    if {![regexp {srcs:([^\n]*)} $block_text -> sources] ||
        ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $block_text -> x0 y0 x1 y1 layer]} {
      utl::error FLW 81 "unparsed marker in $report: [string range $block_text 0 120]"
    }
    set nets {}
    foreach {-> net} [regexp -all -inline {net:(\S+)} $sources] { lappend nets $net }
    lappend markers [list [string match "*obstruction:*" $sources] $nets $x0 $y0 $x1 $y1 $layer]
  }
  return $markers
}

set markers [read_markers $build/reports/5_3_eco_drc.rpt]
set boxes {}
set targets [dict create]
set ring_markers 0
foreach marker $markers {
  lassign $marker obstruction nets x0 y0 x1 y1 layer
  if {$obstruction} { incr ring_markers; continue }
  lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
    [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 82 "marker net $name is not in the database" }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set targets $name $net
  }
}
set named [dict size $targets]

# Nets with a wire or via inside a grown marker box
set layers {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5}
if {[llength $boxes]} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $targets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    foreach shape [eco_wire_boxes $wire $layers] {
      lassign $shape sx0 sy0 sx1 sy1
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$sx0 < $bx1 && $bx0 < $sx1 && $sy0 < $by1 && $by0 < $sy1} { set hit 1; break }
      }
      if {$hit} break
    }
    if {$hit} { dict set targets [$net getName] $net }
  }
}
utl::info FLW 83 "[llength $markers] markers of the ECO route, $ring_markers against the edge ring alone; $named nets named in the others and [expr {[dict size $targets] - $named}] more within 1 um of them to route again"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
if {[dict size $targets]} {
  # The edge ring's obstructions of the route stage keep this route out of
  # the top's part of the ring, as in the ECO route.
  set route_db [odb::dbDatabase_create]
  odb::read_db $route_db $build/5_2_route.odb
  set tech [ord::get_db_tech]
  set ring 0
  foreach obstruction [[[$route_db getChip] getBlock] getObstructions] {
    set box [$obstruction getBBox]
    odb::dbObstruction_create $block [$tech findLayer [[$box getTechLayer] getName]] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr ring
  }
  odb::dbDatabase_destroy $route_db
  utl::info FLW 84 "$ring edge ring obstructions of the route stage put back for this route"

  # The layers and reserves of the global route stage
  set_routing_layers -signal M2-M6 -clock M4-M6
  foreach {layer adjustment} {M2 0.5 M3 0.35 M4 0.25 M5 0.15 M6 0.25} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # The targets lose their wires, and a global route of the whole tile
  # gives them guides: an incremental one gave none to the targets whose
  # pins had not changed.
  dict for {name net} $targets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -congestion_report_file $build/reports/5_4_reroute_congestion.rpt

  # Only the targets keep guides, so that the router leaves every other
  # net's wires as they are.
  set kept 0
  set unguided {}
  foreach net [$block getNets] {
    if {[dict exists $targets [$net getName]]} {
      if {![llength [$net getGuides]]} { lappend unguided "[$net getName] ([llength [$net getITerms]] pins)" }
      continue
    }
    if {[$net getWire] eq "NULL"} continue
    $net clearGuides
    incr kept
  }
  if {[llength $unguided]} {
    utl::error FLW 86 "[llength $unguided] of [dict size $targets] nets got no guides: [join [lrange $unguided 0 9] {, }]"
  }
  utl::info FLW 87 "$kept routed nets keep their wires"

  # The tree's root nets that keep their wires lose their double-spacing
  # rule for the route, as in the ECO route, and get it back after it.
  set rules [dict create]
  foreach net [$block getNets] {
    if {[dict exists $targets [$net getName]] || [$net getNonDefaultRule] eq "NULL"} continue
    dict set rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }

  set drc_report $build/reports/5_4_reroute_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 16
  dict for {name rule} $rules { [$block findNet $name] setNonDefaultRule $rule }

  set left 0
  set left_ring 0
  foreach marker [read_markers $drc_report] {
    if {[lindex $marker 0]} { incr left_ring } else { incr left }
  }
  foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
} else {
  set left 0
  set left_ring $ring_markers
}
utl::info FLW 88 "after this route: $left markers inside the layout, $left_ring against the edge ring alone; $ring_markers of the ECO route stood against the ring alone"
set antennas [check_antennas -report_file $build/reports/5_4_reroute_antennas.txt]
utl::info FLW 89 "$antennas nets break antenna rules after this route"
if {![design_is_routed -verbose]} { utl::error FLW 90 "the tile has unrouted nets after this route" }

write_db $build/5_4_reroute.odb
