# Hand-off constraints of one mode

source flow/common/stage.tcl

# Macro views by corner; a level with macros overrides this
proc handoff_macro_liberty {role} {
  return {}
}

# Read the level's settings and views at the three sign-off corners
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
source flow/$level/settings.tcl

read_db $build/final.odb
define_corners slow typical fast
foreach {corner role} {SS slow TT typical FF fast} {
  read_asap7_liberty $corner {LVT RVT SLVT} $role
  foreach view [handoff_macro_liberty $role] {
    read_liberty -corner $role $view
  }
  read_spef -corner $role $build/final.spef
}

# Read the mode's constraints as sign-off does, with the tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write them with every port budget's reference register named
write_sdc -no_timestamp $build/final_$mode.sdc
puts "constraints: $build/final_$mode.sdc, mode $mode, corners slow typical fast"
