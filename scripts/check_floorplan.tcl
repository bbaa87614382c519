# Tile floorplan and scan check

source flow/common/scan.tcl
source flow/tile/settings.tcl

set placed $build/5_place.odb
if {[info exists ::env(PLACED_ODB)]} {
  set placed $::env(PLACED_ODB)
}
puts "checking $placed"
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc item {name pass value} {
  global failures
  puts [format "%-4s %-30s %s" [expr {$pass ? "ok" : "FAIL"}] $name $value]
  if {!$pass} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
item "square die" [expr {[$die dx] == [$die dy]}] \
  [format "%.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
item "square core" [expr {[$core dx] == [$core dy]}] \
  [format "%.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]

# Starting utilization, from the synthesized netlist as the floorplan sized it
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $build/1_synth.odb
set cell_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set starting [expr {$cell_area / $core_area}]
item "starting utilization" [expr {abs($starting - $utilization) <= 0.01}] \
  [format "%.1f %% (target %.0f %% +- 1)" [expr {100 * $starting}] [expr {100 * $utilization}]]

# Placed utilization, for the record
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "     %-30s %.1f %%" "placed utilization" [expr {100 * $placed_area / $core_area}]]

# Signal pins on the east edge, on the pin layer
set misplaced {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $bterm
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced [$bterm getName]
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_layer || [$box xMax] != [$die xMax]} {
        lappend misplaced [$bterm getName]
      }
    }
  }
}
item "signal pins east on $pin_layer" [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "misplaced: [lrange [lsort -unique $misplaced] 0 9]" : "[expr {[llength [$block getBTerms]] - [llength $supply_pins]}] pins"}]

# Supply pins on the strap layer
set layers {}
foreach bterm $supply_pins {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
}
set layers [lsort -unique $layers]
item "supply pins on $strap_layer" [expr {[llength $supply_pins] == 2 && $layers eq $strap_layer}] \
  "[lmap bterm $supply_pins {$bterm getName}] on [join $layers {, }]"

# Routing layers in the settings
set allowed {M1 M2 M3 M4 M5}
set ranges [concat [split $signal_layers -] [split $clock_layers -] $top_routing_layer]
set outside {}
foreach layer $ranges {
  if {$layer ni $allowed} {
    lappend outside $layer
  }
}
item "routing layers M1 to M5" [expr {![llength $outside] && $top_routing_layer eq "M5"}] \
  "signal $signal_layers, clock $clock_layers, top $top_routing_layer"

# Scan flops
set counts [count_flops]
item "every flop a scan flop" \
  [expr {[dict get $counts scan] > 0 && [dict get $counts plain] == 0 && [dict get $counts other] == 0}] $counts

# Follow a chain from scan_in[c] through each flop's QN to the next SI, across any buffers that
# repair has put on the way, and return its flops and the fault that stopped it, if any
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  array set visited {}
  while {1} {
    set loads {}
    set reached 0
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets current]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set reached 1
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend loads $inst
        } elseif {[string match BUF* $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$reached && ![llength $loads]} {
      return [list $flops ""]
    }
    if {[llength $loads] != 1 || $reached} {
      return [list $flops "[$net getName] feeds [llength $loads] SI pins[expr {$reached ? " and scan_out\[$chain\]" : ""}]"]
    }
    set flop [lindex $loads 0]
    if {[info exists visited([$flop getName])]} {
      return [list $flops "[$flop getName] is reached twice"]
    }
    set visited([$flop getName]) 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $flops "[$flop getName] has no QN net"]
    }
  }
}

# Scan chains, each from scan_in[c] to scan_out[c]
set chained {}
set lengths {}
foreach chain {0 1} {
  lassign [trace_chain $chain] flops fault
  item "chain $chain" [expr {$fault eq "" && [llength $flops] > 0}] \
    [expr {$fault eq "" ? "scan_in\[$chain\] to scan_out\[$chain\], [llength $flops] flops" : "broken after [llength $flops] flops: $fault"}]
  lappend lengths [llength $flops]
  foreach flop $flops {
    lappend chained [$flop getName]
  }
}
set unique [llength [lsort -unique $chained]]
item "every scan flop on one chain" \
  [expr {$unique == [llength $chained] && $unique == [dict get $counts scan]}] \
  "[llength $chained] chained, $unique distinct, [dict get $counts scan] scan flops"
item "chain lengths balanced" [expr {abs([lindex $lengths 0] - [lindex $lengths 1]) <= 2}] \
  "[join $lengths { and }] flops (at most 2 apart)"

# Scan enable of every flop and clock gate, through any buffers, on scan_en. Repair buffers the
# enable as chains up to about 40 deep, so the walk allows 200 hops.
proc enable_source {net} {
  for {set hop 0} {$hop < 200 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set off_enable {}
set enable_pins 0
array set sources {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} continue
  incr enable_pins
  set net [[$inst findITerm SE] getNet]
  set key [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {![info exists sources($key)]} {
    set sources($key) [expr {$net eq "NULL" ? "" : [enable_source $net]}]
  }
  if {$sources($key) ne "scan_en"} {
    lappend off_enable [$inst getName]
  }
}
item "SE on scan_en" [expr {![llength $off_enable] && $enable_pins > 0}] \
  [expr {[llength $off_enable] ? "[llength $off_enable] not, first [lindex $off_enable 0]" : "$enable_pins flops and clock gates"}]

# Low-Vt share
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} continue
  dict incr flavours $flavour
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt [expr {100.0 * [dict get $flavours SL] / $cells}]
item "SLVT share" [expr {$slvt <= 32.0}] [format "%.1f %% of %d cells (at most 32 %%)" $slvt $cells]

# Placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
item "every cell placed" [expr {$unplaced == 0}] "$unplaced unplaced"

# Tap distance along both wells. Rows alternate in orientation, so a cell
# shares one well with the row below and the other with the row above, and a
# tap in either of those rows or its own biases the shared well.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [$core yMin]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set row [expr {([$box yMin] - $core_bottom) / $row_height}]
  dict lappend taps $row [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc nearest {rows x} {
  global taps
  set best 1e12
  foreach row $rows {
    if {![dict exists $taps $row]} continue
    foreach tap [dict get $taps $row] {
      set best [expr {min($best, abs($tap - $x))}]
    }
  }
  return $best
}
set worst 0
set worst_cell none
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set row [expr {([$box yMin] - $core_bottom) / $row_height}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set below [nearest [list $row [expr {$row - 1}]] $x]
  set above [nearest [list $row [expr {$row + 1}]] $x]
  set distance [expr {max($below, $above)}]
  if {$distance > $worst} {
    set worst $distance
    set worst_cell [$inst getName]
  }
}
item "tap distance" [expr {[microns $worst] <= 30.0}] \
  [format "farthest %.1f um (%s), at most 30 um" [microns $worst] $worst_cell]

if {$failures} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
