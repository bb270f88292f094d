# ============================================================================
# picture_route.tcl : crookston_iq shapes under the global route's overflow
# ============================================================================

# The same listing as the placement picture, from the routed database, with
# each congested gcell of the global route's report on top. picture.py
# renders it.
read_db build/crookston_iq/5_1_grt.odb
set block [ord::get_db_block]
set file [open build/crookston_iq/reports/crookston_iq_route_global.txt w]

source flow/picture_box.tcl

box $file die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind tile
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[regexp {^u_(dispatch|allocate|wake_bus|reserve|load_spec|issue_out|ring_node|event_counters|clock_ctrl)\.} $name -> unit]} {
    set kind cell_$unit
  } else {
    set kind cell_other
  }
  box $file $kind [$inst getBBox]
}

# The router writes no congestion report for a route without overflow, so
# a missing report passes only where the stage's summary reads overflow 0.
set congestion build/crookston_iq/reports/congestion_route.rpt
if {[file exists $congestion]} {
  set report [open $congestion]
  while {[gets $report line] >= 0} {
    if {[regexp {bbox\s*=\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      puts $file "overflow $x0 $y0 $x1 $y1"
    }
  }
  close $report
} else {
  set summary [open build/crookston_iq/reports/route_global.txt]
  set text [read $summary]
  close $summary
  if {![regexp -line {^overflow 0$} $text]} {
    error "picture_route: no congestion report, and the global route's summary does not read overflow 0"
  }
}
close $file
