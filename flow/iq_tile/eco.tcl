# ============================================================================
# eco.tcl : iq_tile hold, slew and clock-slew repair after routing
# ============================================================================

set build $::env(TILE_BUILD)
set tile_input $build/5_2_route.odb
set tile_corners {SS TT FF}
set ::clock_tree_built 1
source flow/iq_tile/setup.tcl
source flow/iq_tile/common.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Register clock pins over a slew limit at TT, worst first
proc clock_pins_over {limit} {
  set scene [sta::find_scene tt]
  set over {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach transition {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $transition $scene max 0 2])}]
    }
    if {$slew > $limit} { lappend over [list $slew $pin] }
  }
  return [lsort -real -decreasing -index 0 $over]
}

# The stage summary, with slew over the cells' limits at each corner and
# clock-pin slew over the clock limit at TT
proc report_eco {stage} {
  report_stage $stage
  set report $::build/reports/${stage}_slew.txt
  set lines {}
  foreach scene {ss tt ff} {
    report_check_types -max_slew -scenes $scene -violators > $report.$scene
    set file [open $report.$scene]
    set count [regexp -all {\(VIOLATED\)} [read $file]]
    close $file
    lappend lines [format "%-28s %d" "pins over slew limit ($scene)" $count]
  }
  set clock_pins [clock_pins_over $::clock_slew_limit]
  set worst [expr {[llength $clock_pins] ? [lindex $clock_pins 0 0] : 0.0}]
  lappend lines [format "%-28s %d, worst %.1f ps" "clock pins over $::clock_slew_limit ps (tt)" [llength $clock_pins] $worst]

  set file [open $::build/reports/${stage}_summary.txt a]
  foreach line $lines {
    puts $file $line
    puts $line
  }
  close $file
}

# Parasitics of the route, extracted in a session of their own
# (route_parasitics.tcl). A net that the edits below change loses them and
# is timed without wire until the stage's own extraction.
set clock_slew_limit 60
foreach corner {ss tt ff} { read_spef -corner $corner $build/5_2_route.spef }
# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again on the route's wires, as the tree stage does
# after the tree. Read before them, the input paths' hold was timed at
# +9.6 ps where sign-off read -1.9 ps at FF (runs/tile_eco.rst).
read_sdc $tile_sdc
report_eco 5_3_eco_before

# ----------------------------------------------------------------------------
# Database before the edits
# ----------------------------------------------------------------------------
# Each cell's master and place, and each net's pins, so that the cells to
# legalise and the nets to route again can be found after the edits.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getId] }
  foreach bterm [$net getBTerms] { lappend pins b[$bterm getId] }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# The layers and reserves of the global route stage
set_routing_layers -signal M2-M6 -clock M4-M6
foreach {layer adjustment} {M2 0.5 M3 0.35 M4 0.25 M5 0.15 M6 0.25} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock leaf split
# ----------------------------------------------------------------------------
# A leaf of the tree whose sinks pass the clock-slew limit at TT is shared
# with a second buffer of the same master on the same input net, so that
# both halves keep one buffer level. The sinks go to the nearer of the two
# buffers. The old buffer stays in place and the new one goes to the mean
# of its own sinks, found in a few rounds from the sink farthest from the
# old buffer.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves {}
foreach entry [clock_pins_over $clock_slew_limit] {
  set net [[sta::sta_to_db_pin [lindex $entry 1]] getNet]
  if {$net ni $leaves} { lappend leaves $net }
}

set split 0
foreach net $leaves {
  set driver [[$net getFirstOutput] getInst]
  set home [centre $driver]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [list $x $y]]
  }

  set target [lindex [lsort -integer -decreasing -index 0 [lmap sink $sinks {
    list [distance $home [lindex $sink 1]] [lindex $sink 1]
  }]] 0 1]
  for {set round 0} {$round < 10} {incr round} {
    set moved {}
    foreach sink $sinks {
      if {[distance $target [lindex $sink 1]] < [distance $home [lindex $sink 1]]} { lappend moved $sink }
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 1 0}]] / double([llength $moved]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 1 1}]] / double([llength $moved]))}]
    set target [list $x $y]
  }

  set master [$driver getMaster]
  set buffer [odb::dbInst_create $block $master clock_leaf_split_$split]
  set leaf [odb::dbNet_create $block clock_leaf_split_net_$split]
  $leaf setSigType [$net getSigType]
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf
  foreach sink $moved {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 60 "[$net getName]: [llength $moved] of [llength $sinks] sinks moved to [$buffer getName]"
  incr split
}

# ----------------------------------------------------------------------------
# Slew repair
# ----------------------------------------------------------------------------
# The misses are long nets of the write bus, most of them running from
# north pins to south pins. The margin of 10% covers the difference between
# the repair's own wire estimate and the extracted wires of the new route.
repair_design -slew_margin 10

# Repair leaves the nets whose wires it cannot weigh: an input pin's net
# and the write bus's nets through the tile (up to 94 um), whose drivers it
# judged strong enough, kept 12 pins over the limit in a first run. Each
# net with a load still over the cells' limit of 320 ps gets one repeater
# halfway between its driver and the middle of its loads.
set slew_limit 320
set long_nets {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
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
  set x1 [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [$iterm getAvgXY] 1}]] / double([llength $loads])}]
  set y1 [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [$iterm getAvgXY] 2}]] / double([llength $loads])}]

  set repeater [odb::dbInst_create $block $repeater_master slew_repeater_$repeaters]
  set output [odb::dbNet_create $block slew_repeater_net_$repeaters]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $repeater setLocation [expr {round(($x0 + $x1) / 2 - [$repeater_master getWidth] / 2)}] \
    [expr {round(($y0 + $y1) / 2 - [$repeater_master getHeight] / 2)}]
  $repeater setPlacementStatus PLACED
  utl::info FLW 69 "[$net getName]: repeater [$repeater getName] for [llength $loads] loads"
  incr repeaters
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Hold is repaired last, so that its buffers see the other edits. The scan
# enable is lifted as in the earlier stages, so that the shift paths into
# SI are repaired too. Timing over both levels reads hold inside a tile 4
# to 6 ps worse than the tile alone, which the 10 ps margin covers; the
# split leaf's sinks are timed without their new wires here, which cost
# 2.4 ps of it in the first run.
unset_case_analysis [get_ports scan_en]
repair_hold 10
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Placement of new and changed cells
# ----------------------------------------------------------------------------
# Every other cell is locked for the legaliser and set back to PLACED
# after it. The free site right of each cell is kept, as at global route,
# and the new and resized cells get one on the left too: the route's
# markers that outlasted all its passes stood beside new cells that
# abutted a neighbour on the left.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -right 1
set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
utl::info FLW 61 "[llength $changed] cells new or resized"

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# A net is routed again when its pins changed or one of its cells moved or
# changed master. The routed database holds the global route's guides of
# every net, and the router assigns tracks to every net that has guides,
# over the wires it already has, so guides are kept only on the nets
# routed again.
set rerouted [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set rerouted $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}

# A new or resized cell legalised under an existing wire cannot reach its
# pins through it: run 4 of the stage ended with 8 M2 shorts, each at a new
# cell's output pin under an existing M2 wire, and the router's first
# passes leave a kept wire where it is. Every net whose M2 wire or V1 or
# V2 via crosses a pin of a changed cell is therefore routed again too,
# from the guides that it keeps.
source flow/eco_crossing.tcl
lassign [eco_crossing_nets $block $changed $rerouted] crossing_nets clock_crossing
foreach net $crossing_nets { dict set rerouted [$net getName] $net }
set crossing [llength $crossing_nets]
utl::info FLW 70 "$crossing nets whose wires cross a changed cell's pins are routed again too, $clock_crossing of them clock nets"

dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 62 "[dict size $rerouted] nets to route again"

global_route -end_incremental -congestion_report_file $build/reports/5_3_eco_congestion.rpt

set kept 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      utl::error FLW 63 "[$net getName] has neither wires nor guides"
    }
    continue
  }
  $net clearGuides
  incr kept
}
utl::info FLW 64 "$kept routed nets keep their wires"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router's first three passes leave every net that keeps its wires
# alone, so a marker on such a net stands to the end. Two kinds show on
# this database. The route stage ended with three markers between wires
# and the edge ring's obstructions, the router's keep-out for the top and
# no layout. The obstructions stay for this route, since without them run
# 5 laid a new M2 wire in the ring outside every pin's lane, which the
# abstract's script refused; markers between a kept net and an
# obstruction are counted apart below, and the obstructions go after the
# route, as the final stage drops them anyway. The tree's root nets carry a double-spacing rule, and read
# back from the database their pin vias beside the rails show 76 markers
# under it that the route stage did not report. The rule is taken off the
# root nets that keep their wires for this route and put back after it.
set rules [dict create]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
  dict set rules [$net getName] [$net getNonDefaultRule]
  $net setNonDefaultRule NULL
}
utl::info FLW 68 "spacing rule lifted from [dict size $rules] root nets for the route"

# The passes after the first that works on the stubborn tiles cleared no
# further marker in two runs (4 left after 64 passes, 8 after 16), and
# those tiles took the router from 20 to 37 GB, so the route stops after
# pass 6.
set drc_report $build/reports/5_3_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 6

dict for {name rule} $rules { [$block findNet $name] setNonDefaultRule $rule }

# A marker counts apart only where its sources are obstructions and one
# net that kept its wires. The router writes the report, empty or not.
set violations 0
set ring_markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set text [read $file]
  close $file
  set violations [regexp -all {violation type:} $text]
  foreach {-> sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    set nets [regexp -all -inline {net:(\S+)} $sources]
    if {[string match "*obstruction:*" $sources] && [llength $nets] == 2 && ![dict exists $rerouted [lindex $nets 1]]} {
      incr ring_markers
    }
  }
} else {
  utl::error FLW 71 "the ECO route wrote no marker report $drc_report"
}
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
utl::info FLW 65 "$violations routing violations after the ECO route, $ring_markers of them between a kept net and the edge ring's obstructions"
set antennas [check_antennas -report_file $build/reports/5_3_eco_antennas.txt]
utl::info FLW 66 "$antennas nets break antenna rules after the ECO route"
if {![design_is_routed -verbose]} { utl::error FLW 67 "the tile has unrouted nets after the ECO route" }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The database is written before extraction, which rewrites the wires.
write_db $build/5_3_eco.odb

# ASAP7 has one set of extraction rules, read for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner {ss tt ff} { read_spef -corner $corner $build/5_3_eco.spef }
read_sdc $tile_sdc
report_eco 5_3_eco
report_clock_tree 5_3_eco
set report $build/reports/5_3_eco_timing.txt
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -group_path_count 20 -format end >> $report
set_case_analysis 0 [get_ports scan_en]
