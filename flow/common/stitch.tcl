# Scan chain stitching

# First stage of a wce_sync, which no chain may end on
set ::scan_sync_first_stage {*u_sync_*meta*}

# Stall register and its copies, which no chain ends on
set ::scan_exit_exclude {*.stall*}

# Return the driving instance terminal of a net, or an empty string
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a net back through buffers and clock gates to its input port. A flop whose clock comes
# from anything else (an inverter, logic, a flop) has no domain, and stitching stops.
proc scan_source_port {net} {
  global scan_source_cache
  set start [$net getName]
  if {[info exists scan_source_cache($start)]} {
    return $scan_source_cache($start)
  }
  set port ""
  for {set hop 0} {$hop < 32} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} break
    set driver [scan_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  set scan_source_cache($start) $port
  return $port
}

# Return the centre of an instance, an instance terminal or a port, in database units
proc scan_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Sort flops along a Hilbert curve over a box. The curve starts and ends on the given edge, so
# that the two halves of the order each touch that edge.
proc scan_curve_order {flops box edge} {
  set order 16
  set side [expr {max([$box dx], [$box dy], 1)}]
  set scale [expr {double((1 << $order) - 1) / $side}]
  set keyed {}
  foreach flop $flops {
    lassign [scan_point $flop] x y
    switch $edge {
      east  {set u [expr {$y - [$box yMin]}]; set v [expr {[$box xMax] - $x}]}
      west  {set u [expr {$y - [$box yMin]}]; set v [expr {$x - [$box xMin]}]}
      north {set u [expr {$x - [$box xMin]}]; set v [expr {[$box yMax] - $y}]}
      south {set u [expr {$x - [$box xMin]}]; set v [expr {$y - [$box yMin]}]}
    }
    set u [expr {min(max(int($u * $scale), 0), (1 << $order) - 1)}]
    set v [expr {min(max(int($v * $scale), 0), (1 << $order) - 1)}]

    # Walk the curve from the coarsest quadrant down
    set index 0
    for {set step [expr {1 << ($order - 1)}]} {$step > 0} {set step [expr {$step >> 1}]} {
      set right [expr {($u & $step) > 0}]
      set up [expr {($v & $step) > 0}]
      set index [expr {$index + $step * $step * ((3 * $right) ^ $up)}]
      if {!$up} {
        if {$right} {
          set u [expr {(1 << $order) - 1 - $u}]
          set v [expr {(1 << $order) - 1 - $v}]
        }
        lassign [list $v $u] u v
      }
    }
    lappend keyed [list $index $flop]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# Cut an ordered list into near-equal pieces, the longer ones first
proc scan_cut {flops count} {
  set pieces {}
  set total [llength $flops]
  set start 0
  for {set piece 0} {$piece < $count} {incr piece} {
    set length [expr {$total / $count + ($piece < $total % $count ? 1 : 0)}]
    lappend pieces [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $pieces
}

# Cost of a piece between an entry and an exit point, in its better direction
proc scan_cost {entry exit ends} {
  lassign $ends head tail
  return [expr {min([scan_distance $entry $head] + [scan_distance $tail $exit],
                    [scan_distance $entry $tail] + [scan_distance $head $exit])}]
}

# Give each chain one piece, turned so that its ends are nearest the chain's entry and exit
# points. Pieces are matched greedily by cost, then improved by swapping pairs.
proc scan_assign {pieces entries exits} {
  set count [llength $pieces]
  set ends {}
  foreach piece $pieces {
    lappend ends [list [scan_point [lindex $piece 0]] [scan_point [lindex $piece end]]]
  }
  # Match greedily, cheapest pair first
  set pairs {}
  for {set chain 0} {$chain < $count} {incr chain} {
    for {set piece 0} {$piece < $count} {incr piece} {
      set cost [scan_cost [lindex $entries $chain] [lindex $exits $chain] [lindex $ends $piece]]
      set costs($chain,$piece) $cost
      lappend pairs [list $cost $chain $piece]
    }
  }
  array set chosen {}
  array set taken {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair cost chain piece
    if {[info exists chosen($chain)] || [info exists taken($piece)]} continue
    set chosen($chain) $piece
    set taken($piece) $chain
  }

  # Swap pairs while that shortens the links
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 0} {$first < $count} {incr first} {
      for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
        set a $chosen($first)
        set b $chosen($second)
        if {$costs($first,$b) + $costs($second,$a) < $costs($first,$a) + $costs($second,$b)} {
          set chosen($first) $b
          set chosen($second) $a
          set improved 1
        }
      }
    }
  }

  # Turn each piece to its cheaper direction
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set piece [lindex $pieces $chosen($chain)]
    lassign [lindex $ends $chosen($chain)] head tail
    set entry [lindex $entries $chain]
    set exit [lindex $exits $chain]
    if {[scan_distance $entry $tail] + [scan_distance $head $exit] < [scan_distance $entry $head] + [scan_distance $tail $exit]} {
      set piece [lreverse $piece]
    }
    lappend chains $piece
  }
  return $chains
}

# Move the last flop that is not a synchronizer first stage to the end of the chain
proc scan_safe_end {chain} {
  global scan_sync_first_stage
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $scan_sync_first_stage [[lindex $chain $index] getName]]} {
      if {$index < [llength $chain] - 1} {
        set flop [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $flop
      }
      break
    }
  }
  return $chain
}

# Chain the flops' SI pins from a source net and return the last QN net
proc scan_link {flops net} {
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  return $net
}

# Drive an output port from a net. A port buffer takes the net on its input, and a tie cell
# left without loads is removed. A port without a driver gets a new buffer at the port, inside
# the core. Repair does not buffer the wire between a driver and an output port, so the long
# wire must lie before the buffer, where repair_design splits it.
proc scan_drive_port {port net} {
  set block [ord::get_db_block]
  set port_net [$port getNet]
  set driver [scan_driver $port_net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set input [$inst findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $net
      if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
        }
      }
      return
    } elseif {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } else {
      utl::error FLW 60 "[$port getName] is driven by [$inst getName] ($master), not by a buffer or a tie cell"
    }
  }

  # Buffer the source onto the port
  set name "[string map {[ _ ] {}} [$port getName]]_buffer"
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set core [$block getCoreArea]
  lassign [scan_point $port] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Check the chains and write their report. Each record holds the chain, the tile pin that it
# passes through and that tile's clock port (or "-" for both), the top's own flops in shift
# order, and the points where the chain enters and leaves them. The wire column is the
# Manhattan length from entry to exit through every flop, and the exit column its last link.
proc scan_report {records report} {
  global scan_sync_first_stage scan_flop_clock
  set faults {}
  set stream [open $report w]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $stream [format "%-6s %-9s %-6s %-8s %-8s %-24s %-48s %s" chain clock flops wire_um exit_um through first last]
  foreach record $records {
    lassign $record chain through through_clock flops entry exit
    set clocks [lmap flop $flops {set scan_flop_clock([$flop getName])}]
    if {$through_clock ne "-"} {
      lappend clocks $through_clock
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
      lappend faults "chain $chain holds flops of [join $clocks { and }]"
    }
    set last [lindex $flops end]
    if {[string match $scan_sync_first_stage [$last getName]]} {
      lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    set wire 0
    set point $entry
    foreach flop $flops {
      set next [scan_point $flop]
      incr wire [scan_distance $point $next]
      set point $next
    }
    set exit_link [scan_distance $point $exit]
    incr wire $exit_link
    puts $stream [format "%-6d %-9s %-6d %-8.0f %-8.0f %-24s %-48s %s" $chain [join $clocks ,] [llength $flops] \
      [expr {double($wire) / $dbu}] [expr {double($exit_link) / $dbu}] $through [[lindex $flops 0] getName] [$last getName]]
  }
  close $stream
  if {[llength $faults]} {
    utl::error FLW 61 "scan chains: [join $faults {; }]"
  }
  puts "scan: [llength $records] chains stitched, see $report"
}

# Return the scan flops of the block, and note the clock port of each
proc scan_flops {} {
  global scan_flop_clock scan_source_cache
  array unset scan_source_cache
  array unset scan_flop_clock
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [scan_source_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} {
      utl::error FLW 62 "clock of [$inst getName] does not trace back to a clock port"
    }
    set scan_flop_clock([$inst getName]) $port
    lappend flops $inst
  }
  return $flops
}

# Tile: two chains, each over one half of the flops along the curve, from scan_in[c] to scan_out[c]
proc stitch_tile_chains {report} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set flops [scan_flops]

  # Start the curve on the edge of the scan pins
  lassign [scan_point [$block findBTerm {scan_in[0]}]] x y
  set gaps [dict create east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}] \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set ordered [scan_curve_order $flops $die $edge]

  set entries {}
  set exits {}
  foreach chain {0 1} {
    lappend entries [scan_point [$block findBTerm "scan_in\[$chain\]"]]
    lappend exits [scan_point [$block findBTerm "scan_out\[$chain\]"]]
  }
  set chains [scan_assign [scan_cut $ordered 2] $entries $exits]
  set records {}

  # Link each chain from its input port to its output port
  foreach chain {0 1} {
    set members [scan_safe_end [lindex $chains $chain]]
    set last [scan_link $members [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    scan_drive_port [$block findBTerm "scan_out\[$chain\]"] $last
    lappend records [list $chain - - $members [lindex $entries $chain] [lindex $exits $chain]]
  }
  global_connect
  scan_report $records $report
}

# Top: chain n of 0 to 31 enters at its scan_in port, runs through chain n%2 of the tile n/2
# (tiles in name order, which is the RTL's), then through a share of the top's clk flops that
# ends near scan_out[n]. Chain 32 holds the ring_clk flops.
proc stitch_top_chains {report} {
  global scan_flop_clock scan_sync_first_stage scan_exit_exclude
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wce_tile"} {
      lappend tiles [$inst getName]
    }
  }
  set tiles [lsort $tiles]
  set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*}]]
  if {$ports != 2 * [llength $tiles] + 1} {
    utl::error FLW 64 "$ports scan_out ports for [llength $tiles] tiles, expected two a tile and one for ring_clk"
  }

  # Sort the flops by domain
  set core_flops {}
  set ring_flops {}
  foreach inst [scan_flops] {
    set port $scan_flop_clock([$inst getName])
    switch $port {
      clk {lappend core_flops $inst}
      ring_clk {lappend ring_flops $inst}
      default {utl::error FLW 63 "[$inst getName] is clocked from $port, neither clk nor ring_clk"}
    }
  }

  # Find each chain's tile pin and free it from its output port
  set tile_pins {}
  set entries {}
  set exits {}
  set chain 0
  foreach name $tiles {
    set tile [$block findInst $name]
    set tile_clock [scan_source_port [[$tile findITerm clk] getNet]]
    if {$tile_clock ne "clk"} {
      utl::error FLW 65 "$name is clocked from '$tile_clock', not clk"
    }
    foreach pin {0 1} {
      set source [scan_source_port [[$tile findITerm "scan_in\[$pin\]"] getNet]]
      if {$source ne "scan_in\[$chain\]"} {
        utl::error FLW 67 "$name/scan_in\[$pin\] comes from '$source', not scan_in\[$chain\]"
      }
      set iterm [$tile findITerm "scan_out\[$pin\]"]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 66 "$name/scan_out\[$pin\] is not connected"
      }
      if {[llength [$net getBTerms]]} {
        set free [odb::dbNet_create $block "scan_tile_out_$chain"]
        $iterm disconnect
        $iterm connect $free
      }
      lappend tile_pins [list $iterm $tile_clock]
      lappend entries [scan_point $iterm]
      lappend exits [scan_point [$block findBTerm "scan_out\[$chain\]"]]
      incr chain
    }
  }

  # End each chain on the free clk flop nearest its port. The link to scan_out is timed at the
  # core clock in func mode, while SI links are timed only in shift. Synchronizer first stages
  # and the stall copies, whose one-cycle path must carry no extra load, are never chosen.
  set last_flops {}
  set candidates {}
  foreach flop $core_flops {
    set name [$flop getName]
    if {![string match $scan_sync_first_stage $name] && ![string match $scan_exit_exclude $name]} {
      lappend candidates [list $flop [scan_point $flop]]
    }
  }
  foreach exit $exits {
    set best -1
    set nearest 0
    foreach candidate $candidates {
      set distance [scan_distance $exit [lindex $candidate 1]]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $candidate
      }
    }
    if {$best < 0} {
      utl::error FLW 58 "too few clk flops to end every chain"
    }
    lappend last_flops [lindex $nearest 0]
    set candidates [lsearch -all -inline -not -exact $candidates $nearest]
  }

  # Share the other clk flops out along the curve, each share to the chain whose tile pin and
  # last flop are nearest its ends
  set others {}
  foreach flop $core_flops {
    if {$flop ni $last_flops} {
      lappend others $flop
    }
  }
  set ordered [scan_curve_order $others $core west]
  set shares [scan_assign [scan_cut $ordered $chain] $entries [lmap flop $last_flops {scan_point $flop}]]
  set ring_order [scan_curve_order $ring_flops $core west]
  set ring_chain [scan_assign [list $ring_order] \
    [list [scan_point [$block findBTerm "scan_in\[$chain\]"]]] [list [scan_point [$block findBTerm "scan_out\[$chain\]"]]]]

  # Link every chain
  set records {}
  for {set index 0} {$index < $chain} {incr index} {
    lassign [lindex $tile_pins $index] iterm tile_clock
    set members [concat [lindex $shares $index] [list [lindex $last_flops $index]]]
    set last [scan_link $members [$iterm getNet]]
    scan_drive_port [$block findBTerm "scan_out\[$index\]"] $last
    set through "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend records [list $index $through $tile_clock $members [lindex $entries $index] [lindex $exits $index]]
  }
  set members [scan_safe_end [lindex $ring_chain 0]]
  set last [scan_link $members [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  scan_drive_port [$block findBTerm "scan_out\[$chain\]"] $last
  lappend records [list $chain - - $members [scan_point [$block findBTerm "scan_in\[$chain\]"]] \
    [scan_point [$block findBTerm "scan_out\[$chain\]"]]]

  global_connect
  scan_report $records $report
}
