# Tile final database

source flow/common/stage.tcl
source flow/tile/settings.tcl

read_db $build/8_route.odb

# Fill the rows and join the fillers to the supplies. Each row takes the fillers of the
# threshold voltage of its neighbours' implant.
set filler_cells {}
foreach flavour {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_cells
global_connect
require_legal $build/reports/9_final_legal.rpt
require_supplies $supplies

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
set report [open $build/reports/9_final.rpt w]
puts $report [format "WNS                    %.1f ps" $worst]
puts $report [format "TNS                    %.1f ps" $total]
puts $report [format "hold WNS               %.1f ps" $hold]
puts $report [format "insertion              %.1f to %.1f ps" $earliest $latest]
puts $report [format "stall worst slack      %.1f ps" [get_property [get_ports stall] slack_max]]
close $report
report_flavours
puts [exec cat $build/reports/9_final.rpt]
