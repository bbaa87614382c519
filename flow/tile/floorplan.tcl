# Tile floorplan

source flow/common/stage.tcl
source flow/tile/settings.tcl

open_stage $build/1_synth.odb $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Size a square core at the starting utilization. A side on the 0.27 um grid
# is a whole number of sites (0.054 um) and of rows (0.27 um).
set grid 0.27
set core_side [expr {ceil(sqrt($cell_area / $utilization) / $grid) * $grid}]
set die_side [expr {$core_side + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Insert well taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Order the pins along the east edge as the spine delivers them. clk and stall
# sit at the centre, the spine's inputs below them, the results above, and scan
# at the north end.
proc bus {name} {
  return [lsort -dictionary [lmap port [get_ports $name] {get_full_name $port}]]
}
set south [concat {stall rst_n ctl_valid ctl_first ctl_last} [bus ctl_shift*] [bus ctl_scale*] \
  [bus act_row*] [bus act_pixels*] [bus wgt_data*]]
set north [concat {res_valid} [bus res_data*] {scan_en} [bus scan_in*] [bus scan_out*]]

# Spread each group over its half of the edge, on M4 tracks
set track_pitch 0.048
set track_offset 0.012
set centre [expr {$die_side / 2}]
set half [expr {$centre - $core_margin - 1.0}]
proc track {y} {
  global track_pitch track_offset
  return [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
}

set pin_length 0.192
set pin_x [expr {$die_side - $pin_length / 2}]
place_pin -pin_name clk -layer $pin_layer -location [list $pin_x [track $centre]] \
  -pin_size [list $pin_length 0.024] -force_to_die_boundary
foreach group [list $south $north] direction {-1 1} {
  set step [expr {$half / [llength $group]}]
  set index 1
  foreach name $group {
    set y [track [expr {$centre + $direction * $index * $step}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $pin_x $y] \
      -pin_size [list $pin_length 0.024] -force_to_die_boundary
    incr index
  }
}

# Check that the constraints match and cover every endpoint
require_constrained $build/reports/2_floorplan_setup.rpt

# Summarize
set taps [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] $tap_cell]]
set report [open $build/reports/2_floorplan.rpt w]
puts $report [format "synthesized cell area  %.1f um2" $cell_area]
puts $report [format "core                   %.2f x %.2f um" $core_side $core_side]
puts $report [format "die                    %.2f x %.2f um" $die_side $die_side]
puts $report [format "utilization            %.1f %%" [expr {100 * $cell_area / $core_side / $core_side}]]
puts $report [format "rows                   %d" [llength [$block getRows]]]
puts $report [format "tap cells              %d" $taps]
puts $report [format "pins                   %d on %s, east edge" [llength [$block getBTerms]] $pin_layer]
close $report
puts [exec cat $build/reports/2_floorplan.rpt]

write_db $build/2_floorplan.odb
