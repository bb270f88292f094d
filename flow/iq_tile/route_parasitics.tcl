# ============================================================================
# route_parasitics.tcl : iq_tile parasitics of the routed database
# ============================================================================

# Extraction rewrites the wires of every net in the database, and the
# router then reads them back wrongly: an ECO that extracted and routed in
# one session counted a million markers in its first pass. The ECO stage
# reads its parasitics from this session, which writes no database.
set build $::env(TILE_BUILD)
read_db $build/5_2_route.odb

# ASAP7 has one set of extraction rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_2_route.spef
