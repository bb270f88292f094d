# ============================================================================
# scan_trace.tcl : scan chains, flop clocks and places from a database
# ============================================================================

# SCAN_DB names the database and SCAN_TRACE the trace for scan_map.py. A
# chain that cannot be followed, or a register without scan, is an error.
set db_path $::env(SCAN_DB)
set out_path $::env(SCAN_TRACE)
if {![file exists $db_path]} { utl::error FLW 81 "$db_path does not exist" }

read_db $db_path
set block [ord::get_db_block]

proc um {value} { return [format %.3f [expr {$value / double([[ord::get_db_block] getDefUnits])}]] }

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
proc is_scan_flop {master} { return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}] }
proc is_clock_gate {master} { return [string match ICG* [$master getName]] }

# Cells that pass the shifted bit unchanged or inverted
proc passes {master} { return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]] }
proc inverts {master} { return [regexp {^(INV|CKINV)} [$master getName]] }

# ----------------------------------------------------------------------------
# Clock ports of a clock pin
# ----------------------------------------------------------------------------
# Walks back from a net through buffers, muxes and clock gates (clock input
# only) to the ports that reach it. A register on the way ends the walk.
array set net_clocks {}
proc clock_ports {net} {
  global net_clocks
  if {$net eq "NULL"} { return {} }
  set key [$net getId]
  if {[info exists net_clocks($key)]} { return $net_clocks($key) }
  set net_clocks($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend ports [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      lappend ports {*}[clock_ports [[$inst findITerm CLK] getNet]]
    } elseif {![$master isSequential] && ![$master isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend ports {*}[clock_ports [$input getNet]] }
      }
    }
  }
  set net_clocks($key) [lsort -unique $ports]
  return $net_clocks($key)
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
set out [open $out_path w]
puts $out "LEVEL\t[$block getName]\t$db_path"

set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set clocks [clock_ports [[$inst findITerm clk] getNet]]
    puts $out "BLOCK\t[$inst getName]\t[$master getName]\t[join $clocks ,]"
    continue
  }
  if {![$master isSequential] || [is_clock_gate $master]} continue
  if {![is_scan_flop $master]} {
    utl::warn FLW 82 "[$inst getName] ([$master getName]) is a register without scan"
    incr unscanned
    continue
  }
  set box [$inst getBBox]
  set clocks [clock_ports [[$inst findITerm CLK] getNet]]
  puts $out [join [list FLOP [$inst getName] [$master getName] [join $clocks ,] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] "\t"]
}
if {$unscanned} { utl::error FLW 83 "$unscanned registers have no scan flop" }

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# From a net, the next scan elements with the inversions on the way: scan
# flop SI pins, scan_in pins of hardened blocks and scan_out ports. The walk
# goes 64 cells deep, because hold repair and repeaters can put 16 buffers
# and more on one shift path between distant flops.
proc next_stage {net} {
  set found {}
  set seen [dict create]
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set next {}
    foreach entry $front {
      lassign $entry net parity
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
          lappend found [list port [$bterm getName] $parity]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq "SI"} {
          lappend found [list flop $inst $parity]
        } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
          lappend found [list block [list $inst $chain] $parity]
        } elseif {[passes $master]} {
          set flip [expr {$parity ^ [inverts $master]}]
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend next [list [$other getNet] $flip] }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} { lappend inputs [list $index $bterm] }
}

set chains 0
foreach input [lsort -integer -index 0 $inputs] {
  lassign $input index bterm
  puts $out "CHAIN\t$index\t[$bterm getName]"
  set net [$bterm getNet]
  set position 0
  set ended 0
  while {!$ended} {
    if {$net eq "NULL"} { utl::error FLW 84 "[$bterm getName]: the chain breaks after $position stages" }
    set next [next_stage $net]
    if {[llength $next] != 1} {
      utl::error FLW 85 "[$bterm getName]: [llength $next] scan loads on net [$net getName] after $position stages"
    }
    lassign [lindex $next 0] kind item parity
    switch $kind {
      port {
        puts $out "END\t$index\t$item\t$parity"
        set ended 1
      }
      flop {
        puts $out "STAGE\t$index\t$position\tflop\t[$item getName]\t$parity"
        set net [[$item findITerm QN] getNet]
      }
      block {
        lassign $item inst chain
        puts $out "STAGE\t$index\t$position\tblock\t[$inst getName]:$chain\t$parity"
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      }
    }
    incr position
    if {$position > 100000} { utl::error FLW 86 "[$bterm getName]: the chain does not end" }
  }
  incr chains
}
if {!$chains} { utl::error FLW 87 "no scan_in port" }
close $out
utl::info FLW 88 "$chains chains written to $out_path"
