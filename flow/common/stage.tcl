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

# Read the kit's Liberty at one corner (SS, TT or FF) for the given threshold voltages
proc read_asap7_liberty {corner flavours} {
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [glob $folder/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*] 0]
    }
  }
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
