# ============================================================================
# setup.tcl : crookston_iq session setup shared by the stages
# ============================================================================

# Each stage sets top_input (a database or a netlist) before sourcing this
# file, and may set top_corner (SS or FF) and top_sdc. The tile's views are
# passed in by make.
if {![info exists top_corner]} { set top_corner SS }
if {![info exists top_sdc]} { set top_sdc $::env(TOP_SDC) }
set tile_lef $::env(TILE_LEF)
set tile_lib $::env(TILE_LIB)

set_thread_count $::env(TOP_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
set top_build build/crookston_iq

# Libraries
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_${top_corner}_nldm_*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $tile_lib

if {[file extension $top_input] eq ".odb"} {
  read_db $top_input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  read_lef $tile_lef
  read_verilog $top_input
  link_design crookston_iq
}

# Constraints
# An SDC name that matches nothing stops the stage.
if {[info commands ::sta::sta_warn_plain] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id msg} {
    if {[string match "*not found*" $msg]} { utl::error STA $id $msg }
    ::sta::sta_warn_plain $id $msg
  }
}
read_sdc $top_sdc

# Slew limit on the tiles' pins
# The tiles' timing views carry no slew limit on their pins, so repair saw
# none of the slews on the write bus into row 0, whose nets the router had
# detoured to up to fifteen times their half perimeter: the third top's
# route read 9,066 ps at u_tile_0/wr_vec_in[129], 1,425 tile pins over
# 320 ps and -4,118.7 ps of setup after repair (runs/tile_pins.rst). The
# cells' library default (320 ps in the kit's Liberty) is set on the whole
# design, so that the tiles' pins are held to it as the cells' pins are.
# It was first set in the global route stage alone, whose repair on the
# placement's wire estimate then found 223 slew violations in the fifth
# top (runs/top_repair.rst) that the placement's own repair had not been
# asked to mend; it now holds from the placement on.
set_max_transition 320 [current_design]

# Parasitics
# The platform gives M8 and M9 no resistance, so the extraction rules'
# values are set. Clock wires are estimated on M5 rather than at the platform's
# 51 ohm/um. The top's long wires cross the spine, the strips and the
# channels on M4 to M7, and the global route puts the loop's on M5 to M7,
# so signal wires are estimated on M5 too. At the platform's 32 ohm/um,
# repair strung five to twelve buffers on each request crossing, which at
# the global route spent nearly all of the crossing in buffers.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M5

# Cell choice, as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Legalisation after repair
# Repair buffers a long net at points along its tree, some of them over a
# tile. The legaliser's default reach of 27 um left one such buffer
# unplaced (DPL-0036), so it may move a cell by up to 60 um after repair.
set repair_displacement {60 60}
