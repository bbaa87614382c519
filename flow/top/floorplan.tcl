# Top floorplan

source flow/common/stage.tcl
source flow/top/settings.tcl

# Read the netlist with the tile abstract and the SRAM views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
}
read_lef $tile_views/wce_tile.lef
read_top_liberty SS
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Sum the standard cells and the macro footprints, tiles included
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core at the starting utilization and the aspect ratio, on the row grid
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $row_grid) * $row_grid}]
set core_height [expr {ceil($core_area / $core_width / $row_grid) * $row_grid}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Find the tiles and the SRAMs
set tile_master [$db findMaster wce_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_([0-3])([0-3])$} [$inst getName] -> row column]} {
    dict set tiles $row $column $inst
  }
}
if {[dict size $tiles] != 4 || [llength [concat {*}[dict values $tiles]]] != 32} {
  utl::error FLW 10 "expected 16 tiles u_tile_00 to u_tile_33"
}
proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 11 "instance $name not found"
  }
  return $inst
}

# Split the array by the spine. Every channel, the outer ones too, is one tile channel wide.
set spine_width [expr {$core_width - 4 * $tile_width - 4 * $tile_channel}]
set south_height [expr {$core_height - 4 * $tile_height - 4 * $tile_channel}]
set sram_height [microns [[$db findMaster fakeram_256x128] getHeight]]
set logic_band [expr {$south_height - $stream_band - $sram_height}]
if {$spine_width < 2 * $tile_channel || $logic_band < 2 * $tile_channel} {
  utl::error FLW 12 [format "no room for the spine (%.1f um) or the logic band (%.1f um)" $spine_width $logic_band]
}
set axis [expr {($core_left + $core_right) / 2}]
set column_x [list [expr {$core_left + $tile_channel}]]
lappend column_x [expr {[lindex $column_x 0] + $tile_width + $tile_channel}]
lappend column_x [expr {[lindex $column_x 1] + $tile_width + $spine_width}]
lappend column_x [expr {[lindex $column_x 2] + $tile_width + $tile_channel}]
set row_y {}
for {set row 0} {$row < 4} {incr row} {
  lappend row_y [expr {$core_top - $tile_channel - (4 - $row) * $tile_height - (3 - $row) * $tile_channel}]
}

# Place the tiles, pins facing the spine
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set inst [dict get $tiles $row $column]
    set orientation [expr {$column < 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -orientation $orientation \
      -location [list [snap [lindex $column_x $column] 0.054] [snap [lindex $row_y $row] $row_grid]]
  }
}

# Pair the SRAMs across their pin channels. Each channel is sized by the pins of its pair,
# and must also hold the hold buffers planned for every macro input.
set pairs {
  {u_act_buffer.u_set_a_0.u_macro u_act_buffer.u_set_b_0.u_macro}
  {u_act_buffer.u_set_a_1.u_macro u_act_buffer.u_set_b_1.u_macro}
  {u_kernel_store.u_bank_0.u_macro u_kernel_store.u_bank_1.u_macro}
  {u_act_buffer.u_set_a_2.u_macro u_act_buffer.u_set_b_2.u_macro}
  {u_act_buffer.u_set_a_3.u_macro u_act_buffer.u_set_b_3.u_macro}
}
set buffer [$db findMaster $hold_buffer]
set buffer_area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
set pair_widths {}
set pair_channels {}
set macro_inputs 0
foreach pair $pairs {
  set pins 0
  set inputs 0
  set width 0.0
  foreach name $pair {
    set master [[find_instance $name] getMaster]
    set width [expr {$width + [microns [$master getWidth]]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      incr pins
      if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
        incr inputs
      }
    }
  }
  set channel [snap [expr {$channel_per_pin * $pins}] 0.054]
  set hold_width [expr {$hold_buffers_per_input * $inputs * $buffer_area / $sram_height / $channel_fill}]
  if {$channel < $hold_width} {
    utl::error FLW 13 [format "pin channel of %s is %.1f um, hold buffers need %.1f um" [lindex $pair 0] $channel $hold_width]
  }
  puts [format "pin channel %-34s %5.1f um, %4d pins, %4d inputs, hold buffers %.1f um" [lindex $pair 0] $channel $pins $inputs $hold_width]
  lappend pair_widths [expr {$width + $channel}]
  lappend pair_channels $channel
  incr macro_inputs $inputs
}

# Centre the kernel pair on the spine and lay the activation pairs out to both sides of it,
# backs facing across the pair gaps
set sram_y [snap [expr {$core_bottom + $stream_band}] $row_grid]
set pair_x [dict create 2 [expr {$axis - [lindex $pair_widths 2] / 2}]]
dict set pair_x 1 [expr {[dict get $pair_x 2] - $pair_gap - [lindex $pair_widths 1]}]
dict set pair_x 0 [expr {[dict get $pair_x 1] - $pair_gap - [lindex $pair_widths 0]}]
dict set pair_x 3 [expr {[dict get $pair_x 2] + [lindex $pair_widths 2] + $pair_gap}]
dict set pair_x 4 [expr {[dict get $pair_x 3] + [lindex $pair_widths 3] + $pair_gap}]
foreach index {0 1 2 3 4} pair $pairs channel $pair_channels {
  lassign $pair west east
  set west_inst [find_instance $west]
  set east_inst [find_instance $east]
  set west_x [dict get $pair_x $index]
  set east_x [expr {$west_x + [microns [[$west_inst getMaster] getWidth]] + $channel}]
  place_macro -macro_name $west -orientation MY -location [list [snap $west_x 0.054] $sram_y]
  place_macro -macro_name $east -orientation R0 -location [list [snap $east_x 0.054] $sram_y]
}
set sram_top [expr {$sram_y + $sram_height}]
set row_west [dict get $pair_x 0]
set row_east [expr {[dict get $pair_x 4] + [lindex $pair_widths 4]}]
if {$row_west - $core_left < 2 * $tile_channel || $core_right - $row_east < $tile_channel} {
  utl::error FLW 14 [format "macro row %.1f to %.1f um leaves no ring node area" $row_west $row_east]
}

# Fix every macro where it stands (FIRM is DEF FIXED)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

require_macros_legal

# Cut the rows under the macros and insert well taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins. South edge, west to east: activation, weight, clk at the centre, result.
proc bus {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}
proc place_edge_pin {name layer x y} {
  if {$y == 0} {
    place_pin -pin_name $name -layer $layer -location [list $x 0.096] -pin_size {0.024 0.192}
  } else {
    place_pin -pin_name $name -layer $layer -location [list 0.096 $y] -pin_size {0.192 0.024}
  }
}
proc track {value offset} {
  return [expr {$offset + round(($value - $offset) / 0.048) * 0.048}]
}
set act_pins [concat {act_valid act_ready} [bus act_data*]]
set wgt_pins [concat {wgt_valid wgt_ready} [bus wgt_data*]]
set res_pins [concat {res_valid res_ready} [bus res_data*]]

# Spread the pins as widely as the half edge west of clk allows, on whole M5 tracks
set group_gap [expr {2 * $tile_channel}]
set west_span [expr {$axis - $core_left - 2 * $group_gap}]
set pin_pitch [expr {floor($west_span / ([llength $act_pins] + [llength $wgt_pins]) / 0.048) * 0.048}]
place_edge_pin clk $south_layer [track $axis 0.012] 0
set x [expr {$axis - $group_gap}]
foreach name [concat [lreverse $wgt_pins] [lreverse $act_pins]] {
  if {$name eq "act_data\[127\]"} {
    set x [expr {$x - $group_gap}]
  }
  place_edge_pin $name $south_layer [track $x 0.012] 0
  set x [expr {$x - $pin_pitch}]
}
set x [expr {$axis + $group_gap}]
foreach name $res_pins {
  place_edge_pin $name $south_layer [track $x 0.012] 0
  set x [expr {$x + $pin_pitch}]
}

# West edge: ring, ring scan chain and resets beside the ring node, each tile row's scan chains
# beside that row
set ring_pins [concat {ring_clk ring_rst_n ring_in_valid} [bus ring_in_data*] {ring_out_valid} [bus ring_out_data*] \
  {scan_in[32] scan_out[32]}]
set y [expr {($core_bottom + $sram_top) / 2 - [llength $ring_pins] * $pin_pitch / 2}]
foreach name $ring_pins {
  place_edge_pin $name $west_layer 0 [track $y 0.012]
  set y [expr {$y + $pin_pitch}]
}
set y [expr {($sram_top + [lindex $row_y 0]) / 2}]
foreach name {rst_n scan_en} {
  place_edge_pin $name $west_layer 0 [track $y 0.012]
  set y [expr {$y + $pin_pitch}]
}
for {set row 0} {$row < 4} {incr row} {
  set names {}
  for {set chain [expr {8 * $row}]} {$chain < 8 * $row + 8} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set y [expr {[lindex $row_y $row] + $tile_height / 2 - [llength $names] * $pin_pitch / 2}]
  foreach name $names {
    place_edge_pin $name $west_layer 0 [track $y 0.012]
    set y [expr {$y + $pin_pitch}]
  }
}

# Check that every pin stands on its edge
set edges [dict create south 0 west 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box xMin] != 0 && [$box yMin] != 0} {
    utl::error FLW 16 "pin [$bterm getName] is not on the south or west edge"
  }
  dict incr edges [expr {[$box yMin] == 0 ? "south" : "west"}]
}
puts "pins: [dict get $edges south] on the south edge, [dict get $edges west] on the west edge"

# Check that the constraints match and cover every endpoint
require_top_constrained $build/reports/2_floorplan_setup.rpt

# Summarize
set taps [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] $tap_cell]]
set report [open $build/reports/2_floorplan.rpt w]
puts $report [format "standard-cell area      %.1f um2" $cell_area]
puts $report [format "macro footprints        %.1f um2 (16 tiles, 10 SRAMs)" $macro_area]
puts $report [format "core                    %.2f x %.2f um" $core_width $core_height]
puts $report [format "die                     %.2f x %.2f um, height %.3f of width" $die_width $die_height [expr {$die_height / $die_width}]]
puts $report [format "utilization             %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]
puts $report [format "tile                    %.2f x %.2f um" $tile_width $tile_height]
puts $report [format "spine                   %.2f um" $spine_width]
puts $report [format "logic band              %.2f um" $logic_band]
puts $report [format "macro row               %.2f to %.2f um, y %.2f to %.2f um" $row_west $row_east $sram_y $sram_top]
puts $report [format "macro inputs            %d" $macro_inputs]
puts $report [format "pins                    %d south on %s, %d west on %s, pitch %.3f um" [dict get $edges south] $south_layer [dict get $edges west] $west_layer $pin_pitch]
puts $report [format "rows                    %d" [llength [$block getRows]]]
puts $report [format "tap cells               %d" $taps]
close $report
puts [exec cat $build/reports/2_floorplan.rpt]

write_db $build/2_floorplan.odb
