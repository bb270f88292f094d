# ============================================================================
# grt.tcl : iq_tile global route, antennas, repair where needed
# ============================================================================

set build $::env(TILE_BUILD)
set tile_input $build/4_cts.odb
set tile_corners {SS FF}
set ::clock_tree_built 1
source flow/iq_tile/setup.tcl
source flow/iq_tile/common.tcl

# ----------------------------------------------------------------------------
# Cell swap for pin access
# ----------------------------------------------------------------------------
# AO221x1 becomes AO222x2 (flow/pin_access.tcl), before the first
# parasitics estimate.
source flow/pin_access.tcl
set block [ord::get_db_block]
set swapped [swap_ao221 $block]
global_connect
utl::info FLW 43 "$swapped AO221x1 cells replaced by AO222x2"

# ----------------------------------------------------------------------------
# Edge ring kept for the top
# ----------------------------------------------------------------------------
# The ring between core and die (0.54 um) belongs to the top, apart from a
# lane along each pin's own track. With the tile's wires in it, the final
# abstract obstructed the tile up to its pins, and the top's global route
# overflowed by 2,722 at the spine; with the ring free, by 253 on the same
# placement (runs/top_ring.rst). The east and west sides are kept on every
# layer, for the top's vertical wires in the spine and the strips. The
# north and south sides are kept on M1, M2, M4 and M6, for the row
# channels, and leave M3 and M5, the layers of their pins, to the tile:
# with lanes there the global router's reserve on M3 and M5 left fewer
# tracks than pins where the ring fills the first row of gcells, and it
# overflowed by 675 along the south edge. Each lane runs from the die edge
# to the core and ends on the neighbouring tracks' centres, so that it
# holds the pin's own track only.
set core [$block getCoreArea]
set die  [$block getDieArea]
set sides [dict create \
  west  [list [$die xMin] [$die yMin] [$core xMin] [$die yMax]] \
  east  [list [$core xMax] [$die yMin] [$die xMax] [$die yMax]] \
  south [list [$core xMin] [$die yMin] [$core xMax] [$core yMin]] \
  north [list [$core xMin] [$core yMax] [$core xMax] [$die yMax]]]
set kept_layers [dict create west {M1 M2 M3 M4 M5 M6} east {M1 M2 M3 M4 M5 M6} \
  south {M1 M2 M4 M6} north {M1 M2 M4 M6}]
set ring_obstructions 0
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set margin [expr {[$layer getPitch] - [$layer getWidth] / 2}]
  dict for {side box} $sides {
    if {$layer_name ni [dict get $kept_layers $side]} continue
    lassign $box x1 y1 x2 y2
    # Lanes cross east and west sides in y, north and south sides in x
    set across [expr {$side in {east west} ? "y" : "x"}]
    set lanes {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          if {[[$pin_box getTechLayer] getName] ne $layer_name} continue
          if {[$pin_box xMax] <= $x1 || [$pin_box xMin] >= $x2 || [$pin_box yMax] <= $y1 || [$pin_box yMin] >= $y2} continue
          if {$across eq "y"} {
            lappend lanes [list [expr {[$pin_box yMin] - $margin}] [expr {[$pin_box yMax] + $margin}]]
          } else {
            lappend lanes [list [expr {[$pin_box xMin] - $margin}] [expr {[$pin_box xMax] + $margin}]]
          }
        }
      }
    }
    set start [expr {$across eq "y" ? $y1 : $x1}]
    set end   [expr {$across eq "y" ? $y2 : $x2}]
    foreach lane [concat [lsort -integer -index 0 $lanes] [list [list $end $end]]] {
      lassign $lane low high
      if {$low > $start} {
        if {$across eq "y"} {
          odb::dbObstruction_create $block $layer $x1 $start $x2 $low
        } else {
          odb::dbObstruction_create $block $layer $start $y1 $low $y2
        }
        incr ring_obstructions
      }
      set start [expr {max($start, $high)}]
    }
  }
}
utl::info FLW 44 "$ring_obstructions obstructions keep the edge ring for the top"

# Setup after the tree and the swap, with placement parasitics, for comparison below
estimate_parasitics -placement
set placed_slack [worst_slack max ss]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M1 carries the cell pins and rails only. The clock stays on M4 to M6, as
# the tree was timed on M5. Each layer keeps back the share of its tracks
# given here for pin access and vias; placement judged congestion at 0.25
# on every layer. M2 and M3 keep back more, because detailed routing left
# most of its markers there with 0.25: M2 carries the pin access and M3
# the vias up from it. M5 keeps back less, to take the vertical demand
# that M3 gives up.
set_routing_layers -signal M2-M6 -clock M4-M6
foreach {layer adjustment} {M2 0.5 M3 0.35 M4 0.25 M5 0.15 M6 0.25} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Every cell keeps one free site on its right. With abutting cells the
# router chose access points for each cell together with its neighbours,
# which took 19 to 30 minutes of CPU time against 2.
set_placement_padding -global -right 1
detailed_placement
check_placement -verbose

pin_access
if {[catch {global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose} message]} {
  write_db $build/5_1_grt_failed.odb
  utl::error FLW 40 "global route failed: $message"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules, so check_antennas finds
# nothing; repair runs if it ever does.
set antennas [check_antennas -report_file $build/reports/5_1_antennas.txt]
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  set antennas [check_antennas -report_file $build/reports/5_1_antennas.txt]
}
utl::info FLW 41 "$antennas nets break antenna rules after global route"

# ----------------------------------------------------------------------------
# Hold repair where needed
# ----------------------------------------------------------------------------
# Hold is repaired where either corner has less than the 10 ps margin that
# the tree stage left, with the scan enable lifted as there. Setup is not
# repaired here: after the tree, repair took 35 minutes to gain 34 ps on
# this tile, and detailed routing gives back 20 to 45 ps of what global
# routing estimates.
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
utl::info FLW 42 [format "setup %.1f ps worse than at placement" [expr {$placed_slack - [worst_slack max ss]}]]

set hold_margin 10
unset_case_analysis [get_ports scan_en]
if {[worst_slack min ss] < $hold_margin || [worst_slack min ff] < $hold_margin} {
  global_route -start_incremental
  repair_hold $hold_margin
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
}
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage 5_1_grt
report_clock_tree 5_1_grt
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/5_1_grt_timing.txt
report_checks -path_delay max -format full -fields {fanout cap slew} -digits 1 >> $build/reports/5_1_grt_timing.txt
report_checks -path_delay min -group_path_count 10 -format end >> $build/reports/5_1_grt_timing.txt

write_db $build/5_1_grt.odb
