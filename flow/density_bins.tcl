# ============================================================================
# density_bins.tcl : cell density of a window of a database, in square bins
# ============================================================================
# A probe, not a check: it prints, for each bin of STEP um in the window
# X0..X1, Y0..Y1 (um), the percent of the bin's area that standard cells
# (taps included, blocks left out) cover, north row first. Used on the
# top's hub crossing (runs/top_clean.rst).
#   DB=build/crookston_iq/4_cts.odb X0=104 X1=128 Y0=196 Y1=250 STEP=2 \
#     openroad -no_init -exit flow/density_bins.tcl
foreach name {DB X0 X1 Y0 Y1 STEP} {
  if {![info exists ::env($name)]} { utl::error FLW 142 "density_bins.tcl needs $name" }
}
read_db $env(DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
# As reals, so that a window that is not a whole number of steps keeps its
# last bin
foreach {var name} {x0 X0 x1 X1 y0 Y0 y1 Y1 st STEP} { set $var [expr {double($::env($name))}] }
set nx [expr {int(ceil(($x1-$x0)/$st))}]; set ny [expr {int(ceil(($y1-$y0)/$st))}]
array set area {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  set b [$inst getBBox]
  set bx0 [expr {[$b xMin]/double($dbu)}]; set bx1 [expr {[$b xMax]/double($dbu)}]
  set by0 [expr {[$b yMin]/double($dbu)}]; set by1 [expr {[$b yMax]/double($dbu)}]
  if {$bx1 < $x0 || $bx0 > $x1 || $by1 < $y0 || $by0 > $y1} continue
  set ix0 [expr {max(0,int(floor(($bx0-$x0)/$st)))}]; set ix1 [expr {min($nx-1,int(floor(($bx1-$x0)/$st)))}]
  set iy0 [expr {max(0,int(floor(($by0-$y0)/$st)))}]; set iy1 [expr {min($ny-1,int(floor(($by1-$y0)/$st)))}]
  for {set i $ix0} {$i <= $ix1} {incr i} { for {set j $iy0} {$j <= $iy1} {incr j} {
    set cx0 [expr {$x0+$i*$st}]; set cy0 [expr {$y0+$j*$st}]
    set ox [expr {min($bx1,$cx0+$st)-max($bx0,$cx0)}]; set oy [expr {min($by1,$cy0+$st)-max($by0,$cy0)}]
    if {$ox>0 && $oy>0} { set k $i,$j; if {![info exists area($k)]} {set area($k) 0}; set area($k) [expr {$area($k)+$ox*$oy}] }
  }}
}
puts -nonewline [format "%7s" "y\\x"]
for {set i 0} {$i < $nx} {incr i} { puts -nonewline [format "%5.0f" [expr {$x0+$i*$st}]] }
puts ""
for {set j [expr {$ny-1}]} {$j >= 0} {incr j -1} {
  puts -nonewline [format "%7.1f" [expr {$y0+$j*$st}]]
  for {set i 0} {$i < $nx} {incr i} { set k $i,$j; set a [expr {[info exists area($k)]?$area($k):0}]; puts -nonewline [format "%5.0f" [expr {100.0*$a/($st*$st)}]] }
  puts ""
}
