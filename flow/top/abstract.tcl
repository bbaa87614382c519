# Top abstract views

source flow/common/stage.tcl
source flow/top/settings.tcl

# Leave the chip's drivers out, because write_timing_model would count them into every arc
set top_view 1

# Load one corner alone, because with several loaded every view gets the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
read_db $build/final.odb
read_top_liberty $corner
read_spef $build/final.spef

# Time the functional mode with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The chip applies its own derates, uncertainty and source latency to every arc of the view
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the views
file mkdir $build/abstract
write_timing_model -library_name wce_top_$role -cell_name wce_top $build/abstract/wce_top_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/wce_top.lef
}
puts "abstract: $build/abstract/wce_top_$role.lib at $corner, functional mode"
