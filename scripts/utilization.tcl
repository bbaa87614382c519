# Core utilization

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "utilization: FAIL, no database loaded"
  puts {usage: [UTILIZATION_EXPECTED=PERCENT [UTILIZATION_TOLERANCE=POINTS]] openroad -exit -no_init -db DATABASE scripts/utilization.tcl}
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

proc area {width height} {
  global dbu
  return [expr {double($width) * $height / $dbu / $dbu}]
}

set core [$block getCoreArea]
set core_area [area [$core dx] [$core dy]]
if {$core_area <= 0} {
  puts "utilization: FAIL, [$block getName] has no core area"
  exit 1
}
puts [format "utilization: %s, core %.2f x %.2f um" [$block getName] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

# Sum master footprints. Every block master is a macro, the tiles at the top included.
# Fill, decap, taps and end caps are kept apart, because the starting utilization is set
# before any of them is placed.
set cell_area 0.0
set cells 0
set physical_area 0.0
set macro_area 0.0
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set footprint [area [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $footprint}]
    dict incr macros [$master getName]
  } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    set physical_area [expr {$physical_area + $footprint}]
  } else {
    set cell_area [expr {$cell_area + $footprint}]
    incr cells
  }
}

# Print the parts
puts [format "%-20s %12.1f um2  %6d cells" "standard cells" $cell_area $cells]
puts [format "%-20s %12.1f um2  %6d instances" macros $macro_area [tcl::mathop::+ 0 {*}[dict values $macros]]]
dict for {name count} $macros {
  puts [format "  %-18s %12s      %6d" $name "" $count]
}
puts [format "%-20s %12.1f um2  not counted" "fill, decap, taps" $physical_area]
puts [format "%-20s %12.1f um2" core $core_area]

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary [format "%.2f %%" $utilization]

# Compare with the expected value, when one is given
if {![info exists ::env(UTILIZATION_EXPECTED)]} {
  puts "utilization: $summary"
  exit 0
}
set expected $::env(UTILIZATION_EXPECTED)
set tolerance 1.0
if {[info exists ::env(UTILIZATION_TOLERANCE)]} {
  set tolerance $::env(UTILIZATION_TOLERANCE)
}
set summary [format "%s, expected %.2f +- %.2f %%" $summary $expected $tolerance]
if {abs($utilization - $expected) > $tolerance} {
  puts "utilization: FAIL, $summary"
  exit 1
}
puts "utilization: PASS, $summary"
