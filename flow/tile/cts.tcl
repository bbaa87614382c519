# Tile clock tree

source flow/common/stage.tcl
source flow/tile/settings.tcl

open_stage_corners $build/5_place.odb $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Size up the clock gates
# Repair never resizes them because ICG cells are dont_use, and an ICGx1 behind a slow tree edge
# took up to 50 ps to reach the buffer beside it.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates: $gates as $clock_gate_cell"

# Build the tree in LVT buffers, rooted at the east edge's clock pin
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_buffer $clock_sink_buffer \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load
detailed_placement

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing $build/reports/6_cts_before_repair.rpt

# Repair setup, then hold at both corners with a margin for the top's flat timing
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
require_legal $build/reports/6_cts_legal.rpt
global_connect
require_supplies $supplies

# Report insertion, skew and timing
estimate_parasitics -placement
lassign [report_insertion clk $insertion_limit $build/reports/6_cts_clock.rpt] earliest latest
lassign [report_stage_timing $build/reports/6_cts_timing.rpt] worst total
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $build/reports/6_cts.rpt w]
puts $report [format "WNS                    %.1f ps" $worst]
puts $report [format "TNS                    %.1f ps" $total]
puts $report [format "hold WNS               %.1f ps" $hold]
puts $report [format "insertion              %.1f to %.1f ps (limit %.0f)" $earliest $latest $insertion_limit]
puts $report [format "cells                  %d" [llength [[ord::get_db_block] getInsts]]]
close $report
puts [exec cat $build/reports/6_cts.rpt]
if {$latest > $insertion_limit} {
  utl::warn FLW 21 "clock insertion $latest ps exceeds $insertion_limit ps"
}

write_db $build/6_cts.odb
