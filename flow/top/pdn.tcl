# Top power grid

source flow/common/stage.tcl
source flow/top/settings.tcl

read_db $build/2_floorplan.odb

# Connect every cell's supply pins, the tiles' and SRAMs' too
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2 and a mesh up to M9, whose top straps are the block's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins [lindex $strap_layers end]
foreach layer $rail_layers {
  add_pdn_stripe -grid top -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
foreach layer $strap_layers width $strap_widths pitch $strap_pitches offset $strap_offsets {
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset $offset -extend_to_core_ring
}
add_pdn_connect -grid top -layers $rail_layers
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules,
# so space their cuts out
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M5 supply pins from the M6 straps that cross them
define_pdn_grid -macro -cells wce_tile -name tiles -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M6}

# Cover the SRAMs' M4 supply bars with M5 straps and join them to the M6 straps
define_pdn_grid -macro -cells $srams -name srams -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Check that the grid reaches every cell, tile and SRAM
require_supplies $supplies

write_db $build/3_pdn.odb
