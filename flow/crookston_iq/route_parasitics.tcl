# ============================================================================
# route_parasitics.tcl : crookston_iq parasitics of the routed database
# ============================================================================

# Extraction rewrites the wires of every net in the database, and the
# router then reads the kept wires of an ECO as broken. The ECO sessions
# read their parasitics from this session, which writes no database.
set top_input build/crookston_iq/5_2_route.odb
set ::clock_tree_built 1
source flow/crookston_iq/setup.tcl

# ASAP7 has one set of extraction rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/crookston_iq/5_2_route.spef
