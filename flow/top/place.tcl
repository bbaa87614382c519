# Top placement

source flow/common/stage.tcl
source flow/top/settings.tcl

open_top_stage $build/4_scan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spread the constants, one tie cell for each load
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  if {[llength [get_lib_pins -quiet */$tie]]} {
    repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie] 0]
  }
}

# Place globally with timing weights
global_placement -timing_driven -density $place_density

# Release the fences once their members stand. Repair buffers join no group, and the legalizer
# would push every buffer that lands in a fence tens of microns out of it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize, and join the new buffers and ties to the supplies
detailed_placement
global_connect
require_legal $build/reports/5_place_legal.rpt
require_macros_legal
require_supplies $supplies

# Report timing at the slow corner with placement parasitics
estimate_parasitics -placement
require_top_constrained $build/reports/5_place_setup.rpt
report_stage_timing $build/reports/5_place_timing.rpt

# Report the stall into every tile, the SRAM reads and the aligner
set report [open $build/reports/5_place_stall.rpt w]
foreach pin [lsort [lmap pin [get_pins u_tile_*/stall] {get_full_name $pin}]] {
  puts $report [format "%-16s setup slack %7.1f ps" $pin [get_property [get_pins $pin] slack_max]]
}
close $report
puts [exec cat $build/reports/5_place_stall.rpt]
report_checks -path_delay max -to [get_pins u_tile_*/stall] -group_path_count 4 \
  -fields {slew cap fanout} -digits 1 >> $build/reports/5_place_stall.rpt
report_checks -path_delay max -through [get_pins u_*.u_macro/rd_out*] -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $build/reports/5_place_sram.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells u_act_buffer.u_aligner.*] -filter "direction == input"] \
  -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/5_place_aligner.rpt
report_flavours
report_design_area

write_db $build/5_place.odb
write_def $build/5_place.def
