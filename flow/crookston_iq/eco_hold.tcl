# ============================================================================
# eco_hold.tcl : crookston_iq hold repair on the routed top at FF, one mode
# ============================================================================

# Run once for func and once for shift, in that order, with TOP_ECO_MODE
# naming the mode, since a session holds one mode's constraints. FF alone,
# with the tile's FF view (make passes it as TILE_LIB), on the route's
# extracted wires; cells that the sessions before added have estimated
# wires.
#
# The tree stage repairs shift on the placement's wires only, so shift is
# repaired here too, with func's margin and buffer bound. Capture is not:
# a capture session at this margin stops at the bound of 2% of the cells
# with misses left, and the top's hold buffers take 6.3% of its cell area
# against the statement of work's 8% (runs/rtl_repair.rst).
set mode $::env(TOP_ECO_MODE)
set stages {func {5_3_eco_setup 5_4_eco_hold} shift {5_4_eco_hold 5_4_eco_hold_shift}}
if {![dict exists $stages $mode]} { utl::error FLW 143 "TOP_ECO_MODE is '$mode', not func or shift" }
lassign [dict get $stages $mode] from to
set top_input build/crookston_iq/$from.odb
set top_corner FF
set top_sdc constraints/crookston_iq_$mode.sdc
set ::clock_tree_built 1
source flow/crookston_iq/setup.tcl
source flow/crookston_iq/clocks_report.tcl
source flow/crookston_iq/eco_changes.tcl

read_spef build/crookston_iq/5_2_route.spef
read_sdc $top_sdc

set report build/crookston_iq/reports/eco_hold_$mode.txt
file delete $report
summary $report "$mode at FF, before hold repair"
hold_table $report "Hold misses before repair, $mode at FF"
set snapshot [eco_snapshot]

repair_timing -hold -hold_margin 10 -max_buffer_percent 2
summary $report "$mode at FF, after hold repair"
hold_table $report "Hold misses after repair, $mode at FF"

eco_write_changes build/crookston_iq/$to.changes $snapshot
write_db build/crookston_iq/$to.odb
