# ============================================================================
# final.tcl : iq_tile fill, final database, netlist and parasitics
# ============================================================================

set build $::env(TILE_BUILD)
set tile_input $build/5_4_reroute.odb
set tile_corners {SS FF}
set ::clock_tree_built 1
source flow/iq_tile/setup.tcl
source flow/iq_tile/common.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every row is filled, with plain fill cells only: decap cells placed after
# routing can break spacing to the wires. Each Vt needs its own fill, since
# the placer fills a gap with the implant of its neighbours.
set fill_cells {}
foreach vt {L R SL} { lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Edge ring
# ----------------------------------------------------------------------------
# The ring's obstructions (grt.tcl) kept the tile's router out of the top's
# part of the edge ring; they are no layout. The abstract leaves them out
# and obstructs the tile's own shapes in the ring instead (views.tcl),
# from which the top's router keeps its spacing. The router's last markers
# stood between a wire and such an obstruction (M4 in two east pin lanes,
# M2 at the core's east edge), with no shape of the layout beside the
# wire. The final database holds the layout alone.
set ring 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr ring
}
utl::info FLW 53 "$ring edge ring obstructions removed from the final database"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/6_final.v

# ASAP7 has one set of extraction rules, read for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again on the extracted wires.
read_sdc $tile_sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage 6_final
report_clock_tree 6_final
set report $build/reports/6_final_timing.txt
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -format full -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final_electrical.txt
