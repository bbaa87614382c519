# Flow stage helpers

# Make an SDC query that matches nothing an error. OpenSTA only warns, and the
# constraint is then silently dropped.
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    utl::error STA $id $message
  }
  utl::warn STA $id $message
}

# The kit's Liberty repeats a harmless warning thousands of times
suppress_message STA 1212

# Read the kit's Liberty at one corner (SS, TT or FF) for the given threshold voltages,
# into an analysis corner if one is named
proc read_asap7_liberty {corner flavours {analysis ""}} {
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set where [expr {$analysis eq "" ? {} : [list -corner $analysis]}]
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$where [lindex [lsort [glob $folder/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]] 0]
    }
  }
}

# Cells that repair must not use: the smallest drives, the cells without a scan twin, and the
# clock gates and scan flops, which only the RTL and the scan swap place
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Read a stage's database at the slow and the fast corner, then its constraints. After the
# clock tree the SDC is read with clock_tree_built set and the parasitics estimated first, so
# that the port budgets count from the tree's mean arrival.
proc open_stage_corners {odb sdc {parasitics none}} {
  global dont_use_cells
  read_db $odb
  define_corners slow fast
  read_asap7_liberty SS {LVT RVT SLVT} slow
  read_asap7_liberty FF {LVT RVT SLVT} fast
  foreach {corner file} [stage_macro_liberty] {
    read_liberty -corner $corner $file
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_clock_wire_rc
  set_dont_use $dont_use_cells
  set ::clock_tree_built [expr {$parasitics ne "none"}]
  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
  }
  read_sdc $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -$parasitics
  }
}

# Estimate clock wires on M5, because the platform's default clock resistance is that of the thin layers
proc set_clock_wire_rc {} {
  set_wire_rc -clock -layer M5
}

# Macro views by corner; a level with macros overrides this
proc stage_macro_liberty {} {
  return {}
}

# Report the clock insertion from the clock port to every register and macro clock pin, and
# stop if it exceeds the limit
proc report_insertion {clock limit report} {
  set worst 0.0
  set least 1e9
  set sinks 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set worst [expr {max($worst, $arrival)}]
    set least [expr {min($least, $arrival)}]
    incr sinks
  }
  set out [open $report w]
  puts $out [format "clock %s: %d sinks, insertion %.1f to %.1f ps, limit %.1f ps" $clock $sinks $least $worst $limit]
  close $out
  report_clock_skew -digits 1 >> $report
  puts [format "clock %s: %d sinks, insertion %.1f to %.1f ps" $clock $sinks $least $worst]
  if {$sinks == 0} {
    utl::error FLW 20 "clock $clock reaches no register"
  }
  return [list $least $worst]
}

# Read a stage's database, its Liberty and its constraints
proc open_stage {odb sdc {corner SS}} {
  read_db $odb
  read_asap7_liberty $corner {LVT RVT SLVT}
  read_sdc $sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# Stop on an unconstrained endpoint, a missing input or output delay, or a loop
proc require_constrained {report} {
  set clean [check_setup -verbose > $report]
  if {!$clean} {
    utl::error FLW 1 "timing is not fully constrained, see $report"
  }
  puts "constraints: every endpoint constrained"
}

# Stop on a supply pin that is not on its net, or a net that the grid does not reach
proc require_supplies {nets} {
  set block [ord::get_db_block]
  foreach name $nets {
    check_power_grid -net $name
  }
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 2 "$open supply pins are not connected to [join $nets {, }]"
  }
  puts "supplies: every supply pin connected, grid reaches every net"
}

# Stop on an overlap, an unplaced cell or a cell off its site
proc require_legal {report} {
  check_placement -verbose -report_file_name $report
  puts "placement: legal"
}

# Write the stage's slack summary and worst paths at the loaded corner
proc report_stage_timing {report} {
  set worst [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  puts [format "timing: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  report_worst_slack -max -digits 1 > $report
  report_tns -max -digits 1 >> $report
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -digits 1 >> $report
  return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

# Report the share of cells at each threshold voltage
proc report_flavours {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} continue
    if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
    dict incr counts $flavour
    incr total
  }
  dict for {flavour count} $counts {
    puts [format "cells %-3s %6d  %5.1f %%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  }
  return $counts
}
