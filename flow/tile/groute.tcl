# Tile global routing

source flow/common/stage.tcl
source flow/tile/settings.tcl

open_stage_corners $build/6_cts.odb $sdc placement
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Route globally and time with the routes' parasitics
global_route -congestion_report_file $build/reports/7_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $build/reports/7_groute_before_repair.rpt

# Repair on the routes, and route the changes again
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_groute_congestion_repair.rpt
require_legal $build/reports/7_groute_legal.rpt
global_connect
require_supplies $supplies

# Report
estimate_parasitics -global_routing
lassign [report_stage_timing $build/reports/7_groute_timing.rpt] worst total
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
lassign [report_insertion clk $insertion_limit $build/reports/7_groute_clock.rpt] earliest latest
set report [open $build/reports/7_groute.rpt w]
puts $report [format "WNS                    %.1f ps" $worst]
puts $report [format "TNS                    %.1f ps" $total]
puts $report [format "hold WNS               %.1f ps" $hold]
puts $report [format "insertion              %.1f to %.1f ps" $earliest $latest]
puts $report [format "stall worst slack      %.1f ps" [get_property [get_ports stall] slack_max]]
close $report
puts [exec cat $build/reports/7_groute.rpt]

write_db $build/7_groute.odb
