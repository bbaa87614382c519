# Top detailed routing

source flow/common/stage.tcl
source flow/top/settings.tcl

read_db $build/7_groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail with a fixed seed, so that a run repeats at a fixed thread count. The passes
# are bounded: the markers left after them go to the ECO stage, which repairs, legalizes and
# routes again (run top-r2 took 5 h for 51 passes, 2 to 12 min each, from pass 17 on within
# 190 to 330 markers).
set route_passes 32
detailed_route -output_drc $build/reports/8_route_drc.rpt \
  -or_seed 42 -droute_end_iter $route_passes -verbose 1
set markers [detailed_route_num_drvs]
puts "router markers: $markers"

write_db $build/8_route.odb
if {$markers > 0} {
  utl::warn FLW 22 "$markers router markers remain, see $build/reports/8_route_drc.rpt"
}
