# ============================================================================
# views.tcl : iq_tile abstract and timing model for one corner
# ============================================================================

# Run with TILE_CORNER set to SS, TT or FF, TILE_VIEWS_FROM to the database
# and TILE_VIEWS_DIR to the folder for the views. The timing model is written
# without driving cells, which would count into every arc, and without the
# scan_en case, so that the top sees the scan arcs too.
set build $::env(TILE_BUILD)
set tile_corner $::env(TILE_CORNER)
set tile_timing_model 1
set tile_input $::env(TILE_VIEWS_FROM)
set stage [file rootname [file tail $tile_input]]
if {$stage ni {2_floorplan 3_place_global 3_place}} { set ::clock_tree_built 1 }
source flow/iq_tile/setup.tcl
unset_case_analysis [get_ports scan_en]

set views $::env(TILE_VIEWS_DIR)
file mkdir $views

# Parasitics: extracted for the final database, estimated for a placed one.
# The floorplan's cells are not placed yet, so its views carry no wires.
if {$stage eq "6_final"} {
  read_spef $build/6_final.spef
} elseif {$stage ne "2_floorplan"} {
  estimate_parasitics -placement
}
set corner [string tolower $tile_corner]
write_timing_model -library_name iq_tile_$corner -cell_name iq_tile $views/iq_tile_$corner.lib

# The abstract obstructs the core and, in the edge ring, only the tile's own
# wires where the router was let in (scripts/tile_abstract.py). The ring's
# obstructions, which kept the router out, are left out of it (the final
# database has none). A database from before global route has no wires in
# the ring: its abstract obstructs what the routed tile may use there
# (--projected).
if {$tile_corner eq "SS"} {
  set block [ord::get_db_block]
  set lanes [expr {$stage in {2_floorplan 3_place_global 3_place 4_cts} ? "--projected" : ""}]
  foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
  write_abstract_lef -bloat_factor 0 $views/iq_tile_exact.lef
  exec python3 scripts/tile_abstract.py --lef $views/iq_tile_exact.lef --out $views/iq_tile.lef {*}$lanes >@ stdout 2>@ stderr
  file delete $views/iq_tile_exact.lef
}
