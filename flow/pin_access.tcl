# ============================================================================
# pin_access.tcl : cell swap for pin access, shared by both levels
# ============================================================================
# AO221x1 becomes AO222x2 with C on both C1 and C2, the same function.
# AO221x1 has five inputs side by side at the 54 nm poly pitch, each
# crossed by three M2 tracks, and the detailed router put two neighbours on
# one track in a fifth of them: their V1 pads then stand 26 nm apart, under
# the M2 end-to-end spacing of 31 nm, and no later pass moved them. The
# inputs of AO222x2 stand in two groups, and C1 and C2 share a net
# (runs/tile_pin_access.rst). The swap must come before the first
# parasitics estimate: made after it, hold repair stopped with EST-0104
# (inconsistent parasitics state). Returns the number of cells swapped.
proc swap_ao221 {block} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^AO221x1_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} continue
    set name     [$inst getName]
    set module   [$inst getModule]
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    set nets [dict create]
    foreach pin {A1 A2 B1 B2 C Y} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster AO222x2_ASAP7_75t_$vt] $name 0 $module]
    foreach {pin new_pin} {A1 A1 A2 A2 B1 B1 B2 B2 C C1 C C2 Y Y} {
      set net [dict get $nets $pin]
      if {$net ne "NULL" && $net ne ""} { [$inst findITerm $new_pin] connect $net }
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    incr swapped
  }
  return $swapped
}
