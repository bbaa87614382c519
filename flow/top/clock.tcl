# Top clock tree helpers

# Find the clock gate that drives an SRAM's clock pin
proc sram_clock_gate {name} {
  set net [[[ord::get_db_block] findInst $name] findITerm clk]
  return [[[[$net getNet] getFirstOutput] getInst] getName]
}

# Return the mean clock arrival at the registers that launch into an SRAM, and the SRAM's own.
# The registers are found by walking back from its inputs through logic, up to eight levels,
# because property queries on timing paths crash this OpenROAD once the tree is built.
proc sram_clock_offsets {name} {
  set block [ord::get_db_block]
  set nets {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  set flops [dict create]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        dict set flops [$inst getName] 1
      } elseif {![$master isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {[dict size $flops] == 0} {
    utl::error FLW 30 "no register launches into $name"
  }
  sta::worst_slack_cmd max
  set sum 0.0
  foreach flop [dict keys $flops] {
    set sum [expr {$sum + [get_property [get_pins $flop/CLK] arrival_max_rise]}]
  }
  return [list [expr {$sum / [dict size $flops]}] [get_property [get_pins $name/clk] arrival_max_rise]]
}

# Walk a clock net up through buffers and inverters to the port or gate that starts its branch
proc clock_branch_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return [[$driver getInst] getName]
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }] 0]
    set net [$input getNet]
  }
}

# Move a clock gate's input to the net of the same branch, within reach (um), whose arrival
# moves the gate by the wanted shift (ps) most closely. Return the net taken, or "" if none helps.
proc retap_clock_gate {gate shift reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $gate]
  set pin [$inst findITerm CLK]
  set current [$pin getNet]
  set root [clock_branch_root $current]
  lassign [$inst getLocation] x y
  sta::worst_slack_cmd max
  set now [get_property [get_pins $gate/CLK] arrival_max_rise]
  set best ""
  set best_error [expr {abs($shift)}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $current} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    if {hypot($dx - $x, $dy - $y) > $reach * $dbu} continue
    if {[clock_branch_root $net] ne $root} continue
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set error [expr {abs($arrival - ($now + $shift))}]
    if {$error + 5.0 < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    return ""
  }
  $pin disconnect
  $pin connect $best
  return [$best getName]
}

# Report the stall's setup slack into every tile
proc report_tile_stall {report} {
  set out [open $report w]
  foreach pin [lsort [lmap pin [get_pins u_tile_*/stall] {get_full_name $pin}]] {
    puts $out [format "%-16s setup slack %7.1f ps" $pin [get_property [get_pins $pin] slack_max]]
  }
  close $out
}

# ---------------------------------------------------------------------------------------------
# Clock trunk
#
# The clock pin sits at the middle of the south edge and the tiles fill the north of the die, so
# a tree grown from one root spends its first 125 ps on the wire to the root and then balances
# the top's registers against the tiles' own insertion with a long delay chain (run top-r1). The
# trunk below is built here instead: repeaters from the pin up the spine to the middle of the
# tile array, an H of two levels to one node a tile row, each row node driving one buffer for
# each of its four tile clock pins, and a tap buffer beside each trunk node for the registers
# and clock gates nearest to it. The stock builder then
# grows trees only below the taps and the clock gates (-clk_nets), and balance_clock_groups pads
# every group, the tile pins with the tile's own insertion, to the latest one.

set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set direct_buffer BUFx8_ASAP7_75t_L
set pin_buffer BUFx12f_ASAP7_75t_L
set clock_gate_cell ICGx4_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
# Longest trunk wire between repeaters (um)
set trunk_step 120.0
# The trunk's wires at the layers' own width with wide spacing (0.072 um), which lowers their
# coupling to the neighbouring signals. Every metal layer of the kit is rect-only with a width
# table (M2 and M3 0.018, 0.09, ...; M4 and M5 0.024, 0.12, ...; M6 and M7 0.032, 0.16, ...), so
# a wire of twice the width is no legal width: the detailed router left 159 rect-only markers
# on M5, 24 on M4, 9 on M2 and 3 on M6 after 37 passes of run top-r2 (201 markers in all; its
# marker report was not written, as the run was stopped at pass 51). The next legal
# widths, five times the layers' own, would block whole rows on M2.
set trunk_ndr {width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032} spacing {M2 0.072 M3 0.072 M4 0.072 M5 0.072 M6 0.072 M7 0.072}}
# A group within this of the target (ps) is left as it is
set balance_tolerance 6.0
# The SRAM clock gates are delayed a buffer at a time until the lead is within this (ps) above
# the wanted lead
set sram_window 12.0

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Create a clock cell of a master at (x, y) um between two nets, and return it
proc make_clock_cell {name master x y in_net out_net} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 40 "no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus PLACED
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { set input $iterm }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  $input connect $in_net
  $output connect $out_net
  return $inst
}

proc make_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Centre of a pin in um
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Build the trunk on the net of a clock port. Return the nets that the tree builder must grow
# trees below, and leave the structure in ::clock_trunk for the balancing.
proc build_clock_trunk {port} {
  global trunk_buffer tap_buffer direct_buffer pin_buffer trunk_step srams
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  lassign [pin_centre_bterm $bterm] axis pin_y

  # Sort the sinks: tile clock pins, clock gates and registers; anything else stops the flow
  set tiles {}
  set sinks {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "wce_tile"} {
      lappend tiles $iterm
    } elseif {[regexp {^(ICG|SDFH|DFF)} $master]} {
      lappend sinks $iterm
    } else {
      utl::error FLW 41 "unexpected load [$inst getName] ($master) on clock net [$port_net getName]"
    }
  }
  if {[llength $tiles] != 16} {
    utl::error FLW 42 "expected 16 tile clock pins on [$port_net getName], found [llength $tiles]"
  }

  # Tile rows by the height of their clock pins
  set rows [dict create]
  foreach iterm $tiles {
    lassign [pin_centre $iterm] x y
    dict lappend rows [format %.2f $y] $iterm
  }
  set row_ys [lsort -real [dict keys $rows]]
  if {[llength $row_ys] != 4} {
    utl::error FLW 43 "tile clock pins stand at [llength $row_ys] heights, expected 4"
  }
  set centre_y [expr {([lindex $row_ys 0] + [lindex $row_ys 3]) / 2}]
  # The macro row: the trunk's first repeater stands just north of it
  set sram_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $srams} {
      set sram_top [expr {max($sram_top, [dbu_to_um [[$inst getBBox] yMax]])}]
    }
  }

  # Take every sink off the port net
  foreach iterm [concat $tiles $sinks] {
    $iterm disconnect
  }

  # Trunk from the pin up the spine to the centre of the array. A trunk straight up the spine
  # with the row nodes on it read 18 ps slower to the farthest tile pin than this one (probe
  # top-t2, on placement estimates), since each row node then also carries its row's load.
  set base_y [expr {$pin_y + 8.0}]
  set ys [list $base_y [expr {$sram_top + 8.0}]]
  set rise [expr {$centre_y - [lindex $ys 1]}]
  set steps [expr {int(ceil($rise / $trunk_step))}]
  for {set i 1} {$i <= $steps} {incr i} {
    lappend ys [expr {[lindex $ys 1] + $rise * $i / $steps}]
  }
  set nodes {}
  set in_net $port_net
  set index 0
  foreach y $ys {
    set out_net [make_clock_net clk_trunk_$index]
    make_clock_cell clk_trunk_$index $trunk_buffer $axis $y $in_net $out_net
    lappend nodes [list trunk_$index $axis $y $out_net]
    set in_net $out_net
    incr index
  }
  set centre_net $in_net

  # H of two levels to the row nodes
  set halves {}
  foreach half {low high} pair [list [lrange $row_ys 0 1] [lrange $row_ys 2 3]] {
    set y [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set net [make_clock_net clk_h_$half]
    make_clock_cell clk_h_$half $trunk_buffer $axis $y $centre_net $net
    lappend nodes [list h_$half $axis $y $net]
    foreach row_y $pair {
      lappend halves [list $row_y $net]
    }
  }
  # Each row has two nodes on the axis, one for each side, and each drives one buffer a tile,
  # beside the tile's clock pin on the side that faces the spine: for a near tile at the spine's
  # edge, for a far tile in the channel between it and the near tile. A node's net crosses the
  # near tile above its obstruction (M6 and M7 are free there). With the far tiles' buffers at
  # the spine's edge (run clean-1's clock tree stage), each drove 29.3 fF of wire across the near
  # tile: 50.6 ps of wire and a slope of 170.9 ps at the far tile's pin, against 1.3 ps and
  # 18.1 ps at the near tile's, so the far tiles were the latest groups and every other group
  # was padded to them. With one node for the whole row driving all four buffers beside the
  # pins (trial top-c6a), the far tiles were still 14 ps late and the near tiles 20 ps later
  # than before, behind the node's load.
  set tree_nets {}
  set pin_drivers {}
  set row 0
  foreach entry $halves {
    lassign $entry row_y feed
    set side_nets [dict create]
    foreach side {-1 1} name {west east} {
      set net [make_clock_net clk_row_${row}_$name]
      make_clock_cell clk_row_${row}_$name $trunk_buffer [expr {$axis + $side * 2.0}] $row_y $feed $net
      dict set side_nets $side $net
    }
    foreach iterm [dict get $rows [format %.2f $row_y]] {
      lassign [pin_centre $iterm] pin_x pin_y
      set tile [[$iterm getInst] getName]
      set side [expr {$pin_x < $axis ? -1 : 1}]
      set edge [expr {$pin_x - $side * 2.0}]
      set net [dict get $side_nets $side]
      set pin_net [make_clock_net clk_pin_$tile]
      make_clock_cell clk_pin_$tile $pin_buffer $edge $pin_y $net $pin_net
      $iterm connect $pin_net
      lappend pin_drivers [list tile_$tile clk_pin_$tile pins_$row]
    }
    # Registers near a row hang on the row node's feed, beside it
    lappend nodes [list row_$row $axis $row_y $feed]
    incr row
  }

  # Each register or clock gate goes to the nearest node; each node with any gets a tap
  set members [dict create]
  foreach iterm $sinks {
    lassign [pin_centre $iterm] x y
    set best ""
    set best_distance 1e12
    foreach node $nodes {
      lassign $node name node_x node_y
      set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    dict lappend members $best $iterm
  }
  set taps {}
  foreach node $nodes {
    lassign $node name x y feed
    if {![dict exists $members $name]} continue
    set tap_net [make_clock_net clk_tap_$name]
    make_clock_cell clk_tap_$name $tap_buffer [expr {$x + 1.0}] $y $feed $tap_net
    lappend tree_nets [$tap_net getName]
    set direct {}
    foreach iterm [dict get $members $name] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        $iterm connect $tap_net
      } else {
        lappend direct $iterm
      }
    }
    if {[llength $direct]} {
      set direct_net [make_clock_net clk_direct_$name]
      make_clock_cell clk_direct_$name $direct_buffer [expr {$x + 2.0}] $y $tap_net $direct_net
      foreach iterm $direct {
        $iterm connect $direct_net
      }
      lappend tree_nets [$direct_net getName]
    }
    lappend taps [list $name clk_tap_$name [llength [dict get $members $name]] [llength $direct]]
  }
  # Wide spacing on the trunk, the H, the rows and the tile pins' nets
  create_ndr -name clock_trunk -width [dict get $::trunk_ndr width] -spacing [dict get $::trunk_ndr spacing]
  set wide 0
  foreach net [$block getNets] {
    if {[regexp {^clk_(trunk|h|row|pin)_} [$net getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr wide
    }
  }
  puts "clock trunk: $wide nets on the trunk rule"
  set ::clock_trunk [dict create nodes $nodes pins $pin_drivers taps $taps]
  return $tree_nets
}

proc pin_centre_bterm {bterm} {
  set box [$bterm getBBox]
  return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The gated nets that need a tree of their own: every clock gate's output with a load, except
# the SRAM gates', whose SRAM is off the net while the tree is built
proc gated_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
    lappend nets [$net getName]
  }
  return $nets
}

# Register clock pins and tile clock pins below a net, through buffers, inverters and gates
proc clock_leaves {net} {
  set leaves {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend leaves $iterm
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } else {
        lappend leaves $iterm
      }
    }
  }
  return $leaves
}

# The tile's own insertion at the slow corner, the mean of the least and the most that its view gives
proc tile_insertion {} {
  lassign [tile_insertion_range] least most
  return [expr {($least + $most) / 2}]
}

proc iterm_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean slow arrival at a group's leaves; tile pins count with the tile's own insertion
proc group_latency {leaves} {
  set sum 0.0
  set insertion [tile_insertion]
  foreach iterm $leaves {
    set arrival [get_property [get_pins [iterm_pin_name $iterm]] arrival_max_rise]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set arrival [expr {$arrival + $insertion}]
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $leaves]}]
}

# Put a chain of delay buffers ahead of a clock pin
proc insert_clock_delay {iterm count tag} {
  global delay_buffer
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for {set i 0} {$i < $count} {incr i} {
    set index [incr ::clock_delay_count]
    set out [make_clock_net clk_delay_$index]
    make_clock_cell clk_delay_$index $delay_buffer [dbu_to_um $x] [dbu_to_um $y] $net $out
    set net $out
  }
  $iterm connect $net
}

# The groups that must meet: each tile row, each tap's direct registers and each clock gate
# below a tap. A group is its root pin, the tap that feeds it and its leaves.
proc clock_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach driver [dict get $::clock_trunk pins] {
    lassign $driver name buffer row
    set inst [$block findInst $buffer]
    lappend groups [list $name [$inst findITerm A] $row [clock_leaves [[$inst findITerm Y] getNet]]]
  }
  foreach tap [dict get $::clock_trunk taps] {
    lassign $tap name buffer
    set direct [$block findInst clk_direct_$name]
    if {$direct ne "NULL"} {
      lappend groups [list direct_$name [$direct findITerm A] $name [clock_leaves [[$direct findITerm Y] getNet]]]
    }
  }
  # Clock gates: each below the tap whose tree reaches it
  foreach tap [dict get $::clock_trunk taps] {
    lassign $tap name buffer
    set todo [list [[[$block findInst $buffer] findITerm Y] getNet]]
    while {[llength $todo]} {
      set todo [lassign $todo current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set leaves [lmap leaf [clock_leaves [[$inst findITerm GCLK] getNet]] {
            expr {[[[$leaf getInst] getMaster] isBlock] || [[[$leaf getInst] getMaster] getName] in $::srams ? [continue] : $leaf}
          }]
          if {[llength $leaves]} {
            lappend groups [list [$inst getName] $iterm $name $leaves]
          }
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && ![string match clk_direct_* [$inst getName]]} {
          lappend todo [[lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]
        }
      }
    }
  }
  return $groups
}

# Pad every group to the latest one: first the whole tap by its latest group, then each group.
# Delay buffers only add, so each round inserts what the measured delay of one allows, and the
# rounds repeat until every group is within the tolerance or no whole buffer fits.
proc balance_clock_groups {report} {
  global balance_tolerance
  set block [ord::get_db_block]
  set out [open $report w]
  set groups [clock_groups]
  sta::worst_slack_cmd max
  set latency [dict create]
  foreach group $groups {
    lassign $group name pin tap leaves
    dict set latency $name [group_latency $leaves]
  }
  set target [tcl::mathfunc::max {*}[dict values $latency]]
  puts $out [format "tile insertion %.1f ps, target %.1f ps, %d groups" [tile_insertion] $target [llength $groups]]
  puts $out "before:"
  foreach group $groups {
    lassign $group name pin tap leaves
    puts $out [format "  %-60s %-10s %5d leaves %7.1f ps" $name $tap [llength $leaves] [dict get $latency $name]]
  }
  # The first round counts a delay buffer at the upper bound of its delay, so that no group
  # overshoots; later rounds use the delay that the first one measured
  set unit 25.0
  set by_tap [dict create]
  foreach group $groups {
    lassign $group name pin tap leaves
    set gap [expr {$target - [dict get $latency $name]}]
    if {![dict exists $by_tap $tap] || $gap < [dict get $by_tap $tap]} {
      dict set by_tap $tap $gap
    }
  }
  set tap_counts [dict create]
  dict for {tap gap} $by_tap {
    if {[$block findInst clk_tap_$tap] eq "NULL"} continue
    set count [expr {int(floor(($gap - $balance_tolerance) / $unit))}]
    if {$count > 0} {
      insert_clock_delay [[$block findInst clk_tap_$tap] findITerm A] $count $tap
      dict set tap_counts $tap $count
      puts $out [format "tap %-12s %2d delay buffers" $tap $count]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set steps {}
  foreach group $groups {
    lassign $group name pin tap leaves
    set now [group_latency $leaves]
    if {[dict exists $tap_counts $tap]} {
      lappend steps [expr {($now - [dict get $latency $name]) / [dict get $tap_counts $tap]}]
    }
    dict set latency $name $now
  }
  if {[llength $steps]} {
    set unit [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    puts $out [format "delay buffer measured at %.1f ps" $unit]
  }
  for {set round 0} {$round < 3} {incr round} {
    set added 0
    foreach group $groups {
      lassign $group name pin tap leaves
      set count [expr {int(floor(($target - [dict get $latency $name] - $balance_tolerance) / $unit + 0.5))}]
      if {$count > 0} {
        insert_clock_delay $pin $count $name
        incr added $count
      }
    }
    puts $out "round $round: $added delay buffers"
    if {$added == 0} break
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach group $groups {
      lassign $group name pin tap leaves
      dict set latency $name [group_latency $leaves]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts $out "after:"
  set least 1e9
  set most 0
  foreach group $groups {
    lassign $group name pin tap leaves
    set now [group_latency $leaves]
    set least [expr {min($least, $now)}]
    set most [expr {max($most, $now)}]
    puts $out [format "  %-60s %-10s %5d leaves %7.1f ps" $name $tap [llength $leaves] $now]
  }
  puts $out [format "groups %.1f to %.1f ps, delay buffers %d" $least $most [expr {$::clock_delay_count}]]
  close $out
}
set ::clock_delay_count 0

# The tile's own insertion at the slow corner, least and most, from its view
proc tile_insertion_range {} {
  global tile_views
  set text [read [set file [open $tile_views/wce_tile_slow.lib]]]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind] $text -> value]} {
      utl::error FLW 44 "no $kind in the tile's slow view"
    }
    lappend values $value
  }
  return $values
}

# Estimate the flat insertion at the slow corner, not derated: the top's registers and SRAMs as
# they stand, and each tile pin plus the least and the most of the tile's own insertion. The
# project's flat timing script gives the figures that count, on both levels' netlists.
proc report_flat_insertion {report} {
  lassign [tile_insertion_range] tile_min tile_max
  set regs {}
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    if {[string match u_tile_*/clk [get_full_name $pin]]} {
      lappend pins $arrival
    } else {
      lappend regs $arrival
    }
  }
  set regs [lsort -real $regs]
  set pins [lsort -real $pins]
  set least [expr {min([lindex $regs 0], [lindex $pins 0] + $tile_min)}]
  set most [expr {max([lindex $regs end], [lindex $pins end] + $tile_max)}]
  set out [open $report w]
  puts $out [format "top registers and SRAMs  %d, %.1f to %.1f ps" [llength $regs] [lindex $regs 0] [lindex $regs end]]
  puts $out [format "tile clock pins          %d, %.1f to %.1f ps (limit 380 ps)" [llength $pins] [lindex $pins 0] [lindex $pins end]]
  puts $out [format "tile's own insertion     %.1f to %.1f ps" $tile_min $tile_max]
  puts $out [format "flat estimate            %.1f to %.1f ps, spread %.1f ps (limits 595 ps, 100 ps)" $least $most [expr {$most - $least}]]
  close $out
  puts [exec cat $report]
}
