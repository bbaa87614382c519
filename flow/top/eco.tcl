# Top timing ECO on the routed database
#
# The top's repair runs at the clock tree stage on placement estimates (global routing reruns
# the router per move at this size, see the global routing stage). This stage reads the routed
# top with extracted parasitics at both corners, and where setup or hold misses remain it
# repairs them and legalizes only the new and resized cells. The nets whose pins were touched
# get new global routing guides, every other net keeps its guides from before the ECO, and the
# detailed router routes every net again on them. A routed top that meets both is passed on as
# it is.

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/clock.tcl
# Net names apart from cell names. The trunk names its nets as their driving cells, and on run
# top-r3's database OpenSTA read the extracted SPEF with 461 drivers partially annotated: the
# tile pins came at 173 to 237 ps against 344 to 378 ps with distinct names. The name clash is
# the likely reason; how OpenSTA maps the nodes was not traced.
source flow/top/names.tcl

# Balance the tiles against the top's registers on the extracted clock. The tree stage balances
# on placement estimates, and the resistance-aware global router took the trunk's nets to
# the tile pins 40 to 60 ps faster than estimated and by up to 52 ps apart (run top-g3), so that
# the tiles' flops came early against the top's. Each tile pin that is early by more than a
# delay buffer gets a chain ahead of its pin buffer, up to the point where the tile's latest
# flop meets the top's latest register: the clock's latest arrival does not grow.
proc eco_balance_tiles {report} {
  global delay_buffer
  set block [ord::get_db_block]
  lassign [tile_insertion_range] tile_min tile_max
  sta::worst_slack_cmd max
  set latest 0
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    if {[string match u_tile_*/clk [get_full_name $pin]]} {
      lappend pins [list [get_full_name $pin] $arrival]
    } else {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  # Continue the numbering of the tree stage's delay buffers
  foreach inst [$block getInsts] {
    if {[regexp {^clk_delay_([0-9]+)$} [$inst getName] -> index]} {
      set ::clock_delay_count [expr {max($::clock_delay_count, $index)}]
    }
  }
  set target [expr {$latest - $tile_max}]
  set out [open $report w]
  puts $out [format "top registers' latest %.1f ps, tile's own insertion %.1f to %.1f ps, tile pin target %.1f ps" \
    $latest $tile_min $tile_max $target]
  set added 0
  foreach entry [lsort -index 0 $pins] {
    lassign $entry name arrival
    set tile [lindex [split $name /] 0]
    set count [expr {int(floor(($target - $arrival) / $::eco_delay_unit))}]
    set driver [[[$block findInst $tile] findITerm clk] getNet]
    set buffer [[$driver getFirstOutput] getInst]
    if {$count > 0} {
      insert_clock_delay [$buffer findITerm A] $count $tile
      incr added $count
    }
    puts $out [format "  %-16s pin %6.1f ps, %2d delay buffers ahead of %s" $tile $arrival [expr {max($count, 0)}] [$buffer getName]]
  }
  puts $out "delay buffers added: $added"
  close $out
  return $added
}

# Delay every sink that arrives earlier than the flat skew window allows: a register ahead of its
# clock pin, an SRAM ahead of its clock gate, and a tile ahead of its pin buffer, the tile counted
# with the least of its own insertion. The tree is balanced by group on estimates, and on run
# top-r4's extraction the groups' own leaves spread by up to 49 ps: the tree builder hung
# u_distribution.g_row[2].weights_q[5] on a level above its leaf buffers, 28 ps ahead of its
# neighbours, and the earliest sinks stood 112 ps before the latest.
proc eco_pad_early_sinks {report} {
  global eco_skew_window srams
  set block [ord::get_db_block]
  lassign [tile_insertion_range] tile_min tile_max
  sta::worst_slack_cmd max
  set latest 0
  set sinks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "wce_tile"} {
      set latest [expr {max($latest, $arrival + $tile_max)}]
      lappend sinks [list $iterm [expr {$arrival + $tile_min}]]
    } else {
      set latest [expr {max($latest, $arrival)}]
      lappend sinks [list $iterm $arrival]
    }
  }
  set threshold [expr {$latest - $eco_skew_window}]
  set out [open $report w]
  puts $out [format "latest sink %.1f ps, window %.1f ps, sinks before %.1f ps are delayed" $latest $eco_skew_window $threshold]
  set added 0
  foreach entry [lsort -real -index 1 $sinks] {
    lassign $entry sink arrival
    if {$arrival >= $threshold} break
    set inst [$sink getInst]
    set owner [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "wce_tile"} {
      set pin [[[[$sink getNet] getFirstOutput] getInst] findITerm A]
    } elseif {$master in $srams} {
      set pin [[$block findInst [sram_clock_gate $owner]] findITerm CLK]
    } else {
      set pin $sink
    }
    set count [expr {int(ceil(($threshold - $arrival) / $::eco_delay_unit))}]
    set name [iterm_pin_name $sink]
    insert_clock_delay $pin $count $owner
    incr added $count
    puts $out [format "  %-60s %6.1f ps, %d delay buffers ahead of %s" $name $arrival $count [iterm_pin_name $pin]]
  }
  puts $out "delay buffers added: $added"
  close $out
  return $added
}

# Register clock pins over this slew (ps) at SS on the ECO's extraction get a leaf buffer of
# their own. Sign-off judges clock pin slew at TT against 60 ps. On run top-s4 it found one pin
# over, u_act_buffer.u_aligner.read_rows[33] at 69.6 ps: the tree builder had hung that register
# on a leaf (BUFx8, 12 registers) whose others stood 68 to 127 um west of it, against its
# cluster diameter of 40 um. On the ECO's extraction of run top-r6 that pin read 90.7 ps at SS,
# and four others of the aligner's gated clock 85.9 ps; every other register pin read 69.9 ps or
# less. At the one pin over, TT read 0.77 of the ECO's SS, so 75 ps stands for about 58 ps at TT.
set eco_clock_slew 75.0
# Registers of the same leaf within this distance (um) of a pin over the slew go with it
set eco_clock_group 20.0
set eco_clock_split_buffer BUFx4_ASAP7_75t_L
proc eco_split_clock_leaves {report} {
  global eco_clock_slew eco_clock_group eco_clock_split_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$eco_clock_group * $dbu}]
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= $eco_clock_slew} continue
    dict lappend over [[$iterm getNet] getName] [list $iterm $slew]
  }
  set out [open $report w]
  puts $out [format "register clock pins over %.1f ps at SS: %d, on %d leaf nets" $eco_clock_slew \
    [llength [concat {*}[dict values $over]]] [dict size $over]]
  # Registers to move: each pin over, and the registers of its leaf near it. Registers of leaves
  # of one parent net that stand within the distance of each other share a new buffer.
  set nets {}
  set clusters {}
  dict for {name entries} $over {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {![string match BUF* [[$driver getMaster] getName]] || $input eq "NULL"} {
      utl::error FLW 72 "ECO: clock net $name over the slew limit is not driven by a buffer"
    }
    set parent [$input getNet]
    lappend nets $name [$parent getName]
    set points [lmap entry $entries {[lindex $entry 0] getInst}]
    set loads 0
    set moving {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      lassign [[$iterm getInst] getLocation] x y
      foreach inst $points {
        lassign [$inst getLocation] px py
        if {abs($x - $px) + abs($y - $py) <= $limit} {
          lappend moving $iterm
          break
        }
      }
    }
    if {[llength $moving] == $loads} {
      utl::error FLW 73 "ECO: every register of clock net $name is over the slew limit; the leaf needs a stronger driver, not a split"
    }
    set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    puts $out [format "  %s (%s, %d registers): %d pins over, worst %.1f ps, %d registers move" \
      $name [[$driver getMaster] getName] $loads [llength $entries] $worst [llength $moving]]
    foreach iterm $moving {
      lassign [[$iterm getInst] getLocation] x y
      set joined 0
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [lindex $clusters $i] cparent cx cy members
        if {$cparent eq $parent && abs($x - $cx) + abs($y - $cy) <= $limit} {
          lset clusters $i 3 [concat $members [list $iterm]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend clusters [list $parent $x $y [list $iterm]]
      }
    }
  }
  set index 0
  foreach cluster $clusters {
    lassign $cluster parent - - members
    set xs [lmap iterm $members {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $members {lindex [[$iterm getInst] getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]
    while {[$block findInst clkbuf_split_$index] ne "NULL" || [$block findNet clknet_split_$index] ne "NULL"} {
      incr index
    }
    set new [make_clock_net clknet_split_$index]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $new
    }
    make_clock_cell clkbuf_split_$index $eco_clock_split_buffer $x $y $parent $new
    lappend nets [$new getName]
    puts $out [format "  clkbuf_split_%d (%s) at (%.1f, %.1f) um on %s: %d registers" \
      $index $eco_clock_split_buffer $x $y [$parent getName] [llength $members]]
  }
  close $out
  return [lsort -unique $nets]
}

# Buffers and inverters whose output drives nothing are left from the placement's repair.
# They are removed, and the nets that fed them are routed again.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set fed [dict create]
  set removed 0
  # A chain of such buffers goes one cell a round
  while 1 {
    set round 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        dict set fed [[$input getNet] getName] 1
      }
      if {$net ne "NULL"} {
        dict unset fed [$net getName]
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr round
    }
    incr removed $round
    if {$round == 0} break
  }
  return [list $removed [dict keys $fed]]
}

# Buffers and inverters that remove_unloaded_buffers would take, counted without a change
proc count_unloaded_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    incr count
  }
  return $count
}

# Delay of one BUFx2 delay buffer at SS with its short nets (ps), as the tree stage measured it
set eco_delay_unit 20.0
# Flat skew window at SS (ps) that the ECO's clock padding aims at, 15 ps inside the 100 ps limit
# for the routing after the ECO and the tile's own insertion in the flat netlist
set eco_skew_window 85.0

# Margins (ps) of the ECO's repair, above the extracted figures. The repair sees estimates on
# the nets that it changes, and the whole top is routed again after it: on run top-e2 the
# repair ended at setup +5.4 ps and hold +8.0 ps, and the routed top read -24.6 ps and
# -9.4 ps. A hold buffer goes in only where the path keeps the hold repair's setup margin.
set eco_hold_margin 12
# Slew and capacitance margin (%) of the ECO's repair
set eco_design_margin 10
set eco_hold_setup_margin 20
# Optimization passes of the ECO's detailed routing, as many as the routing stage's
set eco_route_passes 32
set eco_setup_margin 30
# Share of nets, by worst slack, that the ECO's global routing treats as critical, as in the
# global routing stage
set eco_critical_nets 10
# Wire resistance (kohm/um) and capacitance (fF/um) of a second slew pass, per um of a net's
# Steiner length. On run top-e6, 159 of the 236 pins that sign-off (run top-s2) found over the
# slew limit were on nets from a tile's result outputs to the readout, 100 to 130 um long by
# their pins: they ran through the channels between the tiles on M2 and M3, 1.41 times their
# pin span on average. The first pass, with the kit's average wire (32 ohm/um, 0.173 fF/um),
# found these nets over the limit on their extraction but placed no buffer, since its own
# estimate of them passed. The second pass estimates with M2's wire at 1.41 times the length.
set eco_channel_wire_res [expr {0.0462311 * 1.41}]
set eco_channel_wire_cap [expr {0.184542 * 1.41}]
# Wire resistance (kohm/um) and capacitance (fF/um) of the ECO's nets in the hold repair. With
# the resistance-aware global routing, the ECO's nets of 20 to 300 um by their pins took a
# median of 12.0 to 14.3 ohm and 0.16 to 0.18 fF per um of span on run top-e7, mostly on M6
# and M7, against the kit's average wire of 32.3 ohm/um. Repaired on the average wire, hold
# read +12.0 ps and the routed top -14.9 ps (wgt_data[18] into u_kernel_store.staged_row[146],
# both nets of the path on M6 and M7). Setup keeps the average wire, which is the slow side.
set eco_hold_wire_res 0.0120
set eco_hold_wire_cap 0.160

# A repair buffer that drives a cluster of loads from afar goes to its loads' median place.
# repair_design cuts a long net at a wire length from its driver, so the last buffer of a chain
# can stand tens of um from the loads that it drives. After the first round of run top-e11, 19
# such nets fed 15 to 34 scan enable pins each from 42 to 116 um beyond their loads' median, and
# routed they took 100 to 242 um of wire (net20822: 205 um, from M2 to M7, for 27 pins in a box
# of 16 x 13 um, 50 um below its driver): 457 scan enable pins were over the 320 ps slew limit.
# The net into a moved buffer grows instead; it has one load, and the second slew pass and the
# timing repair see it. Clock nets, nets into hardened blocks and the ports' buffers stay.
set eco_gather_loads 8
set eco_gather_distance 15.0
proc eco_gather_buffers {} {
  global eco_gather_loads eco_gather_distance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$input getNet] eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK ANALOG} || [llength [$net getBTerms]] > 0
        || [llength [[$input getNet] getBTerms]] > 0} continue
    set xs {}
    set ys {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
        set clocked 1
        break
      }
      lassign [$load getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {$clocked || [llength $xs] < $eco_gather_loads} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    set x [lindex $xs $middle]
    set y [lindex $ys $middle]
    lassign [$inst getLocation] x0 y0
    if {(abs($x - $x0) + abs($y - $y0)) / double($dbu) <= $eco_gather_distance} continue
    $inst setLocation $x $y
    lappend moved $inst
  }
  return $moved
}

# Legalize only the new, moved and resized cells: lock the others around the placer
proc eco_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set places [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [eco_estimate_moved $places]
}

proc eco_open {odb} {
  global sdc
  read_db $odb
  set ::renamed [rename_instance_named_nets]
  define_corners slow fast
  read_asap7_liberty SS {LVT RVT SLVT} slow
  read_asap7_liberty FF {LVT RVT SLVT} fast
  foreach {corner file} [stage_macro_liberty] {
    read_liberty -corner $corner $file
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_clock_wire_rc
  set_dont_use $::dont_use_cells
}

proc eco_extract {name} {
  global build sdc
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef -corner slow $build/$name.spef
  read_spef -corner fast $build/$name.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Estimate the named nets from their Steiner trees
proc eco_estimate_nets {names} {
  foreach name $names {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      utl::error FLW 71 "ECO: net $name not found in the timer"
    }
    est::estimate_parasitic_net $net
  }
  # The estimate does not invalidate the timer's delays: on the tile, slack after legalization
  # read the same to the femtosecond as before it
  if {[llength $names] > 0} {
    sta::delays_invalid
  }
  return [llength $names]
}

# Signal nets of the given cells
proc eco_signal_nets {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

# Make the placement estimate of every net and read the extracted parasitics over it. That
# sets the estimator's source to placement, so that the repair estimates each net that it
# changes from its Steiner tree. Without it the source was none: OpenROAD warned EST-0027 and
# timed every new or changed net with no wire at all. On run top-e5 the slew repair's buffers
# then drove up to 37.3 fF that they had not seen, and the routed top read WNS -124.8 ps where
# the repair had ended at +30.0 ps. This runs after the buffer removal and the tile balance,
# since the estimator refuses a repair after edits that it did not follow (EST-0104, on the
# first start of run top-e6), and the nets that those edits changed are estimated, not read
# from the extraction.
proc eco_estimate_over_extraction {spef before fed} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  set names {}
  foreach name [lsort -unique [concat $fed [eco_signal_nets $added]]] {
    if {[$block findNet $name] ne "NULL"} {
      lappend names $name
    }
  }
  return [eco_estimate_nets $names]
}

# Estimate again the nets of the cells that the legalizer moved. The estimator follows no edit
# outside a repair command, and the figures after legalization would otherwise read the nets
# at the cells' old places.
proc eco_estimate_moved {places} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
      lappend moved $inst
    }
  }
  return [eco_estimate_nets [eco_signal_nets $moved]]
}

# Signal nets of every new, moved or resized cell, and the nets that fed removed buffers
proc eco_touched_nets {before fed} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach name $fed {
    if {[$block findNet $name] ne "NULL"} {
      dict set names $name 1
    }
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    lappend changed $inst
  }
  foreach name [eco_signal_nets $changed] {
    dict set names $name 1
  }
  return [dict keys $names]
}

# Set the kit's average wire and estimate the ECO's nets with it
proc eco_average_wire {before fed} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_clock_wire_rc
  return [eco_estimate_nets [eco_touched_nets $before $fed]]
}

# Repair hold with the ECO's nets on the upper layers' wire (see eco_hold_wire_res)
proc eco_repair_hold {before fed} {
  global eco_hold_wire_res eco_hold_wire_cap eco_hold_margin eco_hold_setup_margin
  set_wire_rc -signal -resistance $eco_hold_wire_res -capacitance $eco_hold_wire_cap
  eco_estimate_nets [eco_touched_nets $before $fed]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin \
    -skip_pin_swap -skip_buffer_removal
  eco_average_wire $before $fed
}

# Global routing guides of every net, as the detailed router reads them from the database
proc eco_save_guides {} {
  set saved [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides] > 0} {
      dict set saved [$net getName] $guides
    }
  }
  return $saved
}

# Give every net that the repair left alone its guides from before the ECO again. The ECO's
# global routing of every net lays new guides, and the detailed router follows them: in run
# top-e12, nets that neither round changed came back on other layers and detours, 40 of the 86
# pins that sign-off run top-s4 found over the slew limit were under 160 ps on the extraction
# that the second round repaired from (tile_results[52]: 40.5 um of its 202.7 um on M2 after
# the first round, 141.8 um after the second), and the path from scan_in[6] into u_tile_03 went
# from +23.5 ps to -15.7 ps. The stage's own global routing is kept for its usage, under which
# the incremental router lays the guides of the changed nets.
proc eco_restore_guides {saved touched} {
  set block [ord::get_db_block]
  set restored 0
  set count 0
  dict for {name guides} $saved {
    if {[dict exists $touched $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    $net clearGuides
    foreach entry $guides {
      lassign $entry layer via_layer x0 y0 x1 y1 congested jumper term
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
      incr count
    }
    incr restored
  }
  return [list $restored $count]
}

proc eco_figures {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Round of the ECO. The first starts from the routed top; each later round starts from the
# round before, reads that round's extraction, and repairs what its routing left. On run top-e8
# the first round's routing left 287 pins over the slew limit on 11 scan enable nets of its own
# slew buffers (20 to 35 scan enable pins over 15 to 120 um, 135 to 226 um of wire, mostly on M2
# and M3), which the repair's estimate had passed, and setup and hold misses at 10 endpoints;
# a second round times those nets on their extraction.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_name [expr {$eco_round == 1 ? "8_eco" : "8_eco_$eco_round"}]
set eco_source [expr {$eco_round == 1 ? "8_route" : ($eco_round == 2 ? "8_eco" : "8_eco_[expr {$eco_round - 1}]")}]

eco_open $build/$eco_source.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
eco_extract ${eco_name}_before
lassign [eco_figures] worst total hold
set report [open $build/reports/$eco_name.rpt w]
puts $report "round $eco_round, from $eco_source.odb"
puts $report "nets renamed apart from their drivers: $::renamed"
puts $report [format "before: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (extracted, both corners)" $worst $total $hold]
report_stage_timing $build/reports/${eco_name}_before_timing.rpt
report_flat_insertion $build/reports/${eco_name}_before_flat_clock.rpt
puts $report "before: [exec tail -1 $build/reports/${eco_name}_before_flat_clock.rpt]"

# Remember every cell's place and master, so that the touched nets can be found. Pin swaps
# and buffer removal are left out of the repair, because they change nets without moving
# or resizing a cell, and such a net would keep its old wires.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
# Balance the clock on the extraction, before any wire comes off. Once the wires are off, the
# timer falls back to the global routes' estimate: in the first start of run top-e10 the tile
# pins then read 402 to 420 ps instead of 351 to 372 ps, and the tiles got no delay buffer.
set split_nets [eco_split_clock_leaves $build/reports/${eco_name}_clock_slew.rpt]
set split [expr {[llength $split_nets] > 0}]
puts $report "clock leaves split: [exec head -1 $build/reports/${eco_name}_clock_slew.rpt]"
set balanced [eco_balance_tiles $build/reports/${eco_name}_balance.rpt]
puts $report "tile clock balance: $balanced delay buffers"
set padded [eco_pad_early_sinks $build/reports/${eco_name}_skew.rpt]
puts $report "early sinks: $padded delay buffers"
# The delay buffers' nets take their cells' names, as the trunk's do
puts $report "nets renamed apart from the delay buffers: [rename_instance_named_nets]"
# Legalize the delay buffers before routing. Each chain stands on its sink's place, and with 29
# chains on the tiles' pin buffers and the early sinks the global router of run top-e10's second
# start had not finished after 57 minutes (the first start's took about 30).
# Only the new cells move. Their nets are estimated with the repair's other changed nets below,
# because a net estimate ahead of the first estimate_parasitics crashes this OpenROAD (signal 11
# in EstimateParasitics::computeAverageCutResistance, third start of top-e10).
if {$balanced > 0 || $padded > 0 || $split} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts $report "delay buffers legalized"
}

# A round with nothing to repair keeps the routed database as it is, and its global routing
# (about 30 minutes) is skipped. Slew and capacitance count too: the first round of run top-e8
# met setup on estimates and left 287 pins over the slew limit, and this test had looked at
# setup and hold alone.
report_check_types -max_slew -max_capacitance -violators > $build/reports/${eco_name}_before_electrical.rpt
set over_before [llength [regexp -all -inline -line {VIOLATED} [exec cat $build/reports/${eco_name}_before_electrical.rpt]]]
puts $report "before: $over_before pins over their slew or capacitance limits (${eco_name}_before_electrical.rpt)"
set unloaded_before [count_unloaded_buffers]
puts $report "before: $unloaded_before buffers without a load"
if {$worst >= 0 && $hold >= 0 && $balanced == 0 && $padded == 0 && !$split && $over_before == 0 && $unloaded_before == 0} {
  # The extraction above dropped the routing stage's patches, so the routed database goes on as
  # it is, and the final stage renames its nets
  puts $report "no repair: setup, hold, slew, capacitance and the clock's spread are met"
  close $report
  file copy -force $build/$eco_source.odb $build/$eco_name.odb
  puts [exec cat $build/reports/$eco_name.rpt]
  exit
}

# Route every net globally, as the global routing stage does, before the incremental session.
# A session that reads a routed database starts the incremental router with no usage: in the
# second round of run top-e9 its final congestion table held only the 496 nets that it routed
# again (0.15 % of the capacity), so it laid their guides through full regions, and the
# detailed router took them round: the readout's res_data[56] register drove 109.3 um of wire
# on M6 and M7 to loads 22.8 um away (28.4 um in top-e8), and setup read -41.2 ps where the
# repair had ended at +30.3 ps. The scan enable nets of the slew repair's buffers, 135 to 341 um
# of wire over 20 to 60 um of span in top-e8 and top-e9, are likely the same effect. The global
# router skips nets that have wires, so every signal wire comes off first; the detailed router
# routes every net afresh in any case, and the extraction above has been read. Taking the wires
# off also keeps the design from counting as routed (see FLW 70 below). On top-e9's layout this
# routing took 21 min 41 s at 4 threads and ended with no overflow at 9.1 % usage.
set saved_guides [eco_save_guides]
puts $report "guides saved before global routing: [dict size $saved_guides] nets"
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts $report "wires taken off before global routing: $unwired nets"
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -resistance_aware -critical_nets_percentage $eco_critical_nets \
  -congestion_report_file $build/reports/${eco_name}_congestion.rpt
global_route -start_incremental
lassign [remove_unloaded_buffers] unloaded fed
# The nets that a clock leaf split changed, the old leaf's among them, count as touched
set fed [lsort -unique [concat $fed $split_nets]]
puts $report "unloaded buffers removed: $unloaded"
if {$balanced > 0 || $padded > 0 || $split || $unloaded > 0} {
  lassign [eco_figures] worst total hold
}

# Repair slew and capacitance first. Sign-off on top-e3 found 1020 pins over the 320 ps slew
# limit at SS (worst 524 ps) and 7 over their capacitance limits, since the ECO had repaired
# timing alone.
# repair_timing takes its parasitics from the detailed router on a routed design, which
# would open a second incremental routing session inside this one. The removed and added
# buffers leave nets without wires, so the design does not count as routed; the stage
# stops if it does.
if {[$block designIsRouted 0]} {
  utl::error FLW 70 "ECO: the design counts as routed before repair; the repair would leave the placement estimates"
}
set estimated [eco_estimate_over_extraction $build/${eco_name}_before.spef $before $fed]
lassign [eco_figures] worst total hold
puts $report [format "placement estimate under the extraction, %d changed nets estimated: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $estimated $worst $total $hold]
flush $report
repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
set gathered [eco_gather_buffers]
eco_estimate_nets [eco_signal_nets $gathered]
puts $report "buffers moved to their loads: [llength $gathered]"
# Second pass on the nets that still miss: the first pass's own nets keep their estimates,
# so only nets over a limit on their extraction or on those estimates are buffered again
# (see eco_channel_wire_res). The kit's average wire is set back for the timing repair.
# The second pass's nets are estimated again on the average wire, since on run top-e7 they
# kept the channel wire into the timing repair.
set_wire_rc -signal -resistance $eco_channel_wire_res -capacitance $eco_channel_wire_cap
repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
set estimated [eco_average_wire $before $fed]
lassign [eco_figures] worst total hold
puts $report [format "slew and capacitance repaired, two passes, %d nets estimated again: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $estimated $worst $total $hold]
flush $report
# Repair setup, then hold where the setup margin allows, and legalize, twice. Run top-e3
# repaired hold first with setup violations allowed: chains of up to 7 hold buffers went onto
# the wgt_data inputs, the legalizer moved them up to 18.5 um, and the routed top lost 57 ps
# of setup on those inputs. The second round repairs on the legalized places.
foreach round {1 2} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
    -skip_pin_swap -skip_buffer_removal
  eco_repair_hold $before $fed
  set moved [eco_legalize $before]
  lassign [eco_figures] worst total hold
  puts $report [format "round %d, legalized, %d nets estimated again: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $round $moved $worst $total $hold]
  flush $report
}
# Take the wires off every net of a new, moved or resized cell
set touched [dict create]
foreach name $fed {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  if {![dict exists $before $name]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report [format "repair: %d cells added, %d nets routed again" $added [dict size $touched]]
# Assign layers by resistance and slack, as the global routing stage does. Without the flag
# the incremental router assigned by congestion alone: on run top-e6, the ECO's new nets of
# 100 to 300 um by their pins ran 1.41 times that span with 30 % on M2 and 49 ohm per um of
# span, against 1.07, 11 % and 28 ohm/um for the stage's nets of that length. The worst
# setup path of run top-s2 ends in one of them: wire20730 to place10987, 120 um apart, took
# 249 um of wire, 140 um of it on M2.
# An overflow here is left to the detailed router, which routes every net afresh. In the
# second round of run top-e9, whose incremental router held no other net's usage, 496 nets
# left 1 overflow on M4 and the router stopped with GRT-0232.
global_route -end_incremental -resistance_aware -critical_nets_percentage $eco_critical_nets \
  -allow_congestion
lassign [eco_restore_guides $saved_guides $touched] restored_nets restored_guides
puts $report "guides from before the ECO given back to $restored_nets nets ($restored_guides guides)"
# Route every net again in detail, the changed nets on their new guides and the others on their
# guides from before the ECO. With the untouched nets' wires kept, the
# router's track assignment took all 335,000 wires again, as in the routing stage, and its
# first pass had 2.1 million markers at 80 % (run top-e1, stopped there). With every wire
# taken off, the router starts as the routing stage did (run top-r3: 1 marker at its end).
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts $report "wires taken off for detailed routing: $rerouted nets"
global_connect
require_legal $build/reports/${eco_name}_legal.rpt
require_supply_pins
detailed_route -output_drc $build/reports/${eco_name}_drc.rpt -or_seed 42 -verbose 1 \
  -droute_end_iter $eco_route_passes
set markers [detailed_route_num_drvs]
puts $report "router markers after the ECO: $markers"
# Write the database before extraction, which drops the router's patches. The top-e3 layout
# was written after it with no patch, and sign-off found 30,191 M2 minimum-area markers.
write_db $build/$eco_name.odb
eco_extract ${eco_name}_after
lassign [eco_figures] worst total hold
puts $report [format "after: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (extracted, both corners)" $worst $total $hold]
report_stage_timing $build/reports/${eco_name}_after_timing.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/${eco_name}_after_electrical.rpt
set over [llength [regexp -all -inline -line {VIOLATED} [exec cat $build/reports/${eco_name}_after_electrical.rpt]]]
puts $report "after: $over pins over their slew or capacitance limits (${eco_name}_after_electrical.rpt)"
report_flat_insertion $build/reports/${eco_name}_after_flat_clock.rpt
puts $report "after: [exec tail -1 $build/reports/${eco_name}_after_flat_clock.rpt]"
close $report
puts [exec cat $build/reports/$eco_name.rpt]
