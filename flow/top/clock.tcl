# Top clock tree helpers

# Find the clock gate that drives an SRAM's clock pin
proc sram_clock_gate {name} {
  set net [[[ord::get_db_block] findInst $name] findITerm clk]
  return [[[[$net getNet] getFirstOutput] getInst] getName]
}

# Return the mean clock arrival at the registers that launch into an SRAM, and the SRAM's own
proc sram_clock_offsets {name} {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact [lmap pin $inputs {get_full_name $pin}] $name/clk]
  set sum 0.0
  set count 0
  foreach path [find_timing_paths -to [get_pins $inputs] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[string first / [get_full_name $start]] < 0} continue
    set sum [expr {$sum + [get_property $start arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 30 "no register launches into $name"
  }
  return [list [expr {$sum / $count}] [get_property [get_pins $name/clk] arrival_max_rise]]
}

# Walk a clock net up through buffers and inverters to the port or gate that starts its branch
proc clock_branch_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return [[$driver getInst] getName]
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }] 0]
    set net [$input getNet]
  }
}

# Move a clock gate's input to the net of the same branch, within reach (um), whose arrival
# moves the gate by the wanted shift (ps) most closely. Return the net taken, or "" if none helps.
proc retap_clock_gate {gate shift reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $gate]
  set pin [$inst findITerm CLK]
  set current [$pin getNet]
  set root [clock_branch_root $current]
  lassign [$inst getLocation] x y
  set now [get_property [get_pins $gate/CLK] arrival_max_rise]
  set best ""
  set best_error [expr {abs($shift)}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $current} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] dx dy
    if {hypot($dx - $x, $dy - $y) > $reach * $dbu} continue
    if {[clock_branch_root $net] ne $root} continue
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set error [expr {abs($arrival - ($now + $shift))}]
    if {$error + 5.0 < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    return ""
  }
  $pin disconnect
  $pin connect $best
  return [$best getName]
}

# Report the stall's setup slack into every tile
proc report_tile_stall {report} {
  set out [open $report w]
  foreach pin [lsort [lmap pin [get_pins u_tile_*/stall] {get_full_name $pin}]] {
    puts $out [format "%-16s setup slack %7.1f ps" $pin [get_property [get_pins $pin] slack_max]]
  }
  close $out
}
