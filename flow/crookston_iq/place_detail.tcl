# ============================================================================
# place_detail.tcl : crookston_iq repair and detailed placement
# ============================================================================

set top_input build/crookston_iq/3_1_place_global.odb
source flow/crookston_iq/setup.tcl

# Fences
# The fences have set the grant merge, the hub and the kill decode in their
# places. They are lifted before repair, because repair buffers join no
# group and the legaliser keeps every other cell out of the fences, which
# fill the spine beside the middle rows. Legalisation then moves the fenced
# cells only to their nearest free sites.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Buffers outside their pins' box
# The timing-driven placer's buffers join no fence, so it pushed those of
# the write bus out of the fenced north strip and its row-free crossing
# into the west and east strips and the spine beside row 0, and the route
# ran each bit there and back (runs/top_band.rst). A buffer that stands
# more than a micron outside the box of its driver and loads is set at the
# nearest point of that box, and legalisation takes it from there. Chains
# of such buffers settle in a few rounds.
proc joined_box {inst} {
  set xs {}
  set ys {}
  foreach {pin wanted} {A output Y input} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      if {$wanted eq "output" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {![llength $xs]} { return {} }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc clamp {value low high} { return [expr {min(max($value, $low), $high)}] }

set slack_distance $dbu
for {set round 1} {$round <= 4} {incr round} {
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [joined_box $inst]
    if {![llength $box]} continue
    lassign $box x_low y_low x_high y_high
    lassign [$inst getLocation] x y
    set x_centre [expr {$x + [$master getWidth] / 2}]
    set y_centre [expr {$y + [$master getHeight] / 2}]
    set x_new [clamp $x_centre $x_low $x_high]
    set y_new [clamp $y_centre $y_low $y_high]
    if {abs($x_new - $x_centre) + abs($y_new - $y_centre) <= $slack_distance} continue
    $inst setLocation [expr {$x_new - [$master getWidth] / 2}] [expr {$y_new - [$master getHeight] / 2}]
    incr moved
  }
  utl::info FLW 64 "round $round: $moved buffers set back into their pins' box"
  if {!$moved} break
}

# Tiles' kill and clear pins
# Each kill and clear bit drives the top's own registers in all three strips
# and the eight tiles' pins. The timing-driven placement has buffered each
# bit as one tree, which is taken out here. A buffer beside the decode then
# gives the tiles a net of their own, which repair lays as one trunk along
# the spine.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc tree_buffers {net} {
  set buffers {}
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      lappend buffers [$inst getName]
      lappend front [[$inst findITerm Y] getNet]
    }
  }
  return $buffers
}

set split 0
foreach iterm [[$block findInst u_tile_0] getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {![regexp {^(kill|clear)_vec\[([0-9]+)\]$} $pin -> kind bit]} continue
  set root [$iterm getNet]
  while {[string match BUF* [[[driver_of $root] getMaster] getName]]} {
    set root [[[driver_of $root] findITerm A] getNet]
  }
  set buffers [tree_buffers $root]
  if {[llength $buffers]} { remove_buffers {*}$buffers }
  set root [$iterm getNet]
  lassign [[driver_of $root] getLocation] x y
  # The buffer and its net take different names: insert_buffer gives both the
  # same numeric suffix, and a netlist cannot hold a wire and an instance of
  # one name.
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$root getName] -load_pins [get_pins u_tile_*/$pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${kind}_${bit}_split -net_name ${kind}_${bit}_tiles
  incr split
}
utl::info FLW 57 "$split kill and clear bits split off for the tiles"

# Tie cells
# Synthesis leaves one tie cell for every constant, and the zero payload
# into row 0 alone hangs almost 900 tile pins on one TIELO. Each load gets
# a tie cell of its own beside it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 $tie
}
estimate_parasitics -placement

# Slew, capacitance, fanout and long wires
# The scan enable and test mode are constants under the SDC's case
# analysis, and repair leaves constant nets alone. Their buffer trees are
# built with the case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup repair by sizing, Vt swap and buffering on the worst path only.
# Most endpoints miss inside the tiles' own models, which the top cannot
# repair, and a pass over even 5% of them ran past ten minutes.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -repair_tns 0 -max_passes 20 \
  -skip_last_gasp -skip_crit_vt_swap
global_connect

# Legal placement
detailed_placement -max_displacement $repair_displacement
optimize_mirroring
check_placement -verbose

# Netlist and estimated parasitics for the flat timing over both levels
estimate_parasitics -placement -spef_file build/crookston_iq/3_place.spef
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} build/crookston_iq/3_place.v
write_db build/crookston_iq/3_place.odb
