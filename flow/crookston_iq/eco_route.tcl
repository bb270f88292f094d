# ============================================================================
# eco_route.tcl : crookston_iq placement and global route after the ECO
# ============================================================================

set top_input build/crookston_iq/5_4_eco_hold.odb
set ::clock_tree_built 1
source flow/crookston_iq/setup.tcl

set block [ord::get_db_block]
set report build/crookston_iq/reports/eco_route.txt
set stream [open $report w]
close $stream
proc note {line} {
  set stream [open $::report a]
  puts $stream $line
  close $stream
  utl::info FLW 130 $line
}

# ----------------------------------------------------------------------------
# Changes of the repair sessions
# ----------------------------------------------------------------------------
# A cell that the later session removed again is skipped.
set changed_cells {}
set changed_nets 0
foreach file {5_3_eco_setup.changes 5_4_eco_hold.changes} {
  set stream [open build/crookston_iq/$file]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    lassign $line kind name
    if {$kind eq "cell"} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && $inst ni $changed_cells} { lappend changed_cells $inst }
    } elseif {$kind eq "net"} {
      incr changed_nets
    } else {
      utl::error FLW 131 "unread line in $file: $line"
    }
  }
  close $stream
}
note "[llength $changed_cells] cells new or resized, $changed_nets nets new or changed"

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------
# Every other cell is locked for the legaliser and set back to PLACED
# after it. New and resized cells keep a free site on both sides, as the
# tile's own ECO does.
set changed_names [dict create]
foreach inst $changed_cells { dict set changed_names [$inst getName] 1 }
set places_before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
  if {[dict exists $changed_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -right 1
if {[llength $changed_cells]} {
  set_placement_padding -instances [get_cells [lmap inst $changed_cells {$inst getName}]] -left 1 -right 1
}
detailed_placement -max_displacement $repair_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

set moved 0
foreach inst $changed_cells {
  if {[dict get $places_before [$inst getName]] ne [$inst getLocation]} { incr moved }
}
note "$moved new or resized cells moved by the legaliser"

# ----------------------------------------------------------------------------
# Global route of the whole netlist
# ----------------------------------------------------------------------------
# Every signal wire goes, and the netlist is routed again from the global
# route, with the layers, reserves and rounds of the global route stage.
# Keeping the wires of the unchanged nets failed on the ninth top: with an
# incremental route, the repair sessions' new nets got no guides (the
# router only routes what changes while it watches); with a full global
# route and the kept nets' guides cleared, the detailed router found 5,236
# pins outside their nets' guides and broke kept nets in its first pass.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  $net clearGuides
}
note "$destroyed nets lose their wires"

set_routing_layers -signal M2-M8 -clock M4-M8
source flow/crookston_iq/route_layers.tcl
set_global_routing_layer_adjustment M8 1.0
tee -variable route_log {
  global_route -congestion_report_file build/crookston_iq/reports/eco_congestion.rpt \
    -congestion_iterations 30 -allow_congestion -verbose
}
set overflow ""
foreach line [split $route_log \n] {
  regexp {^\s*Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
if {$overflow eq ""} { utl::error FLW 135 "no congestion table in the ECO's global route log" }
note "overflow $overflow"

write_db build/crookston_iq/5_5_eco_grt.odb
