# ============================================================================
# check_floorplan.tcl : placed tile and top against floorplan and scan targets
# ============================================================================

# Run from the project root with openroad -no_init -exit. TOP_DB and TILE_DB
# name the placed databases. Every failed target prints a FAIL line, and
# the script exits 1 if any did. TILE_FLOORPLAN_DB is the tile's floorplan,
# where its utilisation is judged. Without TOP_DB, as in CI where only the
# tile is placed, the top is held to its flow's settings alone.
set top_path  [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : ""}]
set tile_path $::env(TILE_DB)

# Targets
set utilisation      0.52
set tolerance        0.02
set max_channel      12.0
set tile_top_layer   M6
set top_top_layer    M7
set max_group_share  0.30
set tile_chains      4
set groups           4

source flow/check_common.tcl

proc um {block value} { return [expr {$value / double([$block getDefUnits])}] }

proc layer_number {tech name} { return [[$tech findLayer $name] getRoutingLevel] }

# Highest routing layer that any signal pin of the block uses
proc top_pin_layer {block} {
  set highest 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $highest} { set highest $level }
      }
    }
  }
  return $highest
}

# Highest layer that a stage script of a flow hands to the router. A last
# layer that the same script derates by 1.0 has no capacity, and the layer
# below it counts instead.
proc flow_top_layer {tech scripts} {
  set highest 0
  foreach script $scripts {
    set file [open $script]
    set lines [split [read $file] "\n"]
    close $file
    set closed {}
    foreach line $lines {
      if {[regexp {^\s*set_global_routing_layer_adjustment\s+(M[0-9]+)\s+1(\.0*)?\s*$} $line -> layer]} {
        lappend closed [layer_number $tech $layer]
      }
    }
    foreach line $lines {
      if {[regexp {^\s*set_routing_layers\s.*-(?:signal|clock)\s+M[0-9]+-(M[0-9]+)} $line -> layer]} {
        set top [layer_number $tech $layer]
        while {$top in $closed} { incr top -1 }
        set highest [expr {max($highest, $top)}]
      }
    }
  }
  return $highest
}

# ----------------------------------------------------------------------------
# Scan tracing
# ----------------------------------------------------------------------------
# From a net, the next scan elements: scan flop SI pins, tile scan_in pins
# and scan_out ports, reached directly or through buffers and inverters
# that repair or the port buffering put in.
proc next_stage {net} {
  set found {}
  set seen [dict create]
  set front [list $net]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
          lappend found [list tile $inst $chain]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Follows one chain from a scan_in port. Returns {end flops tiles}, or an
# error text.
proc trace_chain {block port} {
  set net [[$block findBTerm $port] getNet]
  set flops {}
  set tiles {}
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} { return "$port: chain breaks after [llength $flops] flops" }
    set next [next_stage $net]
    if {[llength $next] != 1} { return "$port: [llength $next] scan loads on net [$net getName]" }
    lassign [lindex $next 0] kind item chain
    switch $kind {
      port { return [list $item $flops $tiles] }
      flop {
        lappend flops [$item getName]
        set net [[$item findITerm QN] getNet]
      }
      tile {
        lappend tiles [list [$item getName] $chain]
        set net [[$item findITerm "scan_out\[$chain\]"] getNet]
      }
    }
  }
  return "$port: chain does not end"
}

proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
  }
  return $flops
}

# ============================================================================
# Tile
# ============================================================================
set tile_db [load $tile_path]
set tile_block [[$tile_db getChip] getBlock]
set tile_tech [$tile_db getTech]
set die [$tile_block getDieArea]
set core [$tile_block getCoreArea]

verdict [expr {[$die dx] == [$die dy] && [$core dx] == [$core dy]}] \
  [format "tile square: die %.3f x %.3f um, core %.3f x %.3f um" \
    [um $tile_block [$die dx]] [um $tile_block [$die dy]] [um $tile_block [$core dx]] [um $tile_block [$core dy]]]

# Utilisation
# The 52% sizes the die at the floorplan, from the synthesised cells and the
# taps. Repair during placement adds buffers and upsizes cells, so the placed
# figure is printed beside it and judged by no target here.
proc utilisation {block} {
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / (double([$core dx]) * [$core dy])}]
}

set floorplan_db [load $::env(TILE_FLOORPLAN_DB)]
set used [utilisation [[$floorplan_db getChip] getBlock]]
set placed [utilisation $tile_block]
verdict [expr {abs($used - $utilisation) <= $tolerance}] \
  [format "tile utilisation at the floorplan %.1f%% (cells and taps over the core), target %.0f%% +- %.0f; %.1f%% as placed" \
    [expr {100 * $used}] [expr {100 * $utilisation}] [expr {100 * $tolerance}] [expr {100 * $placed}]]

set limit [layer_number $tile_tech $tile_top_layer]
set pins [top_pin_layer $tile_block]
set settings [flow_top_layer $tile_tech [glob flow/iq_tile/*.tcl]]
verdict [expr {$pins <= $limit && $settings > 0 && $settings <= $limit}] \
  "tile routing layers: pins up to M$pins, flow settings up to M$settings, limit $tile_top_layer"

# Tile chains, port to port, over every scan flop
set covered {}
set chains_ok 1
for {set chain 0} {$chain < $tile_chains} {incr chain} {
  set result [trace_chain $tile_block "scan_in\[$chain\]"]
  if {[llength $result] != 3} {
    puts "  $result"
    set chains_ok 0
    continue
  }
  lassign $result end flops
  if {$end ne "scan_out\[$chain\]"} { set chains_ok 0; puts "  scan_in\[$chain\] ends at $end" }
  lappend covered {*}$flops
  set tile_chain_flops($chain) [llength $flops]
}
set all [scan_flops $tile_block]
verdict [expr {$chains_ok && [llength [lsort -unique $covered]] == [llength $all] && [llength $covered] == [llength $all]}] \
  "tile scan: $tile_chains chains cover [llength $covered] of [llength $all] scan flops"
set tile_flops [llength $all]

# ============================================================================
# Top
# ============================================================================
if {$top_path eq ""} {
  set top_tech [$tile_db getTech]
  set settings [flow_top_layer $top_tech [glob flow/crookston_iq/*.tcl]]
  verdict [expr {$settings > 0 && $settings <= [layer_number $top_tech $top_top_layer]}] \
    "top flow routes signals at most on $top_top_layer (settings only, no placed top given)"
  finish check_floorplan "all targets met that the tile database and the top's settings show"
}
read_db $top_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

verdict [expr {[$die dy] == 2 * [$die dx]}] \
  [format "block 2:1: %.3f x %.3f um" [um $block [$die dx]] [um $block [$die dy]]]

# Tiles: row k/2 from the north, column k%2 from the west, R0 west, MY east
set tiles_ok 1
set tiles_found 1
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_tile_$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "iq_tile"} {
    set tiles_ok 0
    set tiles_found 0
    puts "  u_tile_$index missing"
    continue
  }
  set frame($index) [$inst getBBox]
  set orient [expr {$index % 2 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $orient} { set tiles_ok 0; puts "  u_tile_$index is [$inst getOrient], not $orient" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { set tiles_ok 0; puts "  u_tile_$index is not fixed" }
}
if {$tiles_found} {
  for {set index 0} {$index < 8} {incr index} {
    set row [expr {$index / 2}]
    set column [expr {$index % 2}]
    if {$column == 1 && [$frame($index) xMin] <= [$frame([expr {$index - 1}]) xMax]} { set tiles_ok 0; puts "  u_tile_$index not east of its row mate" }
    if {$row > 0 && [$frame($index) yMax] >= [$frame([expr {$index - 2}]) yMin]} { set tiles_ok 0; puts "  u_tile_$index not south of the row above" }
  }
}
verdict $tiles_ok "tiles: eight iq_tile, row k/2 north to south, column k%2, R0 west and MY east, fixed"

if {$tiles_found} {
  set spine 0
  for {set row 0} {$row < 4} {incr row} {
    set west $frame([expr {2 * $row}])
    set east $frame([expr {2 * $row + 1}])
    set spine [expr {max($spine, [$east xMin] - [$west xMax])}]
  }
  set widths [list spine [um $block $spine]]
  for {set row 1} {$row < 4} {incr row} {
    set channel 0
    foreach column {0 1} {
      set upper $frame([expr {2 * ($row - 1) + $column}])
      set lower $frame([expr {2 * $row + $column}])
      set channel [expr {max($channel, [$upper yMin] - [$lower yMax])}]
    }
    lappend widths "row channel $row" [um $block $channel]
  }
  set widest 0.0
  set text {}
  foreach {name width} $widths {
    set widest [expr {max($widest, $width)}]
    lappend text [format "%s %.3f" $name $width]
  }
  verdict [expr {$widest <= $max_channel}] "channels at most $max_channel um: [join $text {, }]"
  puts [format "  strips: west %.3f, east %.3f, north %.3f, south %.3f um" \
    [um $block [$frame(0) xMin]] [um $block [expr {[$die xMax] - [$frame(1) xMax]}]] \
    [um $block [expr {[$die yMax] - [$frame(0) yMax]}]] [um $block [$frame(6) yMin]]]

  # Each tile pin must cover its track's centre line.
  set off 0
  foreach index [array names frame] {
    set inst [$block findInst u_tile_$index]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set rect [$iterm getBBox]
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin - step
        set low [$rect xMin]
        set high [$rect xMax]
      } else {
        lassign [$grid getGridPatternY 0] origin - step
        set low [$rect yMin]
        set high [$rect yMax]
      }
      set track [expr {$origin + $step * int(ceil(($low - $origin) / double($step)))}]
      if {$track > $high} { incr off }
    }
  }
  verdict [expr {$off == 0}] "tile pins on the top's tracks: $off pins miss their track"
}

# Ports on their edges
set edges {
  top    {disp_* flush_*}
  bottom {issue_*}
  right  {load_*}
  left   {ring_* clk rst_n test_mode scan_*}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set base [regsub {\[[0-9]+\]$} $name ""]
  set wanted ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $base]} { set wanted $edge }
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set at ""
  if {[$box yMax] == [$die yMax]} { set at top }
  if {[$box yMin] == [$die yMin]} { set at bottom }
  if {[$box xMax] == [$die xMax]} { set at right }
  if {[$box xMin] == [$die xMin]} { set at left }
  if {$wanted eq "" || $at ne $wanted} { lappend misplaced "$name ($at, not $wanted)" }
}
verdict [expr {![llength $misplaced]}] "ports on their edges: [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Routing layers
set limit [layer_number $tech $top_top_layer]
set pins [top_pin_layer $block]
set settings [flow_top_layer $tech [glob flow/crookston_iq/*.tcl]]
verdict [expr {$pins <= $limit && $settings > 0 && $settings <= $limit}] \
  "top routing layers: pins up to M$pins, flow settings up to M$settings, limit $top_top_layer"

# One M7 track in three blocked over the whole die, the rest clear of supply
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
array set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  set track [expr {(([$box xMin] + [$box xMax]) / 2 - $origin) / double($step)}]
  if {$track == round($track)} { set blocked([expr {int(round($track))}]) 1 }
}
set wrong 0
for {set track 0} {$track < $count} {incr track} {
  if {($track % 3 == 0) != [info exists blocked($track)]} { incr wrong }
}
set crowded 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
      set track [expr {round((([$wire xMin] + [$wire xMax]) / 2.0 - $origin) / double($step))}]
      if {[info exists blocked($track)]} { incr crowded }
    }
  }
}
verdict [expr {$wrong == 0 && $crowded == 0}] \
  "M7 one track in three blocked: [array size blocked] of $count tracks, $wrong out of pattern, $crowded supply straps on them"

# Top chains: scan_in k runs through the top's flops of its group, tile k/4
# and tile 7-k/4 to scan_out k
set covered {}
set chains_ok 1
set group_flops [lrepeat $groups 0]
for {set port 0} {$port < $groups * $tile_chains} {incr port} {
  set group [expr {$port / $tile_chains}]
  set chain [expr {$port % $tile_chains}]
  set result [trace_chain $block "scan_in\[$port\]"]
  if {[llength $result] != 3} { puts "  $result"; set chains_ok 0; continue }
  lassign $result end flops tiles
  set expected [list [list u_tile_$group $chain] [list u_tile_[expr {7 - $group}] $chain]]
  if {$end ne "scan_out\[$port\]" || $tiles ne $expected} {
    set chains_ok 0
    puts "  scan_in\[$port\] runs through {$tiles} to $end"
  }
  lappend covered {*}$flops
  lset group_flops $group [expr {[lindex $group_flops $group] + [llength $flops] + 2 * $tile_chain_flops($chain)}]
}
set all [scan_flops $block]
verdict [expr {$chains_ok && [llength [lsort -unique $covered]] == [llength $all] && [llength $covered] == [llength $all]}] \
  "top scan: [expr {$groups * $tile_chains}] chains through the tiles cover [llength $covered] of [llength $all] top scan flops"

set total [expr {[tcl::mathop::+ {*}$group_flops]}]
set shares [lmap flops $group_flops { format %.1f%% [expr {100.0 * $flops / $total}] }]
verdict [expr {[tcl::mathfunc::max {*}$group_flops] <= $max_group_share * $total}] \
  "shift groups at most [expr {round(100 * $max_group_share)}]% of $total flops: $shares"

finish check_floorplan "all targets met"
