# ============================================================================
# eco_crossing.tcl : nets whose wires cross the pins of an ECO's cells
# ============================================================================

# The boxes of a wire's shapes on the named layers, vias named V1, V2 and
# so on by their bottom layer
proc eco_wire_boxes {wire layers} {
  set boxes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set name V[string range [[$via getBottomLayer] getName] 1 end]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      if {$name in $layers} { lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
    }
  }
  return $boxes
}

# The routed nets, outside the dict skip, whose M2 wires or V1 and V2 vias
# cross a pin of one of the cells. The kit's pins are upright M1 strips
# over most of the row, so a pin's box is its access point's x, widened by
# one M2 pitch, over the cell's height. Returns the nets and the count of
# clock nets among them.
proc eco_crossing_nets {block cells skip} {
  set pin_boxes [dict create]
  set pitch [[[ord::get_db_tech] findLayer M2] getPitch]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst $cells {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      dict lappend pin_boxes $row [list [expr {$x - $pitch}] [$box yMin] [expr {$x + $pitch}] [$box yMax]]
    }
  }
  set crossing {}
  set clocks 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    foreach box [eco_wire_boxes $wire {M2 V1 V2}] {
      lassign $box x0 y0 x1 y1
      for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height && !$hit} {incr row} {
        if {![dict exists $pin_boxes $row]} continue
        foreach pin [dict get $pin_boxes $row] {
          lassign $pin px0 py0 px1 py1
          if {$px0 < $x1 && $x0 < $px1 && $py0 < $y1 && $y0 < $py1} { set hit 1; break }
        }
      }
      if {$hit} break
    }
    if {$hit} {
      lappend crossing $net
      if {[$net getSigType] eq "CLOCK"} { incr clocks }
    }
  }
  return [list $crossing $clocks]
}
