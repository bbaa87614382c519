# Top final database

source flow/common/stage.tcl
source flow/top/settings.tcl
source flow/top/clock.tcl
source flow/top/names.tcl

# The ECO's last round
read_db $build/8_eco_3.odb
# No net may share a cell's name in the netlists and the SPEF that this stage writes
set renamed [rename_instance_named_nets]
puts "nets renamed apart from cells: $renamed"

# Fill the rows and join the fillers to the supplies. Each row takes the fillers of the
# threshold voltage of its neighbours' implant.
set filler_cells {}
foreach flavour {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_cells
global_connect
require_legal $build/reports/9_final_legal.rpt
require_supply_pins

# Write the database, layout and netlists before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $build/final_pg.v

# Extract and report both corners on the extracted parasitics
define_corners slow fast
read_asap7_liberty SS {LVT RVT SLVT} slow
read_asap7_liberty FF {LVT RVT SLVT} fast
foreach {corner file} [stage_macro_liberty] {
  read_liberty -corner $corner $file
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

lassign [report_stage_timing $build/reports/9_final_timing.rpt] worst total
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
lassign [report_insertion clk $insertion_limit $build/reports/9_final_clock.rpt] earliest latest
report_flat_insertion $build/reports/9_final_flat_clock.rpt
set report [open $build/reports/9_final.rpt w]
puts $report [format "WNS                    %.1f ps" $worst]
puts $report [format "TNS                    %.1f ps" $total]
puts $report [format "hold WNS               %.1f ps" $hold]
puts $report [format "insertion              %.1f to %.1f ps" $earliest $latest]
close $report
report_flavours
report_tile_stall $build/reports/9_final_stall.rpt
report_insertion ring_clk $insertion_limit $build/reports/9_final_ring_clock.rpt
puts [exec cat $build/reports/9_final.rpt]
