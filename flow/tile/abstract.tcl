# Tile abstract views

source flow/common/stage.tcl
source flow/tile/settings.tcl

# Leave the spine drivers out, because write_timing_model would count them into every arc
set tile_view 1

# Load one corner alone, because with several loaded every view gets the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set source $::env(ABSTRACT_SOURCE)
read_db $build/$source.odb
read_asap7_liberty $corner {LVT RVT SLVT}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Time the routed tile on its extracted parasitics, an earlier stage on estimates
set routed [expr {$source eq "final"}]
if {$routed} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built $routed
read_sdc $sdc

# The top applies its own derates and uncertainty to every arc of the view, so take the tile's out
unset_timing_derate
set_clock_uncertainty 0 [get_clocks clk]

# Count the clock tree into the arcs once there is one
if {$routed} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the views
file mkdir $build/abstract
write_timing_model -library_name wce_tile_$role -cell_name wce_tile $build/abstract/wce_tile_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/wce_tile.lef
}
puts "abstract: $build/abstract/wce_tile_$role.lib from $source at $corner"
