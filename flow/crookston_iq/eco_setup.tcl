# ============================================================================
# eco_setup.tcl : crookston_iq slew and setup repair on the routed top
# ============================================================================

set top_input build/crookston_iq/5_2_route.odb
set ::clock_tree_built 1
source flow/crookston_iq/setup.tcl
source flow/crookston_iq/clocks_report.tcl
source flow/crookston_iq/eco_changes.tcl

set block [ord::get_db_block]
set report build/crookston_iq/reports/eco_setup.txt
file delete $report

# Parasitics of the route, extracted in a session of their own
# (route_parasitics.tcl). A net that the repairs below change loses them
# and is timed without wire until the route's own extraction.
read_spef build/crookston_iq/5_2_route.spef

# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again on the route's wires.
read_sdc $top_sdc

summary $report "route"
set stream [open $report a]
puts $stream "pins over the slew limit        [slew_violations build/crookston_iq/reports/eco_slew_route.txt]"
close $stream
set snapshot [eco_snapshot]

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# The route detours some of the spine's nets to three times their half
# perimeter, mostly on M2 and M3, and such a net read 1,754 ps of slew and
# 582 ps of wire delay on the ninth top (runs/top_strip.rst). Repair finds
# the misses on the extracted wires but places its buffers on its own
# Steiner estimate, so the margin covers the new wires' detours in part.
repair_design -slew_margin 20 -cap_margin 10
summary $report "after repair_design"

# Repair leaves the nets whose extracted wires its estimate does not see,
# since their drivers look strong enough for the direct path. Each net
# with a load still over the cells' limit of 320 ps gets one repeater
# halfway between its driver and the middle of its loads, as in the
# tile's own ECO.
set slew_limit 320
set long_nets {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  if {$net ni $long_nets} { lappend long_nets $net }
}

set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set repeaters 0
foreach net $long_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x0 y0
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {![llength $loads]} continue
  set x1 [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [$iterm getAvgXY] 1}]] / double([llength $loads])}]
  set y1 [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [$iterm getAvgXY] 2}]] / double([llength $loads])}]

  set repeater [odb::dbInst_create $block $repeater_master eco_repeater_$repeaters]
  set output [odb::dbNet_create $block eco_repeater_net_$repeaters]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $repeater setLocation [expr {round(($x0 + $x1) / 2 - [$repeater_master getWidth] / 2)}] \
    [expr {round(($y0 + $y1) / 2 - [$repeater_master getHeight] / 2)}]
  $repeater setPlacementStatus PLACED
  incr repeaters
}
global_connect
utl::info FLW 121 "$repeaters repeaters on nets still over $slew_limit ps"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -repair_tns 0 -max_passes 20 \
  -skip_last_gasp -skip_crit_vt_swap
summary $report "after setup repair"
set stream [open $report a]
puts $stream "pins over the slew limit        [slew_violations build/crookston_iq/reports/eco_slew_repair.txt] (new nets without wire)"
puts $stream "repeaters                       $repeaters"
close $stream

eco_write_changes build/crookston_iq/5_3_eco_setup.changes $snapshot
write_db build/crookston_iq/5_3_eco_setup.odb
