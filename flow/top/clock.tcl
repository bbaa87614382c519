# Top clock tree helpers

# Find the clock gate that drives an SRAM's clock pin
proc sram_clock_gate {name} {
  set net [[[ord::get_db_block] findInst $name] findITerm clk]
  return [[[[$net getNet] getFirstOutput] getInst] getName]
}

# Return the mean clock arrival at the registers that launch into an SRAM, and the SRAM's own.
# The registers are found by walking back from its inputs through logic, up to eight levels,
# because property queries on timing paths crash this OpenROAD once the tree is built.
proc sram_clock_offsets {name} {
  set block [ord::get_db_block]
  set nets {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  set flops [dict create]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        dict set flops [$inst getName] 1
      } elseif {![$master isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {[dict size $flops] == 0} {
    utl::error FLW 30 "no register launches into $name"
  }
  sta::worst_slack_cmd max
  set sum 0.0
  foreach flop [dict keys $flops] {
    set sum [expr {$sum + [get_property [get_pins $flop/CLK] arrival_max_rise]}]
  }
  return [list [expr {$sum / [dict size $flops]}] [get_property [get_pins $name/clk] arrival_max_rise]]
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
  sta::worst_slack_cmd max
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
