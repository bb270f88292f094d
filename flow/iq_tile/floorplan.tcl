# ============================================================================
# floorplan.tcl : iq_tile scan flops, die, taps, power grid and pins
# ============================================================================

set build $::env(TILE_BUILD)
set tile_input $build/1_synth.odb
source flow/iq_tile/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Every flop is replaced by the scan flop of its drive and Vt, with SE on
# scan_en. SI is left open until the chains are stitched by location after
# global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master ${inst_name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $inst_name
  incr swapped
}

# A register that is not a DFFHQN would stay out of the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    utl::error FLW 1 "[$inst getName] ([$master getName]) has no scan twin"
  }
}
utl::info FLW 2 "$swapped flops replaced by scan flops"

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# The core is square, 352 rows (95.04 um) on a side, and a ring of two rows
# between core and die keeps the pins clear of the rows. The side was sized
# at 52% utilisation, counted as cells and taps over the core, and is frozen
# with the block's outline, so the utilisation now follows the cells.
set core 95.04
set ring 0.54

proc instance_area {block dbu {pattern *}} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $pattern [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Taps stand 50 um apart in a row and are staggered by 25 um between rows,
# so no cell is more than 25 um from a tap in its own row (the kit allows 30).
proc insert_taps {} {
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
}

set cell_area [instance_area $block $dbu]
set die [expr {$core + 2 * $ring}]
initialize_floorplan -die_area [list 0 0 $die $die] \
  -core_area [list $ring $ring [expr {$ring + $core}] [expr {$ring + $core}]] \
  -site asap7sc7p5t
insert_taps
set tap_area [instance_area $block $dbu TAPCELL*]
set core_utilisation [expr {($cell_area + $tap_area) / ($core * $core)}]
utl::info FLW 3 [format "cells %.1f um2, taps %.1f um2, core %.2f um, die %.2f um, utilisation %.1f%%" \
  $cell_area $tap_area $core $die [expr {100 * $core_utilisation}]]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The platform's tracks, except that the M5 columns start at 0.009 um, as M3
# does, instead of 0.012. The north and south pins sit on these tracks, and
# the top must find one tile origin for each column that puts both layers'
# pins on its own tracks, the west copy placed R0 and the east copy MY. A pin
# at x in the tile lies at X + x in an R0 copy at X, and at X + w - x in an MY
# copy of width w. With all M3 pins at x = 0.009 (mod 0.036) and all M5 pins
# at x = 0.009 (mod 0.048), the pins of either copy share one residue modulo
# gcd(0.036, 0.048) = 0.012 um, so an origin exists modulo lcm = 0.144 um for
# R0 (X = 0, with tracks at 0.009 on both layers) and for MY
# (X = 0.018 - w). With M5 at 0.012 the two layers' residues differ by 0.003
# um in R0 and by -0.003 um in MY, so no M5 grid of the top suits both.
source $platform/openRoad/make_tracks.tcl
odb::dbTrackGrid_destroy [$block findTrackGrid [[$db getTech] findLayer M5]]
make_tracks M5 -x_offset 0.009 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M1 and M2 follow the rails, M5 and M6 straps on a 5.4 um pitch. The M6
# straps are the tile's supply pins, which the top reaches from M7.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The write bus and the payload chain cross the tile north to south, bit by
# bit: each bit's four write slots and four payload ports sit together, and
# every south pin lies straight below its north twin, so the row channels
# are crossed without a jog. The fields that the wakeup, grant and select
# logic read lie toward the east (spine) end. Loop and control pins are
# centred on the east (spine) edge on M4, so every row has the same distance
# to the hub. A mirrored copy (MY) puts that edge on the west.
set uop_width 110
set slots 4
set ports 4
set chains 4

proc bits {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}\\\[(\[0-9\]+)\\\]$" $name -> index]} {
      lappend found [list $index $name]
    } elseif {$name eq $pattern} {
      lappend found [list 0 $name]
    }
  }
  if {![llength $found]} { utl::error FLW 4 "no port matches $pattern" }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

proc bus_edge {block direction} {
  upvar uop_width uop_width slots slots ports ports
  set wr_uop [bits $block wr_uop_$direction]
  set pay [bits $block pay_$direction]

  # Bits of the micro-op from west to east: the unread fields and the ready
  # field (taken from wr_ready instead), source tags, then destination and ROB
  # index, which the grant reads, and port and latency, which the select reads.
  set order {}
  for {set bit [expr {$uop_width - 1}]} {$bit >= 53} {incr bit -1} { lappend order $bit }
  lappend order 29 28 27 ready
  for {set bit 26} {$bit >= 0} {incr bit -1} { lappend order $bit }
  for {set bit 39} {$bit >= 30} {incr bit -1} { lappend order $bit }
  for {set bit 48} {$bit >= 40} {incr bit -1} { lappend order $bit }
  lappend order 52 51 50 49 decode

  set names {}
  foreach bit $order {
    if {$bit eq "ready"} {
      # Ready bits and load vectors after the dispatch snoop, beside the tags
      lappend names {*}[bits $block wr_ready_$direction] {*}[bits $block wr_vec_$direction]
    } elseif {$bit eq "decode"} {
      # Entry decode, at the spine end
      lappend names {*}[bits $block wr_valid_$direction] {*}[bits $block wr_entry_$direction]
    } else {
      for {set slot 0} {$slot < $slots} {incr slot} { lappend names [lindex $wr_uop [expr {$slot * $uop_width + $bit}]] }
      for {set port 0} {$port < $ports} {incr port} { lappend names [lindex $pay [expr {$port * $uop_width + $bit}]] }
    }
  }
  return $names
}

set north [bus_edge $block in]
set south [bus_edge $block out]

# Each chain takes a quarter of the flops from west to east, so its ports
# sit at the middle of its quarter.
set scan_in [bits $block scan_in]
set scan_out [bits $block scan_out]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set at [expr {round(($chain + 0.5) * [llength $north] / $chains)}]
  set north [linsert $north $at [lindex $scan_in $chain]]
  set south [linsert $south $at [lindex $scan_out $chain]]
}

# Spine edge, north to south
set spine [concat \
  [bits $block free_out] [bits $block flush_valid] [bits $block flush_rob] \
  [bits $block req_out] [bits $block req_all] \
  [bits $block grant_valid] [bits $block grant_info] \
  [bits $block slot_free] [bits $block load_phase] \
  [bits $block clk] [bits $block rst] [bits $block scan_en] [bits $block tile_id] \
  [bits $block bcast_valid] [bits $block bcast_tag] [bits $block bcast_vec] \
  [bits $block kill_vec] [bits $block clear_vec]]

set placed [concat $north $south $spine]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { utl::error FLW 5 "port [$bterm getName] has no edge" }
}

# Track grids (offset, pitch in um) as made above, and the columns of the
# M5 straps, which vertical pins must not share.
set track(M3) {0.009 0.036}
set track(M4) {0.012 0.048}
set track(M5) {0.009 0.048}
set strap_columns {}
foreach swire [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    lappend strap_columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set strap_columns [lsort -unique $strap_columns]

proc on_track {layer position} {
  upvar track track
  lassign $track($layer) offset pitch
  return [format %.3f [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]]
}

# Centre x (um, on the track grid) of a placed pin
proc pin_x {block name} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set dbu [$block getDefUnits]
  return [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
}

proc under_strap {x} {
  upvar strap_columns strap_columns
  foreach column $strap_columns {
    lassign $column low high
    if {$x > $low - 0.1 && $x < $high + 0.1} { return 1 }
  }
  return 0
}

# North and south pins alternate between M3 and M5 on evenly spread slots.
# No pin of either layer stands in an M5 strap column: an M5 pin there would
# share the strap's tracks, and an M3 pin's wire into the core would cross
# the M3 pads of the grid's via stacks from the edge rows' M2 rails to the
# strap (a slot there took M3 in the ring-kept tile, whose route ended with
# 52 M3 markers and one LVS short at those pads). A pin that falls in a
# column, or on a track already taken, moves east by one track at a time.
# The pin placer may snap a pin one track west of the location it is given
# (PPL-0070), so the test is made on where it put the pin.
set pin_length 0.2
set corner 1.0
set count [llength $north]
set step [expr {($die - 2 * $corner) / $count}]
array set taken {}
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$corner + ($index + 0.5) * $step}]
  set layer [expr {$index % 2 ? "M5" : "M3"}]
  set x [on_track $layer $x]
  lassign $track($layer) offset pitch
  set width [expr {[[[$db getTech] findLayer $layer] getWidth] / double($dbu)}]
  while 1 {
    while {[info exists taken($layer,$x)] || [under_strap $x]} {
      set x [format %.3f [expr {$x + $pitch}]]
    }
    place_pin -pin_name [lindex $north $index] -layer $layer -location [list $x $die] \
      -pin_size [list $width $pin_length] -force_to_die_boundary
    set placed_x [pin_x $block [lindex $north $index]]
    if {![info exists taken($layer,$placed_x)] && ![under_strap $placed_x]} break
    set x [format %.3f [expr {$x + $pitch}]]
  }
  set taken($layer,$x) 1
  set taken($layer,$placed_x) 1
  place_pin -pin_name [lindex $south $index] -layer $layer -location [list $x 0] \
    -pin_size [list $width $pin_length] -force_to_die_boundary
  if {[pin_x $block [lindex $south $index]] != $placed_x} {
    utl::error FLW 7 "[lindex $south $index] not below [lindex $north $index]"
  }
}

# Spine pins on every second M4 track, centred on the east edge
set pitch [expr {2 * [lindex $track(M4) 1]}]
set top [expr {$die / 2 + ([llength $spine] - 1) * $pitch / 2}]
set width [expr {[[[$db getTech] findLayer M4] getWidth] / double($dbu)}]
set index 0
foreach name $spine {
  set y [on_track M4 [expr {$top - $index * $pitch}]]
  place_pin -pin_name $name -layer M4 -location [list $die $y] -pin_size [list $pin_length $width] -force_to_die_boundary
  incr index
}
utl::info FLW 6 [format "%d pins on north and south, %d on the spine edge over %.1f um" \
  $count [llength $spine] [expr {[llength $spine] * $pitch}]]

write_db $build/2_floorplan.odb
