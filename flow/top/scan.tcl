# Top scan flop swap

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl

read_db $build/3_pdn.odb

# Swap the flops
puts "flops before: [count_flops]"
set swapped [swap_scan_flops scan_en]
set counts [count_flops]
puts "swapped $swapped flops, after: $counts"

# Check that no plain flop is left
if {[dict get $counts plain] + [dict get $counts other] > 0} {
  utl::error FLW 3 "flops without a scan twin remain: $counts"
}
require_supply_pins

set report [open $build/reports/4_scan.rpt w]
puts $report "swapped flops  $swapped"
dict for {kind count} $counts {
  puts $report [format "%-13s  %d" "$kind flops" $count]
}
close $report

write_db $build/4_scan.odb
