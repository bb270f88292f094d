# ============================================================================
# eco_place.tcl : crookston_iq ECO changes and their placement
# ============================================================================

# Sourced by both ECO route scripts after setup.tcl. It opens the stage's
# report with note, reads the repair sessions' change lists into
# changed_cells (instances) and changed_nets (name to net), and legalises
# the changed cells with every other cell locked.

set block [ord::get_db_block]
set report build/crookston_iq/reports/eco_route.txt
set stream [open $report w]
close $stream
proc note {line} {
  set stream [open $::report a]
  puts $stream $line
  close $stream
  utl::info FLW 130 $line
}

# ----------------------------------------------------------------------------
# Changes of the repair sessions
# ----------------------------------------------------------------------------
# A cell or net that the later session removed again is skipped.
set changed_cells {}
set changed_nets [dict create]
foreach file {5_3_eco_setup.changes 5_4_eco_hold.changes 5_4_eco_hold_shift.changes} {
  set stream [open build/crookston_iq/$file]
  foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    lassign $line kind name
    if {$kind eq "cell"} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && $inst ni $changed_cells} { lappend changed_cells $inst }
    } elseif {$kind eq "net"} {
      set net [$block findNet $name]
      if {$net ne "NULL"} { dict set changed_nets $name $net }
    } else {
      utl::error FLW 131 "unread line in $file: $line"
    }
  }
  close $stream
}
note "[llength $changed_cells] cells new or resized, [dict size $changed_nets] nets new or changed"

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------
# Every other cell is locked for the legaliser and set back to PLACED
# after it. New and resized cells keep a free site on both sides, as the
# tile's own ECO does.
set changed_names [dict create]
foreach inst $changed_cells { dict set changed_names [$inst getName] 1 }
set places_before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
  if {[dict exists $changed_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -right 1
if {[llength $changed_cells]} {
  set_placement_padding -instances [get_cells [lmap inst $changed_cells {$inst getName}]] -left 1 -right 1
}
detailed_placement -max_displacement $repair_displacement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

set moved 0
set moved_unchanged 0
foreach inst [$block getInsts] {
  if {[dict get $places_before [$inst getName]] eq [$inst getLocation]} continue
  if {[dict exists $changed_names [$inst getName]]} { incr moved } else { incr moved_unchanged }
}
note "$moved new or resized cells and $moved_unchanged others moved by the legaliser"
if {$moved_unchanged} { utl::error FLW 132 "the legaliser moved $moved_unchanged locked cells" }
