# Tile flow settings

set design wce_tile
set build $::env(TILE)
set sdc constraints/wce_tile.sdc
set supplies {VDD VSS}

# Floorplan
set utilization 0.58
set site asap7sc7p5t
set core_margin 2.16
set pin_layer M4
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_layers {M1 M2}
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.08

# Placement
set place_density 0.70
set signal_layers M2-M5
set clock_layers M4-M5
set top_routing_layer M5
