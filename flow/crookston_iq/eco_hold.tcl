# ============================================================================
# eco_hold.tcl : crookston_iq hold repair on the routed top at FF
# ============================================================================

# FF alone, with the tile's FF view (make passes it as TILE_LIB), on the
# route's extracted wires. The scan inputs of issue_out missed hold by up to
# 25.3 ps at FF in every mode on the ninth top, where the stages before the
# route had repaired them on the placement's estimate (runs/top_strip.rst).
# Their checks are timed in func too, so the func constraints serve.
set top_input build/crookston_iq/5_3_eco_setup.odb
set top_corner FF
set ::clock_tree_built 1
source flow/crookston_iq/setup.tcl
source flow/crookston_iq/clocks_report.tcl
source flow/crookston_iq/eco_changes.tcl

read_spef build/crookston_iq/5_2_route.spef
read_sdc $top_sdc

set report build/crookston_iq/reports/eco_hold.txt
file delete $report
summary $report "func at FF, before hold repair"
hold_table $report "Hold misses before repair, func at FF"
set snapshot [eco_snapshot]

repair_timing -hold -hold_margin 10 -max_buffer_percent 2
summary $report "func at FF, after hold repair"
hold_table $report "Hold misses after repair, func at FF"

eco_write_changes build/crookston_iq/5_4_eco_hold.changes $snapshot
write_db build/crookston_iq/5_4_eco_hold.odb
