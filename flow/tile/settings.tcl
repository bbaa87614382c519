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

# Clock tree: the stage's script (flow/tile/cts.tcl) holds its own cells and sizes
set insertion_limit 165
set setup_margin 10
set hold_margin 12

# Routing
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
