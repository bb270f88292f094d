# ============================================================================
# eco_reroute.tcl : route a few nets again on a routed database
# ============================================================================

# Procedures for a repair route that takes the wires of some nets away and
# routes those nets again, from a new incremental global route, while every
# other net keeps its wires. Sourced after eco_crossing.tcl, whose
# eco_wire_boxes they use.

# The router's markers in REPORT (detailed_route -output_drc): a list of
# {type layer x1 y1 x2 y2 nets}, in database units, nets being the signal
# and clock nets that the marker names. A marker without a box or layer, or
# a net that the database does not hold, stops the stage.
proc reroute_markers {block report} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers {}
  foreach part [lrange [regexp -all -inline -indices {violation type:} $text] 0 end] {
    lassign $part start
    set rest [string range $text $start end]
    set next [string first "violation type:" $rest 1]
    set body [expr {$next < 0 ? $rest : [string range $rest 0 [expr {$next - 1}]]}]
    if {![regexp {violation type:\s*(\S[^\n]*)} $body -> type]} { utl::error FLW 150 "unread marker in $report: $body" }
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $body \
          -> x1 y1 x2 y2 layer]} {
      utl::error FLW 151 "marker without a box or layer in $report: $body"
    }
    set nets {}
    if {[regexp {srcs:([^\n]*)} $body -> sources]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { utl::error FLW 152 "marker net $name is not in the database" }
        if {[$net getSigType] in {POWER GROUND}} continue
        lappend nets [$net getName]
      }
    }
    lappend markers [list [string trim $type] $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] $nets]
  }
  return $markers
}

# The signal and clock nets whose wires on LAYERS (M2, V2, ...) overlap
# one of BOXES ({x1 y1 x2 y2} in database units): a dict of name to net.
proc reroute_nets_over {block boxes layers} {
  set found [dict create]
  if {![llength $boxes]} { return $found }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [eco_wire_boxes $wire $layers] {
      lassign $shape sx1 sy1 sx2 sy2
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$sx1 < $bx2 && $bx1 < $sx2 && $sy1 < $by2 && $by1 < $sy2} {
          dict set found [$net getName] $net
          break
        }
      }
      if {[dict exists $found [$net getName]]} break
    }
  }
  return $found
}

# Takes the wires and guides of the nets in NAMES away and makes each net
# anew under its name, with its pins, type and rule, so that an
# incremental global route that has started watching routes it. Touching
# a pin of an existing net does not mark it for that router. Returns the
# count of nets that had wires.
proc reroute_renew {block names} {
  set wired 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 153 "net $name to route again is not in the database" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wired
    }
    $net clearGuides
    set fresh [odb::dbNet_create $block eco_reroute_net]
    $fresh setSigType [$net getSigType]
    $fresh setNonDefaultRule [$net getNonDefaultRule]
    $fresh setDoNotTouch [$net isDoNotTouch]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
  }
  return $wired
}

# Guides stay only on the nets without wires, which the detailed router
# then routes; it keeps every wire that exists. A net with neither wires
# nor guides stops the stage. Returns {kept guided}.
proc reroute_guides {block} {
  set kept 0
  set guided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
      incr kept
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      if {![llength [$net getGuides]]} { utl::error FLW 154 "[$net getName] has neither wires nor guides" }
      incr guided
    }
  }
  return [list $kept $guided]
}
