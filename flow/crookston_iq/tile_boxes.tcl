# ============================================================================
# tile_boxes.tcl : a tile's shapes on one layer, in the top's coordinates
# ============================================================================

# tile_boxes BLOCK LAYER MARGIN: the boxes of every placed tile's
# obstructions on LAYER (a dbTechLayer) and, with PINS set to 1, of its
# pins' shapes on that layer, each grown by MARGIN database units, in the
# top's coordinates. The tiles stand in R0, MY, MX or R180; any other
# orientation stops the stage.
proc tile_boxes {block layer margin {pins 0}} {
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "iq_tile"} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} { utl::error FLW 144 "[$inst getName] stands in $orient, which tile_boxes does not transform" }
    set box [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set shapes [$master getObstructions]
    if {$pins} {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
      }
    }
    foreach shape $shapes {
      if {[$shape getTechLayer] ne $layer} continue
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
      if {$orient in {MY R180}} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
      if {$orient in {MX R180}} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
      lappend boxes [list [expr {[$box xMin] + $x1 - $margin}] [expr {[$box yMin] + $y1 - $margin}] \
                          [expr {[$box xMin] + $x2 + $margin}] [expr {[$box yMin] + $y2 + $margin}]]
    }
  }
  return $boxes
}
