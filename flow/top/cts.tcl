# Top clock tree

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/clock.tcl

open_stage_corners $build/5_place.odb $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Take the SRAMs off the tree while it is built. The builder would put them on the macro tree with
# the tiles, whose insertion inside the tile it balances, and clock them far from their registers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $srams} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [dict size $sram_clocks]"

# Build both trees in LVT buffers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# Put the SRAM clock pins back on their gated nets
dict for {name net} $sram_clocks {
  [[$block findInst $name] findITerm clk] connect [$block findNet $net]
}
detailed_placement

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move each SRAM's clock gate to the tree net that clocks the SRAM closest to its target, a
# little ahead of the registers that launch its address and data, because its read access
# then gains what the write side can spare
set report [open $build/reports/6_cts_sram.rpt w]
foreach name [lsort [dict keys $sram_clocks]] {
  set gate [sram_clock_gate $name]
  lassign [sram_clock_offsets $name] launch sram
  set target [expr {$launch - $sram_lead}]
  set moved [retap_clock_gate $gate [expr {$target - $sram}] $sram_tap_reach]
  estimate_parasitics -placement
  lassign [sram_clock_offsets $name] launch after
  puts $report [format "%-40s launch %6.1f ps, SRAM %6.1f -> %6.1f ps, lead %5.1f ps%s" $name $launch $sram $after \
    [expr {$launch - $after}] [expr {$moved eq "" ? "" : ", gate on $moved"}]]
}
close $report
puts [exec cat $build/reports/6_cts_sram.rpt]
report_stage_timing $build/reports/6_cts_before_repair.rpt

# Repair setup, then hold at both corners
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
global_connect
require_legal $build/reports/6_cts_legal.rpt
require_supply_pins

# Report insertion, skew and timing
estimate_parasitics -placement
lassign [report_insertion clk $insertion_limit $build/reports/6_cts_clock.rpt] earliest latest
report_insertion ring_clk $insertion_limit $build/reports/6_cts_ring_clock.rpt
lassign [report_stage_timing $build/reports/6_cts_timing.rpt] worst total
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set out [open $build/reports/6_cts.rpt w]
puts $out [format "WNS                    %.1f ps" $worst]
puts $out [format "TNS                    %.1f ps" $total]
puts $out [format "hold WNS               %.1f ps" $hold]
puts $out [format "insertion, top sinks   %.1f to %.1f ps" $earliest $latest]
puts $out [format "cells                  %d" [llength [$block getInsts]]]
close $out
report_tile_stall $build/reports/6_cts_stall.rpt
puts [exec cat $build/reports/6_cts.rpt]

write_db $build/6_cts.odb
