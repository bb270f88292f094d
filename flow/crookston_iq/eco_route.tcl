# ============================================================================
# eco_route.tcl : crookston_iq placement and global route after the ECO
# ============================================================================

set top_input build/crookston_iq/5_4_eco_hold.odb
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
