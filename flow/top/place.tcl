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

# Fence the spine's per-row registers beside their tile row, the ring node at the west end of
# the macro row, the result queue in the stream band below the res_* pins, and the sequencer,
# aligner and the rest of the readout at the foot of the spine. The fences are drawn here, after
# the scan swap, which replaces every flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc bounds {name} {
  global dbu
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
set fences [dict create]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set spine_left [expr {[lindex [bounds u_tile_01] 2] + $macro_halo}]
set spine_right [expr {[lindex [bounds u_tile_02] 0] - $macro_halo}]
set tile_width [expr {[lindex [bounds u_tile_01] 2] - [lindex [bounds u_tile_01] 0]}]
for {set row 0} {$row < 4} {incr row} {
  lassign [bounds u_tile_${row}1] -> bottom -> top
  dict set fences spine_row_$row [list [list $spine_left [expr {$bottom - $tile_channel / 2}] $spine_right [expr {$top + $tile_channel / 2}]] \
    [list "u_distribution.g_row\[$row\]." "u_readout.g_row\[$row\]." "u_sequencer.stall_row\[$row\]" "u_reset_pipeline.tile_rst_n\[$row\]"]]
}
lassign [bounds u_act_buffer.u_set_a_0.u_macro] row_west sram_bottom -> sram_top
dict set fences ring_node [list [list $core_left $core_bottom [expr {$row_west - $pair_gap}] $sram_top] {u_ring_node.}]

# Span the result pins for the queue's fence. Its prefixes come before the readout's own.
set result_pins {}
foreach bterm [$block getBTerms] {
  if {[string match res_* [$bterm getName]]} {
    lappend result_pins [expr {double([[$bterm getBBox] xMin]) / $dbu}]
  }
}
if {[llength $result_pins] != 130} {
  utl::error FLW 17 "expected 130 res_* pins, found [llength $result_pins]"
}
set result_west [expr {[tcl::mathfunc::min {*}$result_pins] - $tile_channel}]
set result_east [expr {[tcl::mathfunc::max {*}$result_pins] + $tile_channel}]
dict set fences result_band [list [list $result_west $core_bottom $result_east [expr {$sram_bottom - $macro_halo}]] \
  {u_readout.res_ u_readout.g_slot u_readout.u_gate_head u_readout.stored_q u_readout.read_slot_q u_readout.write_slot_q u_readout.sent_q} spread]
set foot_top [expr {[lindex [bounds u_tile_01] 1] - $tile_channel / 2}]
dict set fences spine_foot [list [list [expr {$spine_left - $tile_width}] [expr {$sram_top + $macro_halo}] [expr {$spine_right + $tile_width}] $foot_top] \
  {u_sequencer. u_act_buffer.u_aligner. u_readout. u_distribution.weight_root u_distribution.u_gate_root u_reset_pipeline.}]

# Find each fence's members, the first fence whose prefix matches
proc fence_of {name} {
  global fences
  dict for {fence entry} $fences {
    foreach prefix [lindex $entry 1] {
      if {[string first $prefix $name] == 0} {
        return $fence
      }
    }
  }
  return ""
}
set members [dict create]
foreach inst [$block getInsts] {
  set fence [fence_of [string map {\\ {}} [$inst getName]]]
  if {$fence ne ""} {
    dict lappend members $fence $inst
  }
}

# Place globally with timing weights
global_placement -timing_driven -density $place_density

# Take the logic between res_ready and the queue's registers into the queue's fence as well.
# res_ready arrives late, and the placer left this logic at the foot, where the registers stood
# before the fence moved them.
set ready_cone {}
set seen [dict create]
set front [list [[$block findBTerm res_ready] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      lappend ready_cone $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}
dict lappend members result_band {*}$ready_cone
puts "fence result_band takes [llength $ready_cone] cells between res_ready and its registers"

# Move every member that the placer left outside its fence into it (see below).
# The placer's own regions diverged on these nearly empty fences (GPL-0307), so the fences are
# applied to its result, and legalization and repair follow.
set spread [dict create]
dict for {fence entry} $fences {
  if {![dict exists $members $fence]} {
    utl::error FLW 15 "fence $fence holds no cells"
  }
  lassign [lmap value [lindex $entry 0] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set moved 0
  # A member outside its box goes to the box's nearest point. The result band's members all
  # start outside it, and there they piled up on its edge: in run top-r5 they filled two 10 um
  # bins to 98 and 99 % of their area, and detailed routing stayed at 86 markers from its 15th
  # pass on, at about 10 minutes a pass. A fence marked "spread" takes its outside members over
  # the whole box instead, in the order of their places, by rank in x and in y. Spread, the
  # spine rows' registers lost their nearness to the tiles that feed them (a trial: the stall
  # register of row 3 at -96.6 ps against -25.8 ps clamped), so they stay clamped.
  set outside {}
  foreach inst [dict get $members $fence] {
    set box [$inst getBBox]
    if {[lindex $entry 2] ne "spread"} {
      set x [expr {min(max([$box xMin], $x0), $x1 - [$box getDX])}]
      set y [expr {min(max([$box yMin], $y0), $y1 - [$box getDY])}]
      if {$x != [$box xMin] || $y != [$box yMin]} {
        $inst setLocation $x $y
        incr moved
      }
    } elseif {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
      lappend outside [list $inst [$box xMin] [$box yMin]]
    }
  }
  set count [llength $outside]
  set rank 0
  foreach item [lsort -integer -index 1 $outside] {
    set inst [lindex $item 0]
    dict set spread $inst x [expr {$x0 + round(($rank + 0.5) / $count * ($x1 - $x0 - [[$inst getBBox] getDX]))}]
    incr rank
  }
  set rank 0
  foreach item [lsort -integer -index 2 $outside] {
    set inst [lindex $item 0]
    $inst setLocation [dict get $spread $inst x] \
      [expr {$y0 + round(($rank + 0.5) / $count * ($y1 - $y0 - [[$inst getBBox] getDY]))}]
    incr rank
    incr moved
  }
  puts [format "fence %-12s %5d cells, %5d moved in" $fence [llength [dict get $members $fence]] $moved]
}

# Place every other cell again around the fenced ones. The clamping moves a fence's members
# into its box but leaves the unnamed logic between them and their ports or neighbours where
# the first placement put it: on run top-e11 the inverter between u_readout.res_data[44]
# (at y = 31 um, its port at y = 0) stood at y = 174 um, behind 340 um of wire and three
# repair buffers, and the output path ran 581 ps where 475 ps were free (setup -106.8 ps
# after the ECO's first round). The members hold their boxes as fixed cells meanwhile, once
# legalized: clamped onto a box's edge they overlap, and the placer diverged (GPL-0305).
detailed_placement
set fenced {}
dict for {fence insts} $members {
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend fenced $inst
    }
  }
}
global_placement -timing_driven -density $place_density
foreach inst $fenced {
  $inst setPlacementStatus PLACED
}
puts "placed again around [llength $fenced] fenced cells"

# Stitch the scan chains by location, each core chain through its tile
source flow/common/stitch.tcl
stitch_top_chains $build/reports/5_place_chains.rpt

# Put a buffer behind every input and ahead of every output, the scan ports included, so that
# no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize, and join the new buffers and ties to the supplies
detailed_placement
global_connect
require_legal $build/reports/5_place_legal.rpt
require_macros_legal
require_supply_pins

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
