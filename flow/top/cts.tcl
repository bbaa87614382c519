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

# Size up the clock gates, which repair never resizes (ICG cells are dont_use)
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates: $gates as $clock_gate_cell"

# Build the trunk and the taps, then grow trees in LVT buffers below the row nodes, the taps,
# the clock gates and the ring clock's port
set tree_nets [build_clock_trunk clk]
set gated [gated_clock_nets]
set ring [[[$block findBTerm ring_clk] getNet] getName]
puts "clock trunk: [llength [dict get $::clock_trunk nodes]] nodes, [llength [dict get $::clock_trunk taps]] taps, [llength $gated] gated nets"
clock_tree_synthesis -clk_nets [join [concat $tree_nets $gated [list $ring]] " "] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Estimate the clock wires on M7 from here on. The trunk's long wires route on the upper
# layers, where the M5 estimate read its stages 20 % slow (probe top-t1: the far tile pins at
# 402 ps on the M7 estimate and at 377 to 396 ps on the global routes), and the trunk carries
# most of the clock's wire.
set_wire_rc -clock -layer M7
estimate_parasitics -placement

# Pad every group of registers, and each tile row with the tile's own insertion, to the latest
balance_clock_groups $build/reports/6_cts_balance.rpt
puts [exec tail -1 $build/reports/6_cts_balance.rpt]

# Put the SRAM clock pins back on their gated nets
dict for {name net} $sram_clocks {
  [[$block findInst $name] findITerm clk] connect [$block findNet $net]
}
detailed_placement
estimate_parasitics -placement

# Delay each SRAM's clock gate until the SRAM is clocked a little ahead of the registers that
# launch its address and data, because its read access then gains what the write side can
# spare. Each gate gets a chain of its own ahead of its clock pin, so that no other group's
# net carries its load.
set report [open $build/reports/6_cts_sram.rpt w]
foreach name [lsort [dict keys $sram_clocks]] {
  set gate [sram_clock_gate $name]
  set pin [[$block findInst $gate] findITerm CLK]
  lassign [sram_clock_offsets $name] launch sram
  set count [expr {int(floor(($launch - $sram - $sram_lead - $sram_window) / 25.0))}]
  set padded 0
  if {$count > 0} {
    insert_clock_delay $pin $count $name
    set padded $count
    estimate_parasitics -placement
  }
  lassign [sram_clock_offsets $name] launch after
  while {$launch - $after > $sram_lead + $sram_window && $padded < 24} {
    insert_clock_delay $pin 1 $name
    incr padded
    estimate_parasitics -placement
    lassign [sram_clock_offsets $name] launch after
  }
  puts $report [format "%-40s launch %6.1f ps, SRAM %6.1f -> %6.1f ps, lead %5.1f ps, %d delay buffers" $name $launch $sram $after \
    [expr {$launch - $after}] $padded]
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
report_flat_insertion $build/reports/6_cts_flat_clock.rpt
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
