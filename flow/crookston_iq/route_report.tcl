# ============================================================================
# route_report.tcl : crookston_iq report of a detailed route
# ============================================================================

# route_report LOG REPORT WHAT: the router's last count of violations in
# LOG (its output, caught by tee), written with the wire length to REPORT.
# A log without a count fails the stage. Returns the count.
proc route_report {log report what} {
  set violations ""
  foreach line [split $log \n] {
    regexp {Number of violations = (\d+)} $line -> violations
  }
  if {$violations eq ""} { utl::error FLW 137 "no violation count in the log of the $what" }
  set stream [open $report w]
  puts $stream "violations $violations"
  close $stream
  report_wire_length -summary -detailed_route >> $report
  utl::info FLW 138 "$what: $violations violations"
  return $violations
}
