# ============================================================================
# eco_repair.tcl : crookston_iq repair route of the ECO route's last faults
# ============================================================================

# The ECO's detailed route ends with markers that its passes no longer
# clear, among them signal wires that come down from M7 inside a tile's M6
# obstruction onto the tile's supply straps. In the GDS such a wire joins
# the strap into one shape: a short, and a bend of M6 that the kit's rules
# forbid (M6.AUX.3). This stage takes away the wires of the nets at those
# faults and of the nets near them, routes them again from a new
# incremental global route while every other wire stays, and repeats on
# what is left, with a wider window each round.
#
# Faults of a round:
#   - the router's markers (the ECO route's for the first round, the
#     previous round's after it) and the signal nets that they name;
#   - landings: signal wires on M6, or V5 and V6 vias, over a tile's M6
#     obstruction or M6 pin, read from the wires themselves.
# Nets routed again: the nets of the faults and every signal net with a
# wire or via on M2 to M7 within the round's window around a fault.
# The ECO route's V6 obstructions are still in the database and hold here
# too. The final stage still reads the ECO route's database, not this
# stage's (runs/top_repair_route.rst).

set top_input build/crookston_iq/5_5_eco.odb
set ::clock_tree_built 1
source flow/crookston_iq/setup.tcl
source flow/eco_crossing.tcl
source flow/eco_reroute.tcl
source flow/crookston_iq/tile_boxes.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set report build/crookston_iq/reports/eco_repair.txt
set stream [open $report w]
close $stream
proc note {line} {
  set stream [open $::report a]
  puts $stream $line
  close $stream
  utl::info FLW 155 $line
}

# TOP_REPAIR_ROUNDS bounds the rounds, TOP_REPAIR_PASSES each round's
# detailed route; TOP_REPAIR_WINDOW is the first round's window in um
# around a fault, doubled in each later round.
set rounds $::env(TOP_REPAIR_ROUNDS)
set passes $::env(TOP_REPAIR_PASSES)
set window $::env(TOP_REPAIR_WINDOW)
set wired_layers {M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}

# The tiles' M6 obstructions and pins, where no wire of the top may land
set m6 [$tech findLayer M6]
set landing_boxes [tile_boxes $block $m6 0 1]
if {![llength $landing_boxes]} { utl::error FLW 156 "no tile's abstract holds M6 shapes" }

# Landings: the signal wires on M6, and the V5 and V6 vias, whose M6 pads
# lie over the tiles' M6 shapes, as {Landing M6 x1 y1 x2 y2 {net}}.
proc landings {block boxes} {
  set found {}
  dict for {name net} [reroute_nets_over $block $boxes {M6 V5 V6}] {
    foreach shape [eco_wire_boxes [$net getWire] {M6 V5 V6}] {
      lassign $shape sx1 sy1 sx2 sy2
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$sx1 < $bx2 && $bx1 < $sx2 && $sy1 < $by2 && $by1 < $sy2} {
          lappend found [list Landing M6 $sx1 $sy1 $sx2 $sy2 [list $name]]
          break
        }
      }
    }
  }
  return $found
}

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc describe {faults} {
  set lines {}
  foreach fault $faults {
    lassign $fault type layer x1 y1 x2 y2 nets
    lappend lines "  $type on $layer at ([um $x1], [um $y1]) - ([um $x2], [um $y2]) um: [join $nets {, }]"
  }
  return [join $lines \n]
}

# The root nets of the tree keep a double-spacing rule in the database,
# which the router would also hold against their kept wires; it is lifted
# for each route and put back after it, as in eco_detail.tcl.
# The router can stop with DRT-1231, a pin without an access point, on a
# net that keeps its wires; routing that net again in the same session
# left another net with neither wires nor guides (runs/top_repair_route.rst),
# so the stage stops and names the pin's net. Returns {violations pin}: the
# count and an empty pin, or no count and the pin that stopped it.
proc route_round {block passes drc} {
  set rules [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
    dict set rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
  set route_log ""
  set failed [catch {tee -variable route_log [list detailed_route -output_drc $drc -droute_end_iter $passes -verbose 1]} message]
  dict for {name rule} $rules { [$block findNet $name] setNonDefaultRule $rule }
  if {$failed} {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} { return [list "" $pin] }
    error $message
  }
  set violations ""
  foreach line [split $route_log \n] {
    regexp {Number of violations = (\d+)} $line -> violations
  }
  if {$violations eq ""} {
    # A route that finds nothing to do prints no count; its report is empty.
    set stream [open $drc]
    set text [read $stream]
    close $stream
    if {[string first "violation type:" $text] >= 0} { utl::error FLW 157 "no violation count in the repair route's log" }
    set violations 0
  }
  return [list $violations ""]
}

# The net on a pin that the router named as having no access point
proc pin_net {block pin} {
  set at [string last / $pin]
  set name [string range $pin 0 [expr {$at - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  if {$inst eq "NULL"} { utl::error FLW 160 "the router's pin $pin is on no instance of the database" }
  set iterm [$inst findITerm [string range $pin [expr {$at + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 161 "the router's pin $pin is on no net" }
  return [[$iterm getNet] getName]
}

# An incremental global route of the nets NAMES, after taking their wires
proc route_globally {block names round} {
  global_route -start_incremental -congestion_iterations 3 -allow_congestion
  set wired [reroute_renew $block $names]
  tee -variable grt_log {
    global_route -end_incremental -congestion_iterations 3 -allow_congestion -verbose
  }
  if {![regexp {rerouting (\d+) nets} $grt_log -> routed]} { utl::error FLW 158 "no count of rerouted nets in the incremental route's log" }
  lassign [reroute_guides $block] kept guided
  note "round $round: $wired nets lost their wires, $routed routed globally, $guided guided, $kept keep their wires"
}

set markers [reroute_markers $block build/crookston_iq/reports/eco_drc.rpt]
set landed [landings $block $landing_boxes]
note "before: [llength $markers] router markers of the ECO route, [llength $landed] landings on a tile's M6 shapes"
if {[llength $landed]} { note [describe $landed] }

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.0
set round 0
while {([llength $markers] || [llength $landed]) && $round < $rounds} {
  incr round
  set faults [concat $markers $landed]
  set names [dict create]
  set boxes {}
  set reach [expr {round($window * $dbu * (1 << ($round - 1)))}]
  foreach fault $faults {
    lassign $fault type layer x1 y1 x2 y2 nets
    foreach name $nets { dict set names $name 1 }
    lappend boxes [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
  }
  set named [dict size $names]
  dict for {name net} [reroute_nets_over $block $boxes $wired_layers] { dict set names $name 1 }
  note "round $round: [llength $faults] faults, [dict size $names] nets to route again ($named named by a fault, the rest within [um $reach] um)"

  route_globally $block [dict keys $names] $round

  set drc build/crookston_iq/reports/eco_repair_drc_$round.rpt
  lassign [route_round $block $passes $drc] violations pin
  if {$pin ne ""} {
    utl::error FLW 162 "round $round: the router found no access point at $pin, on net [pin_net $block $pin]"
  }
  set markers [reroute_markers $block $drc]
  if {[llength $markers] != $violations} { utl::error FLW 159 "the repair route counted $violations markers and reported [llength $markers]" }
  set landed [landings $block $landing_boxes]
  note "round $round: $violations router markers, [llength $landed] landings left"
}

note "after $round rounds: [llength $markers] router markers, [llength $landed] landings on a tile's M6 shapes"
if {[llength $markers] || [llength $landed]} { note [describe [concat $markers $landed]] }
file copy -force [expr {$round ? "build/crookston_iq/reports/eco_repair_drc_$round.rpt" : "build/crookston_iq/reports/eco_drc.rpt"}] \
  build/crookston_iq/reports/eco_repair_drc.rpt
report_wire_length -summary -detailed_route >> $report

write_db build/crookston_iq/5_6_eco_repair.odb
