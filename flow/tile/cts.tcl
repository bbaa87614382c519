# Tile clock tree
#
# The tree is built here rather than by the stock builder, whose tree gave the slow view's clock
# tree paths of 141.2 to 199.0 ps against the plan's 165 ps (run tile-r2). Every flop sits behind
# one of the 46 clock gates. Each gate with more than 24 flops drives leaf buffers at the centres
# of its flop clusters and sits at the centre of its leaves; nearby gates share a hub, the
# largest have one of their own, and the small gates sit one stage deeper under a trunk of their
# own. Each region gets its own root at the clock pin. Groups that end early are slowed by
# smaller gates and leaves, never by delay cells. Trials c7 to c28 are in runs/tile_clock.rst;
# with this script the routed tile's slow view gives 111.1 to 160.1 ps (trial tile-c28).

source flow/common/stage.tcl
source flow/tile/settings.tcl

open_stage_corners $build/5_place.odb $sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set root_buffer BUFx12f_ASAP7_75t_L
set hub_buffer BUFx12f_ASAP7_75t_L
set small_trunk_buffer BUFx16f_ASAP7_75t_L
set small_branch_buffer BUFx12f_ASAP7_75t_L
set leaf_buffer BUFx12f_ASAP7_75t_L
set wide_leaf_buffer BUFx16f_ASAP7_75t_L
set wide_leaf_flops 32
set small_gate ICGx4_ASAP7_75t_L
set large_gate ICGx8DC_ASAP7_75t_L
set direct_flops 24
set leaf_flops 28
set gate_leaves 8
set large_gate_leaves 4
# Gates with more flops than this get a hub of their own
set lone_gate_flops 300
# Clock pin load a hub may carry (fF) and the widest group it may span (um)
set hub_load 18.0
set hub_span 25.0
set small_branch_load 12.0
set small_branch_span 20.0
# Hubs west of this line (um) get roots of their own, one for each side of this height (um)
set west_line 50.0
set west_split 45.0

# Create a clock net
proc make_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Create a clock buffer at (x, y) in dbu between two nets. Callers name the buffers apart from
# their nets: with hubs, roots and branches named as their nets, sign-off read the routed tile's
# SPEF with no parasitics on those 29 nets (trial tile-c26, routed).
proc make_clock_buffer {name master x y in_net out_net} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  if {$in_net ne "NULL"} {
    [$inst findITerm A] connect $in_net
  }
  [$inst findITerm Y] connect $out_net
  return $inst
}

# Centre of a pin's cell in dbu
proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Split a list of pins into a number of parts of equal size, cutting across the longer side of their box
proc split_pins {pins count} {
  if {$count <= 1 || [llength $pins] <= 1} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [iterm_centre $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [iterm_centre $pin] $axis] $pin]
  }
  set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
  set low [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $low / $count)}]
  return [concat [split_pins [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [split_pins [lrange $sorted $cut end] [expr {$count - $low}]]]
}

# Split gates in halves until each group's clock pin load and span are small enough
proc group_gates {pins load span} {
  set total 0.0
  set xs {}
  set ys {}
  foreach pin $pins {
    set total [expr {$total + [dict get $::gate_load [[[$pin getInst] getMaster] getName]]}]
    lassign [iterm_centre $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {[llength $pins] == 1 || ($total <= $load && $width <= $span * $::dbu)} {
    return [list $pins]
  }
  set groups {}
  foreach half [split_pins $pins 2] {
    set groups [concat $groups [group_gates $half $load $span]]
  }
  return $groups
}

# Centre of a list of pins in dbu
proc centroid {pins} {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [iterm_centre $pin] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
}

# Clock pin load of the two gate cells (fF)
set gate_load [dict create $small_gate 2.13 $large_gate 5.75]

# Take every clock gate off the port net
set port_net [[$block findBTerm clk] getNet]
set gate_pins {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    utl::error FLW 50 "unexpected load [[$iterm getInst] getName] on the clock port net"
  }
  lappend gate_pins $iterm
}
foreach iterm $gate_pins {
  $iterm disconnect
}

# Cluster each large gate's flops under leaf buffers that the gate drives itself, and place
# every gate at the centre of what it drives
set leaves 0
set tree_nets {}
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  set flops [lmap pin [$gated_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  # A gate of more flops than 8 wide leaves hold gets a leaf for every 28 flops. With at most 8
  # leaves a gate, three leaves of more than 32 flops each left 63 clock pins at 60 to 90 ps of
  # slope at TT on the routed tile (trial tile-c26 routed), over sign-off's 60 ps.
  set count [expr {min($gate_leaves, int(ceil(double([llength $flops]) / $leaf_flops)))}]
  if {[llength $flops] > $count * $wide_leaf_flops} {
    set count [expr {int(ceil(double([llength $flops]) / $leaf_flops))}]
  }
  set buffer [expr {[llength $flops] > $count * $wide_leaf_flops ? $wide_leaf_buffer : $leaf_buffer}]
  set master $small_gate
  set loads $flops
  if {[llength $flops] > $direct_flops} {
    lappend tree_nets [$gated_net getName]
    set loads {}
    set part 0
    foreach cluster [split_pins $flops $count] {
      set net [make_clock_net [$gated_net getName]_leaf_$part]
      lassign [centroid $cluster] x y
      foreach pin $cluster {
        $pin disconnect
        $pin connect $net
      }
      set leaf [make_clock_buffer [$gate getName]_leaf_$part $buffer $x $y $gated_net $net]
      lappend loads [$leaf findITerm A]
      incr part
      incr leaves
    }
    if {$count >= $large_gate_leaves} {
      set master $large_gate
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $master]
  lassign [centroid $loads] x y
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
}
puts "clock gates: [llength $gate_pins], leaf buffers: $leaves"

# Sort the gates: those with leaf buffers go on hubs next to them, fed straight from the root.
# The gates that drive their flops directly go one stage further down, because their own
# delay to the flops is short.
set large_pins {}
set small_pins {}
foreach iterm $gate_pins {
  if {[[[[$iterm getInst] findITerm GCLK] getNet] getName] in $tree_nets} {
    lappend large_pins $iterm
  } else {
    lappend small_pins $iterm
  }
}

# Give each region its own root at the clock pin, so that every long wire from the pin ends on
# few loads. A western gate with a hub of its own gets a root of its own too. A single root with
# every hub on it left 34 ps of wire and a 116 ps slope at the far hubs.
set regions [dict create east {} south_west {} north_west {}]

# Drive each group of nearby large gates from one hub at its centroid, and each of the largest
# gates from a hub of its own
set index 0
set lone_pins {}
set shared_pins {}
foreach iterm $large_pins {
  set count 0
  foreach leaf [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
    if {![$leaf isInputSignal]} continue
    incr count [expr {[llength [[[[$leaf getInst] findITerm Y] getNet] getITerms]] - 1}]
  }
  if {$count > $lone_gate_flops && [[[$iterm getInst] getMaster] getName] eq $large_gate} {
    lappend lone_pins $iterm
  } else {
    lappend shared_pins $iterm
  }
}
foreach group [concat [lmap iterm $lone_pins {list $iterm}] [group_gates $shared_pins $hub_load $hub_span]] {
  set load 0.0
  foreach iterm $group {
    set load [expr {$load + [dict get $gate_load [[[$iterm getInst] getMaster] getName]]}]
  }
  lassign [centroid $group] x y
  set region east
  if {$x < $west_line * $dbu} {
    set region [expr {$y < $west_split * $dbu ? "south_west" : "north_west"}]
    if {[llength $group] == 1 && [lsearch -exact $lone_pins [lindex $group 0]] >= 0} {
      set region lone_$index
    }
  }
  set net [make_clock_net clk_hub_$index]
  set hub [make_clock_buffer clkbuf_hub_$index $hub_buffer $x $y NULL $net]
  dict lappend regions $region [$hub findITerm A]
  foreach iterm $group {
    $iterm connect $net
  }
  puts [format "hub %2d: %d gates, %.1f fF, at %.1f %.1f um, %s" $index [llength $group] $load [expr {$x / $dbu}] [expr {$y / $dbu}] $region]
  incr index
}

# Drive the small gates through branches on one trunk of their own
set small_net [make_clock_net clk_small]
set small_loads {}
set index 0
foreach group [group_gates $small_pins $small_branch_load $small_branch_span] {
  lassign [centroid $group] x y
  set net [make_clock_net clk_small_$index]
  set branch [make_clock_buffer clkbuf_small_$index $small_branch_buffer $x $y $small_net $net]
  lappend small_loads [$branch findITerm A]
  foreach iterm $group {
    $iterm connect $net
  }
  incr index
}
lassign [centroid $small_loads] x y
set trunk [make_clock_buffer clkbuf_small $small_trunk_buffer $x $y NULL $small_net]
dict lappend regions east [$trunk findITerm A]
puts [format "small gates: %d on %d branches, trunk at %.1f %.1f um" [llength $small_pins] [llength $small_loads] [expr {$x / $dbu}] [expr {$y / $dbu}]]

# Place the roots beside the clock pin
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set offset 0
dict for {region loads} $regions {
  if {![llength $loads]} continue
  set net [make_clock_net clk_root_$region]
  make_clock_buffer clkbuf_root_$region $root_buffer [expr {[$pin_box xMin] - 4.0 * $dbu}] [expr {[$pin_box yMin] + $offset * $dbu}] $port_net $net
  foreach iterm $loads {
    $iterm connect $net
  }
  puts "root $region: [llength $loads] loads"
  incr offset 1
}
detailed_placement

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance by sizing: step down the gate, then the leaf buffers, of every group that ends more
# than the window ahead of the latest flop. The window is tight because most hold buffers go on
# scan paths between neighbouring flops of different gates.
set balance_window 15.0
# Slope limit at the slow corner (ps), about 48 ps at the typical one
set slope_limit 70.0
set gate_steps [dict create ICGx8DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L \
  ICGx5p33DC_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L]
set leaf_steps [dict create BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L]

# Report the latest flop below a gate
proc group_latest {gate} {
  set latest 0.0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      foreach flop [[[$load findITerm Y] getNet] getITerms] {
        if {[$flop isInputSignal]} {
          set latest [expr {max($latest, [get_property [get_pins [[$flop getInst] getName]/CLK] arrival_max_rise])}]
        }
      }
    } else {
      set latest [expr {max($latest, [get_property [get_pins [$load getName]/CLK] arrival_max_rise])}]
    }
  }
  return $latest
}

# Report the worst slope at the clock pins below a gate
proc group_slope {gate} {
  set worst 0.0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set worst [expr {max($worst, [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] slew_max])}]
    if {[string match BUF* [[$load getMaster] getName]]} {
      foreach flop [[[$load findITerm Y] getNet] getITerms] {
        if {[$flop isInputSignal]} {
          set worst [expr {max($worst, [get_property [get_pins [[$flop getInst] getName]/CLK] slew_max])}]
        }
      }
    }
  }
  return $worst
}

set frozen [dict create]
for {set round 0} {$round < 5} {incr round} {
  set latest 0.0
  set groups {}
  foreach iterm $gate_pins {
    set gate [$iterm getInst]
    set value [group_latest $gate]
    lappend groups [list $gate $value]
    set latest [expr {max($latest, $value)}]
  }
  set changes [dict create]
  foreach entry $groups {
    lassign $entry gate value
    if {$value >= $latest - $balance_window || [dict exists $frozen [$gate getName]]} continue
    set master [[$gate getMaster] getName]
    if {[dict exists $gate_steps $master]} {
      dict lappend changes [$gate getName] $gate $master
      $gate swapMaster [[ord::get_db] findMaster [dict get $gate_steps $master]]
      continue
    }
    foreach leaf [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$leaf isInputSignal]} continue
      set buffer [$leaf getInst]
      set name [[$buffer getMaster] getName]
      if {[dict exists $leaf_steps $name]} {
        dict lappend changes [$gate getName] $buffer $name
        $buffer swapMaster [[ord::get_db] findMaster [dict get $leaf_steps $name]]
      }
    }
  }
  if {[dict size $changes] == 0} {
    puts [format "balance round %d: latest group %.1f ps, nothing to size" $round $latest]
    break
  }
  estimate_parasitics -placement

  # Undo a step that leaves a clock pin slope above the limit, and size that group no further
  set undone 0
  dict for {name steps} $changes {
    set gate [$block findInst $name]
    if {[group_slope $gate] <= $slope_limit} continue
    foreach {inst master} $steps {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    dict set frozen $name 1
    incr undone
  }
  if {$undone} {
    estimate_parasitics -placement
  }
  puts [format "balance round %d: latest group %.1f ps, %d groups sized down, %d of them undone for their slope" \
    $round $latest [dict size $changes] $undone]
}
report_insertion clk $insertion_limit $build/reports/6_cts_clock_before_repair.rpt
report_stage_timing $build/reports/6_cts_before_repair.rpt

# Repair setup, then hold at both corners with a margin for the top's flat timing
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
require_legal $build/reports/6_cts_legal.rpt
global_connect
require_supplies $supplies

# Report insertion, skew and timing
estimate_parasitics -placement
lassign [report_insertion clk $insertion_limit $build/reports/6_cts_clock.rpt] earliest latest
lassign [report_stage_timing $build/reports/6_cts_timing.rpt] worst total
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $build/reports/6_cts.rpt w]
puts $report [format "WNS                    %.1f ps" $worst]
puts $report [format "TNS                    %.1f ps" $total]
puts $report [format "hold WNS               %.1f ps" $hold]
puts $report [format "insertion              %.1f to %.1f ps (limit %.0f)" $earliest $latest $insertion_limit]
puts $report [format "cells                  %d" [llength [$block getInsts]]]
close $report
puts [exec cat $build/reports/6_cts.rpt]
if {$latest > $insertion_limit} {
  utl::warn FLW 21 "clock insertion $latest ps exceeds $insertion_limit ps"
}

write_db $build/6_cts.odb
