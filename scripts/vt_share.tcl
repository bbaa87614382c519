# Threshold-voltage share

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "vt_share: FAIL, no database loaded"
  puts {usage: [SLVT_LIMIT=PERCENT] openroad -exit -no_init -db DATABASE scripts/vt_share.tcl}
  exit 1
}

set limit 32.0
if {[info exists ::env(SLVT_LIMIT)]} {
  set limit $::env(SLVT_LIMIT)
}

# Count standard cells by the suffix of their master. Fill, decap, taps and end caps
# are left out, and so are macros.
set insts [$block getInsts]
puts "vt_share: counting [llength $insts] instances of [$block getName]"
set counts [dict create L 0 R 0 SL 0 SRAM 0 other 0]
set left_out 0
set others {}
foreach inst $insts {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr left_out
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
    lappend others [$master getName]
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts "vt_share: $cells standard cells, $left_out physical-only cells and macros left out"
if {$cells == 0} {
  puts "vt_share: FAIL, no standard cells found"
  exit 1
}

# Print the share of each flavour
set names [dict create L LVT R RVT SL SLVT SRAM SRAM other other]
puts [format "%-8s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
  if {$count == 0 && $flavour in {SRAM other}} continue
  puts [format "%-8s %8d %6.1f %%" [dict get $names $flavour] $count [expr {100.0 * $count / $cells}]]
}
if {[llength $others]} {
  puts "vt_share: masters without a flavour: [lrange [lsort -unique $others] 0 9]"
}

# Hold SLVT to its limit
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
set summary [format "SLVT %.1f %% of %d cells, limit %.1f %%" $slvt $cells $limit]
if {$slvt > $limit} {
  puts "vt_share: FAIL, $summary"
  exit 1
}
puts "vt_share: PASS, $summary"
