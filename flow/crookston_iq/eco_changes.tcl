# ============================================================================
# eco_changes.tcl : crookston_iq cells and nets changed by an ECO session
# ============================================================================

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getId] }
  foreach bterm [$net getBTerms] { lappend pins b[$bterm getId] }
  return [lsort $pins]
}

# Each cell's master and each signal net's pins
proc eco_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [list $cells $nets]
}

# New and resized cells, and new nets and nets whose pins changed, since
# the snapshot, one per line ("cell NAME" or "net NAME")
proc eco_write_changes {file snapshot} {
  lassign $snapshot cells nets
  set stream [open $file w]
  set counts {cell 0 net 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [[$inst getMaster] getName]} {
      puts $stream [list cell $name]
      dict incr counts cell
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
      puts $stream [list net $name]
      dict incr counts net
    }
  }
  close $stream
  utl::info FLW 120 "[dict get $counts cell] cells and [dict get $counts net] nets changed, listed in [file tail $file]"
}

# Pins over their slew limit at the session's corner, from the report that
# is written to file
proc slew_violations {file} {
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set count [regexp -all {\(VIOLATED\)} [read $stream]]
  close $stream
  return $count
}
