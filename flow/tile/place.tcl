# Tile placement

source flow/common/stage.tcl
source flow/tile/settings.tcl

open_stage $build/4_scan.odb $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spread the constants, one tie cell for each load
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  if {[llength [get_lib_pins -quiet */$tie]]} {
    repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie] 0]
  }
}

# Place globally with timing weights
global_placement -timing_driven -density $place_density

# Stitch the two scan chains by location
source flow/common/stitch.tcl
stitch_tile_chains $build/reports/5_place_chains.rpt

# Put a buffer behind every input and ahead of every output, the scan ports included, so that
# no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize, and connect the supplies of the new buffers
detailed_placement
require_legal $build/reports/5_place_legal.rpt
global_connect
require_supplies $supplies

# Report timing at the slow corner with placement parasitics
estimate_parasitics -placement
require_constrained $build/reports/5_place_setup.rpt
lassign [report_stage_timing $build/reports/5_place_timing.rpt] worst total
report_checks -path_delay max -from [get_ports stall] -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/reports/5_place_stall.rpt
set stall [get_property [lindex [find_timing_paths -from [get_ports stall]] 0] slack]
set flavours [report_flavours]

# Summarize
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set report [open $build/reports/5_place.rpt w]
puts $report [format "WNS at SS              %.1f ps" $worst]
puts $report [format "TNS at SS              %.1f ps" $total]
puts $report [format "stall worst slack      %.1f ps" $stall]
puts $report [format "cells                  %d" [llength [$block getInsts]]]
puts $report [format "cell area              %.1f um2, taps included" $cell_area]
puts $report [format "utilization            %.1f %%" [expr {100 * $cell_area * $dbu * $dbu / [$core dx] / [$core dy]}]]
dict for {flavour count} $flavours {
  puts $report [format "%-22s %d" "cells ${flavour}VT" $count]
}
close $report
puts [exec cat $build/reports/5_place.rpt]

write_db $build/5_place.odb
