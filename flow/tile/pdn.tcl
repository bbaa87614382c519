# Tile power grid

source flow/common/stage.tcl
source flow/tile/settings.tcl

read_db $build/2_floorplan.odb

# Connect every cell's supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2 and straps on M5, whose shapes are the pins that the top joins
define_pdn_grid -name tile -voltage_domains CORE -pins $strap_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid tile -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
add_pdn_stripe -grid tile -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid tile -layers [lrange $rail_layers 0 1]
add_pdn_connect -grid tile -layers [list [lindex $rail_layers end] $strap_layer]
pdngen

# Check that the grid reaches every cell
require_supplies $supplies

set report [open $build/reports/3_pdn.rpt w]
puts $report "rails     [join $rail_layers {, }], 0.018 um at 0.54 um"
puts $report "straps    $strap_layer, $strap_width um at $strap_pitch um"
puts $report "pins      [join $supplies {, }] on $strap_layer"
puts $report "supplies  every cell connected, grid reaches every net"
close $report

write_db $build/3_pdn.odb
