# ============================================================================
# eco_route.tcl : crookston_iq placement and global route after the ECO
# ============================================================================

set top_input build/crookston_iq/5_4_eco_hold_shift.odb
set ::clock_tree_built 1
source flow/crookston_iq/setup.tcl

source flow/crookston_iq/eco_place.tcl

# ----------------------------------------------------------------------------
# Global route of the whole netlist
# ----------------------------------------------------------------------------
# Every signal wire goes, and the netlist is routed again from the global
# route, with the layers, reserves and rounds of the global route stage.
# Keeping the wires of the unchanged nets (eco_route_kept.tcl) routes
# 2,946 nets through the spine that the first route left full, and on the
# tenth top stood at 2,734 markers after 12 passes against this route's
# 117 after 24 (runs/top_eco_kept.rst).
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

# ----------------------------------------------------------------------------
# No M6 landing over a tile
# ----------------------------------------------------------------------------
# The top routes M7 over the tiles, whose abstract obstructs M6 over the
# core. A via from M7 down to M6 beside the core's edge lands its M6 pad
# inside that obstruction, on the ends of the tile's M6 supply straps. The
# cut layer V6 is therefore obstructed over each tile's M6 obstruction and
# 0.15 um beyond it. The detailed router treats the obstruction as a rule
# that it may still break: each via it leaves inside is one of its markers
# (runs/rtl_repair.rst). final.tcl removes the obstructions again.
set tech [[ord::get_db] getTech]
set v6 [$tech findLayer V6]
source flow/crookston_iq/tile_boxes.tcl
set margin [expr {int(round(0.15 * [$tech getDbUnitsPerMicron]))}]
set landings 0
foreach box [tile_boxes $block [$tech findLayer M6] $margin] {
  odb::dbObstruction_create $block $v6 {*}$box
  incr landings
}
if {!$landings} { utl::error FLW 145 "no tile's abstract obstructs M6; the V6 obstruction has nothing to follow" }
note "$landings V6 obstructions over the tiles' M6 obstruction"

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
