# Flat timing across the hierarchy

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
cd $root

# Return an environment setting or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs and limits
# Paths count from the repository root. FLAT_LEVEL=tile times the tile alone against its own
# budget. A run with FLAT_SKEW_LIMIT=1, or with FLAT_TOP_SPEF set to the tile's SPEF, must print
# FLAT TIMING FAIL and exit 1.
set level [setting FLAT_LEVEL top]
set build [setting FLAT_BUILD build]
set out [file normalize [setting FLAT_OUT $build/flat]]
set top_netlist [setting FLAT_TOP_NETLIST $build/wce_top/final.v]
set top_spef [setting FLAT_TOP_SPEF $build/wce_top/final.spef]
set tile_netlist [setting FLAT_TILE_NETLIST $build/wce_tile/final.v]
set tile_spef [setting FLAT_TILE_SPEF $build/wce_tile/final.spef]
set insertion_limit [setting FLAT_INSERTION_LIMIT [dict get {top 595 tile 165} $level]]
set skew_limit [setting FLAT_SKEW_LIMIT 100]
set modes {func shift}
set corners {SS FF}
set tiles_expected 16
file mkdir $out

if {$level eq "tile"} {
  set design wce_tile
  set sdc_files {func constraints/wce_tile.sdc shift constraints/wce_tile.sdc}
} else {
  set design wce_top
  set sdc_files {func constraints/wce_top_func.sdc shift constraints/wce_top_shift.sdc}
}

set started [clock milliseconds]

# Print a progress line with the time since the start
proc progress {text} {
  puts [format "%6.1f s  %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
  flush stdout
}

# Return the design that a SPEF describes
proc spef_design {file} {
  set stream [open $file]
  set text [read $stream 4096]
  close $stream
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $text -> name]} {
    error "$file has no *DESIGN line"
  }
  return $name
}

# Split a SPEF into its header, its name map and its net blocks
proc split_spef {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set first [string first "\n*D_NET " $text]
  if {$first < 0} {
    error "$file holds no nets"
  }
  set header [string range $text 0 $first]
  set names [dict create]
  set map [string first "\n*NAME_MAP" $header]
  if {$map >= 0} {
    foreach {- id name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)\s*$} [string range $header $map end]] {
      dict set names $id $name
    }
  }
  set blocks {}
  set position [expr {$first + 1}]
  set length [string length $text]
  while {$position < $length} {
    set next [string first "\n*D_NET " $text $position]
    if {$next < 0} {
      set next $length
    }
    lappend blocks [string range $text $position $next]
    set position [expr {$next + 1}]
  }
  return [list $header $names $blocks]
}

# Expand a name-map reference such as *12 or *12:A
proc unmap {token names} {
  if {[regexp {^\*(\d+)(.*)$} $token -> id rest] && [dict exists $names $id]} {
    return [dict get $names $id]$rest
  }
  return $token
}

# Parse one net block into its name, total capacitance, ports, pins, capacitors and resistors
proc parse_net {block names} {
  set net [dict create name "" total 0 ports {} pins {} caps {} resistors {}]
  set section ""
  foreach line [split $block "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} continue
    set first [lindex $words 0]
    switch -- $first {
      *D_NET {
        dict set net name [unmap [lindex $words 1] $names]
        dict set net total [lindex $words 2]
      }
      *CONN - *CAP - *RES {
        set section $first
      }
      *END - *N {}
      *P - *I {
        dict lappend net [expr {$first eq "*P" ? "ports" : "pins"}] \
          [list [unmap [lindex $words 1] $names] [lrange $words 2 end]]
      }
      default {
        set nodes [lmap word [lrange $words 1 end-1] {unmap $word $names}]
        if {$section eq "*CAP" && [llength $nodes] in {1 2}} {
          dict lappend net caps [list $nodes [lindex $words end]]
        } elseif {$section eq "*RES" && [llength $nodes] == 2} {
          dict lappend net resistors [list $nodes [lindex $words end]]
        } else {
          error "unparsed SPEF line in net [dict get $net name]: $line"
        }
      }
    }
  }
  return $net
}

# Escape each hierarchy divider in a tile's flat name, so that only the tile's path divides it
proc escape_divider {name} {
  return [string map [list \x01 {\/}] [string map {/ {\/}} [string map [list {\/} \x01] $name]]]
}

# Join a top net with the tile port nets behind its tile pins into one net block, in the top's
# units. Every tile node is renamed into the top net: the port becomes internal node base, node k
# of the tile net becomes base + k + 1, and an instance pin gets the tile's path. A coupling
# capacitor of the tile is kept as a grounded one, as OpenSTA reads it without crosstalk analysis.
proc join_net {top tile_nets tile_pins capacitance_scale resistance_scale} {
  set name [dict get $top name]
  set total [dict get $top total]
  set ports [dict get $top ports]
  set pins {}
  set caps {}
  set resistors {}
  set renamed [dict create]
  set base 1000000
  foreach pin [dict get $top pins] {
    lassign [split [lindex $pin 0] :] instance port
    if {[dict exists $tile_pins [lindex $pin 0]]} {
      dict set renamed [lindex $pin 0] $name:$base
      set tile_net [dict get $tile_nets [string map {\\ ""} $port]]
      set total [expr {$total + [dict get $tile_net total] * $capacitance_scale}]
      set own [dict create [lindex [lindex [dict get $tile_net ports] 0] 0] $name:$base]
      foreach inner [dict get $tile_net pins] {
        set path $instance/[escape_divider [lindex $inner 0]]
        dict set own [lindex $inner 0] $path
        lappend pins [list $path [lindex $inner 1]]
      }
      set tile_name [dict get $tile_net name]
      set rename_tile [list apply {{own tile_name base name node} {
        if {[dict exists $own $node]} {
          return [dict get $own $node]
        }
        if {[regexp {^(.*):(\d+)$} $node -> prefix index] && $prefix eq $tile_name} {
          return $name:[expr {$base + $index + 1}]
        }
        return ""
      }} $own $tile_name $base $name]
      foreach cap [dict get $tile_net caps] {
        set nodes [lmap node [lindex $cap 0] {{*}$rename_tile $node}]
        lappend caps [list [lsearch -all -inline -not -exact $nodes ""] [expr {[lindex $cap 1] * $capacitance_scale}]]
      }
      foreach resistor [dict get $tile_net resistors] {
        lappend resistors [list [lmap node [lindex $resistor 0] {{*}$rename_tile $node}] [expr {[lindex $resistor 1] * $resistance_scale}]]
      }
      incr base 1000000
    } else {
      lappend pins $pin
    }
  }
  foreach cap [dict get $top caps] {
    set nodes [lmap node [lindex $cap 0] {expr {[dict exists $renamed $node] ? [dict get $renamed $node] : $node}}]
    lappend caps [list $nodes [lindex $cap 1]]
  }
  foreach resistor [dict get $top resistors] {
    set nodes [lmap node [lindex $resistor 0] {expr {[dict exists $renamed $node] ? [dict get $renamed $node] : $node}}]
    lappend resistors [list $nodes [lindex $resistor 1]]
  }

  # Write the joined block
  set text "*D_NET $name $total\n*CONN\n"
  foreach port $ports {
    append text "*P [lindex $port 0] [join [lindex $port 1]]\n"
  }
  foreach pin $pins {
    append text "*I [lindex $pin 0] [join [lindex $pin 1]]\n"
  }
  append text "*CAP\n"
  set count 0
  foreach cap $caps {
    if {[lindex $cap 0] eq ""} {
      error "net $name: a capacitor of the tile's port net is on no node of that net"
    }
    append text "[incr count] [join [lindex $cap 0]] [lindex $cap 1]\n"
  }
  append text "*RES\n"
  set count 0
  foreach resistor $resistors {
    if {"" in [lindex $resistor 0]} {
      error "net $name: a resistor of the tile's port net ends on no node of that net"
    }
    append text "[incr count] [join [lindex $resistor 0]] [lindex $resistor 1]\n"
  }
  append text "*END\n\n"
  return $text
}

# ---------------------------------------------------------------------------------------------
# One session: one mode at one corner
if {[info exists ::env(FLAT_SESSION)]} {
  lassign $::env(FLAT_SESSION) mode corner
  set role [dict get {SS slow FF fast} $corner]
  set name ${mode}_$corner

  # Make a query that matches nothing an error, because OpenSTA only warns and drops the constraint
  proc ::sta::sta_warn {msg_id msg} {
    if {[string match "*not found*" $msg]} {
      error "STA-$msg_id $msg"
    }
    ::sta::report_warn $msg_id $msg
  }
  suppress_msg 1212

  # Read the kit's cells at this corner, then the SRAMs' typical views
  progress "reading Liberty at $corner"
  set lib_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_folder/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]] 0]
    }
  }
  if {$level eq "top"} {
    read_liberty $lib_folder/fakeram_256x128.lib
    read_liberty $lib_folder/fakeram7_256x256.lib
  }

  # Link the top with every tile as its routed netlist
  progress "reading netlists"
  read_verilog $tile_netlist
  if {$level eq "top"} {
    read_verilog $top_netlist
  }
  link_design $design
  set tiles {}
  if {$level eq "top"} {
    foreach cell [get_cells -filter "ref_name == wce_tile" *] {
      if {![get_property $cell is_hierarchical]} {
        error "[get_full_name $cell] is linked to a Liberty cell, not to the tile's netlist"
      }
      lappend tiles [get_full_name $cell]
    }
    set tiles [lsort $tiles]
    if {[llength $tiles] != $tiles_expected} {
      error "found [llength $tiles] tile instances, expected $tiles_expected"
    }
  }
  progress "linked $design: [llength [get_cells -hierarchical *]] instances, [llength $tiles] tiles"

  # Read the parasitics: the top with its joined edge nets, then each tile's inner nets
  if {$level eq "top"} {
    foreach file [list $out/wce_top_joined.spef $out/wce_tile_inner.spef] {
      if {![file readable $file]} {
        error "missing $file, which the run without FLAT_SESSION writes"
      }
    }
    progress "reading $out/wce_top_joined.spef"
    read_spef $out/wce_top_joined.spef
    foreach tile $tiles {
      progress "reading $out/wce_tile_inner.spef into $tile"
      read_spef -path $tile $out/wce_tile_inner.spef
    }
  } else {
    read_spef $tile_spef
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unparsed parasitic annotation report"
  }

  # Leave out a driver whose net reaches no load, such as a tile output that the top leaves open
  set listed [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation] 1]
  set unloaded 0
  foreach driver [split [string trim $listed] "\n"] {
    set driver [string trim $driver]
    set pin [sta::find_pin $driver]
    if {$pin in {"" NULL}} {
      error "unparsed driver $driver in the parasitic annotation report"
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    if {![$edges has_next]} {
      incr unloaded
    }
    $edges finish
  }
  set unannotated [expr {$unannotated - $unloaded}]
  progress "parasitics: $unannotated loaded drivers unannotated ($unloaded without load left out), $partial partially"

  # Read the constraints as sign-off does, after the tree
  progress "reading [dict get $sdc_files $mode]"
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $role
  set ::clock_tree_built 1
  read_sdc [dict get $sdc_files $mode]
  set_propagated_clock [all_clocks]

  # OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift mode the clock
  # would stop at every gate. Move the case value from scan_en to the scan flops' SE pins, and
  # drop the gates' checks on ENA and SE, which a gate held open does not have.
  if {$mode eq "shift"} {
    set flop_enables {}
    foreach pin [get_pins -hierarchical */SE] {
      if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend flop_enables $pin
      }
    }
    if {[llength $flop_enables] == 0} {
      error "no scan flop found for shift mode"
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $flop_enables
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
    set_disable_timing -from CLK -to ENA $gates
    set_disable_timing -from CLK -to SE $gates
    progress "shift: scan_en held at 1 on [llength $flop_enables] scan flops instead of the port, [llength $gates] gates open"
  }

  # The scan flop's Liberty conditions its checks on D with !SE and those on SI with SE, but adds
  # an unconditioned default of each, which OpenSTA times whatever SE holds. Each mode holds every
  # scan enable constant (func: scan_en at 0 by the constraints, shift: 1 on the flops above), so
  # the input that the flop's multiplexer leaves unselected has no check here: SI in func, D in
  # shift. Both are timed in the other mode. The session stops unless every scan flop's SE reads
  # that constant, which is the proof that the input is unselected.
  set held [dict get {func 0 shift 1} $mode]
  set unselected [dict get {func SI shift D} $mode]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
  if {[llength $scan_flops] == 0} {
    error "no scan flop found"
  }
  foreach flop $scan_flops {
    set enable [get_pins [get_full_name $flop]/SE]
    set value [sta::pin_sim_logic_value $enable]
    if {$value ne $held} {
      error "scan enable [get_full_name $enable] reads '$value' in $mode mode, expected $held"
    }
  }
  set_disable_timing -from CLK -to $unselected $scan_flops
  progress "$mode: SE held at $held on [llength $scan_flops] scan flops, their $unselected checks left out"

  # Time every path, inside the tiles too
  progress "timing every path"
  set results [dict create unannotated $unannotated partially_annotated $partial]
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20} {
      error "no constrained $check paths"
    }
    dict set results ${check}_wns [sta::time_sta_ui $worst]
    dict set results ${check}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    progress [format "%s WNS %.1f ps, TNS %.1f ps" $check [dict get $results ${check}_wns] [dict get $results ${check}_tns]]
  }

  # Collect the clock sinks: every flop and SRAM clock pin on clk
  set sinks [all_registers -clock clk -edge_triggered -clock_pins]
  if {$level eq "top"} {
    set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
    if {[llength $srams] != 10} {
      error "found [llength $srams] SRAM macros, expected 10"
    }
    foreach sram $srams {
      lappend sinks [get_pins [get_full_name $sram]/clk]
    }
  }

  # Measure the insertion from the clk port to each sink
  # Arrivals are late and derated. The skew is their spread over every sink, tiles and SRAMs included.
  set earliest ""
  set latest ""
  set unclocked {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest [list [get_full_name $pin] $arrival]
    }
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
      set latest [list [get_full_name $pin] $arrival]
    }
  }
  if {[llength $unclocked]} {
    error "[llength $unclocked] of [llength $sinks] clock sinks get no clock, first [lindex $unclocked 0]"
  }
  dict set results sinks [llength $sinks]
  dict set results insertion_min [lindex $earliest 1]
  dict set results insertion_max [lindex $latest 1]
  dict set results skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  dict set results earliest_sink [lindex $earliest 0]
  dict set results latest_sink [lindex $latest 0]
  progress [format "insertion %.1f to %.1f ps over %d sinks, skew %.1f ps" \
    [lindex $earliest 1] [lindex $latest 1] [llength $sinks] [dict get $results skew]]

  # Find the stall's worst paths into each tile
  # In shift mode every gate is open and the stall has no path, so only the functional mode has them.
  if {$mode ne "func"} {
    set stall_inputs {}
  } elseif {$level eq "top"} {
    set stall_inputs [lmap tile $tiles {list $tile [get_pins $tile/stall]}]
  } else {
    set stall_inputs [list [list wce_tile [get_ports stall]]]
  }
  foreach input $stall_inputs {
    lassign $input tile through
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -through $through -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        error "no $check path through [get_full_name $through]"
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        error "no $check slack through [get_full_name $through]"
      }
      dict set results stall_$check/$tile $slack
      dict set results stall_${check}_start/$tile [regsub {/[^/]+$} [get_full_name [get_property $end startpoint]] {}]
      dict set results stall_${check}_end/$tile [get_full_name [get_property $end endpoint]]
    }
    progress [format "stall into %s: setup %.1f ps, hold %.1f ps" $tile \
      [dict get $results stall_setup/$tile] [dict get $results stall_hold/$tile]]
  }

  # Write the report
  set report [open $out/$name.rpt w]
  puts $report "Flat timing of $design, mode $mode, corner $corner ($role)"
  puts $report ""
  foreach {label key} {"setup WNS" setup_wns "setup TNS" setup_tns "hold WNS" hold_wns "hold TNS" hold_tns} {
    puts $report [format "%-22s %10.1f ps" $label [dict get $results $key]]
  }
  puts $report [format "%-22s %10d" "clock sinks" [dict get $results sinks]]
  puts $report [format "%-22s %10.1f ps  %s" "earliest insertion" [dict get $results insertion_min] [dict get $results earliest_sink]]
  puts $report [format "%-22s %10.1f ps  %s" "latest insertion" [dict get $results insertion_max] [dict get $results latest_sink]]
  puts $report [format "%-22s %10.1f ps" "skew" [dict get $results skew]]
  puts $report ""
  if {[llength $stall_inputs]} {
    puts $report [format "%-12s %10s %10s  %s" "stall into" "setup" "hold" "worst setup path"]
  }
  foreach input $stall_inputs {
    set tile [lindex $input 0]
    puts $report [format "%-12s %10.1f %10.1f  %s -> %s" $tile [dict get $results stall_setup/$tile] \
      [dict get $results stall_hold/$tile] [dict get $results stall_setup_start/$tile] [dict get $results stall_setup_end/$tile]]
  }
  puts $report ""
  puts $report $annotation
  close $report

  # Append the worst paths and the clock skew
  sta::redirect_file_append_begin $out/$name.rpt
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -format full_clock_expanded -digits 1
  report_clock_skew -digits 1
  foreach {check side} [expr {[llength $stall_inputs] ? {setup max hold min} : {}}] {
    set worst ""
    foreach input $stall_inputs {
      if {$worst eq "" || [dict get $results stall_$check/[lindex $input 0]] < [dict get $results stall_$check/[lindex $worst 0]]} {
        set worst $input
      }
    }
    report_checks -through [lindex $worst 1] -path_delay $side -format full_clock_expanded -digits 1
  }
  sta::redirect_file_end

  # Hand the figures to the summary
  set stream [open $out/$name.result w]
  dict for {key value} $results {
    puts $stream [list $key $value]
  }
  close $stream
  progress "wrote $out/$name.rpt"
  exit 0
}

# ---------------------------------------------------------------------------------------------
# Run one session for each mode and corner, at most FLAT_JOBS at a time
# A session of the full top holds about 10 GB, so two run at a time unless told otherwise.
set jobs [setting FLAT_JOBS 2]
set run [setting FLAT_RUN $build]
set stall_document [setting FLAT_STALL_DOCUMENT runs/stall_slack.rst]
puts "flat timing of $design from run $run, reports in $out"

# Check the inputs
set inputs [list $tile_netlist $tile_spef]
if {$level eq "top"} {
  lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FLAT TIMING FAIL: missing input $file"
    exit 1
  }
}
foreach {file wanted} [list $tile_spef wce_tile {*}[expr {$level eq "top" ? [list $top_spef wce_top] : {}}]] {
  if {[spef_design $file] ne $wanted} {
    puts "FLAT TIMING FAIL: $file is a SPEF of [spef_design $file], not of $wanted"
    exit 1
  }
}

# Join the levels' parasitics
# OpenSTA keeps one parasitic network for each flat net, and for a net that crosses a tile's edge
# that is the top's, which ends at the tile pin. The tile's wire from that pin to its cells would
# then be lost, on the clock and the stall among others. Each such net of the top is therefore
# joined with the tile's port net into one network, and the tile's other nets are read per instance.
if {$level eq "top"} {
  progress "joining $top_spef with $tile_spef"
  lassign [split_spef $tile_spef] tile_header tile_names tile_blocks
  set tile_nets [dict create]
  set inner [open $out/wce_tile_inner.spef w]
  puts -nonewline $inner $tile_header
  foreach block $tile_blocks {
    if {[string first "\n*P " $block] < 0} {
      puts -nonewline $inner $block
      continue
    }
    set net [parse_net $block $tile_names]
    if {[llength [dict get $net ports]] != 1} {
      puts "FLAT TIMING FAIL: tile net [dict get $net name] joins [llength [dict get $net ports]] ports"
      exit 1
    }
    dict set tile_nets [string map {\\ ""} [lindex [lindex [dict get $net ports] 0] 0]] $net
  }
  close $inner
  unset tile_blocks

  lassign [split_spef $top_spef] top_header top_names top_blocks
  foreach key {DIVIDER DELIMITER} {
    if {![regexp -line "^\\*$key\\s+(\\S+)" $top_header -> top_value] || ![regexp -line "^\\*$key\\s+(\\S+)" $tile_header -> tile_value]
        || $top_value ne $tile_value} {
      puts "FLAT TIMING FAIL: the two SPEFs differ in *$key, or lack it"
      exit 1
    }
  }

  # Scale the tile's capacitance and resistance into the top's units
  set scales [dict create]
  foreach {key units} {C_UNIT {FF 1e-15 PF 1e-12} R_UNIT {OHM 1 KOHM 1e3}} {
    foreach header [list $top_header $tile_header] side {top tile} {
      if {![regexp -line "^\\*$key\\s+(\\S+)\\s+(\\S+)" $header -> value unit] || ![dict exists $units $unit]} {
        puts "FLAT TIMING FAIL: the $side SPEF has no *$key in [dict keys $units]"
        exit 1
      }
      dict set scales $key $side [expr {$value * [dict get $units $unit]}]
    }
    dict set scales $key [expr {[dict get $scales $key tile] / [dict get $scales $key top]}]
  }
  set capacitance_scale [dict get $scales C_UNIT]
  set resistance_scale [dict get $scales R_UNIT]

  # Find the tile instances in the top's netlist, and their names in the SPEF
  set stream [open $top_netlist]
  set instances [lmap {- name} [regexp -all -inline {\n\s*wce_tile\s+(\S+)\s*\(} [read $stream]] {set name}]
  close $stream
  set markers [lmap name $instances {string cat $name :}]
  dict for {id name} $top_names {
    if {$name in $instances} {
      lappend markers "*$id:"
    }
  }

  set joined [open $out/wce_top_joined.spef w]
  puts -nonewline $joined $top_header
  set tile_pins [dict create]
  set joined_nets 0
  set open_pins {}
  foreach block $top_blocks {
    set marked 0
    foreach marker $markers {
      if {[string first $marker $block] >= 0} {
        set marked 1
        break
      }
    }
    if {!$marked} {
      puts -nonewline $joined $block
      continue
    }
    set net [parse_net $block $top_names]
    set own_pins [dict create]
    foreach pin [dict get $net pins] {
      lassign [split [lindex $pin 0] :] instance port
      if {$instance ni $instances} continue
      if {[dict exists $tile_nets [string map {\\ ""} $port]]} {
        dict set own_pins [lindex $pin 0] 1
        dict set tile_pins $instance 1
      } else {
        lappend open_pins [lindex $pin 0]
      }
    }
    puts -nonewline $joined [join_net $net $tile_nets $own_pins $capacitance_scale $resistance_scale]
    incr joined_nets
  }
  close $joined
  unset top_blocks
  if {[dict size $tile_pins] != $tiles_expected} {
    puts "FLAT TIMING FAIL: the top's SPEF joins [dict size $tile_pins] tiles, expected $tiles_expected"
    exit 1
  }
  progress "joined $joined_nets nets across [dict size $tile_pins] tile edges"
  if {[llength $open_pins]} {
    progress "[llength $open_pins] tile pins have no net inside the tile: [lrange $open_pins 0 7]"
  }
}

set queue {}
foreach mode $modes {
  foreach corner $corners {
    lappend queue [list $mode $corner]
  }
}
set sessions [dict create]
set running 0

# Start the next session in the queue
proc start_session {} {
  global queue script out running sessions
  set session [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [join $session _]
  file delete $out/$name.result
  set ::env(FLAT_SESSION) $session
  set channel [open |[list sta -no_init -no_splash -threads 1 -exit $script 2>@1] r]
  unset ::env(FLAT_SESSION)
  fconfigure $channel -blocking 0 -buffering line
  set log [open $out/$name.log w]
  fileevent $channel readable [list read_session $channel $name $log]
  dict set sessions $name start [clock milliseconds]
  dict set sessions $name spef_warnings 0
  incr running
  puts "$name: started"
}

# Echo a session's progress, and on its end record its status and start the next
# An error inside an event handler would otherwise leave the run waiting for ever
proc bgerror {message} {
  puts stderr "flat timing: $message"
  puts "FLAT TIMING FAIL"
  exit 1
}

proc read_session {channel name log} {
  global queue running sessions
  while {[gets $channel line] >= 0} {
    puts $log $line
    if {[regexp {^Warning \d+: \S+\.spef line} $line]} {
      dict set sessions $name spef_warnings [expr {[dict get $sessions $name spef_warnings] + 1}]
    }
    if {$line ne "" && ![string match Warning* $line]} {
      puts "$name: $line"
    }
  }
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set failed [catch {close $channel} message]
  close $log
  set seconds [expr {([clock milliseconds] - [dict get $sessions $name start]) / 1000.0}]
  dict set sessions $name seconds $seconds
  dict set sessions $name failed $failed
  puts [format "%s: %s after %.0f s" $name [expr {$failed ? "FAILED" : "done"}] $seconds]
  incr running -1
  if {[llength $queue]} {
    start_session
  } elseif {$running == 0} {
    set ::finished 1
  }
}

while {$running < $jobs && [llength $queue]} {
  start_session
}
vwait finished
set elapsed [expr {([clock milliseconds] - $started) / 1000.0}]

# Read every session's figures
set misses {}
set figures [dict create]
set keys {setup_wns setup_tns hold_wns hold_tns sinks insertion_min insertion_max skew unannotated partially_annotated}
dict for {name session} $sessions {
  if {[dict get $session spef_warnings]} {
    lappend misses "$name: [dict get $session spef_warnings] warnings on the parasitics, see $out/$name.log"
  }
  if {[dict get $session failed] || ![file readable $out/$name.result]} {
    lappend misses "$name: session failed, see $out/$name.log"
    continue
  }
  set stream [open $out/$name.result]
  set result [dict create]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[catch {dict set result {*}$line}] || [llength $line] != 2} {
      lappend misses "$name: unparsed result line: $line"
    }
  }
  close $stream
  foreach key [concat $keys [dict keys $result stall_setup/*] [dict keys $result stall_hold/*]] {
    if {![dict exists $result $key] || ![string is double -strict [dict get $result $key]]} {
      lappend misses "$name: no figure for $key"
      dict unset result $key
    }
  }
  set stall_count [llength [dict keys $result stall_setup/*]]
  if {[string match func_* $name] && $stall_count != ($level eq "top" ? $tiles_expected : 1)} {
    lappend misses "$name: stall slack found for $stall_count tiles"
  }
  dict set figures $name $result
}

# Hold the figures to the limits
dict for {name result} $figures {
  lassign [split $name _] mode corner
  foreach check {setup hold} {
    if {[dict exists $result ${check}_wns] && [dict get $result ${check}_wns] < 0} {
      lappend misses [format "%s: %s WNS %.1f ps" $name $check [dict get $result ${check}_wns]]
    }
  }
  if {$corner eq "SS" && [dict exists $result insertion_max] && [dict get $result insertion_max] > $insertion_limit} {
    lappend misses [format "%s: insertion %.1f ps at %s, limit %s ps" $name [dict get $result insertion_max] \
      [dict get $result latest_sink] $insertion_limit]
  }
  foreach key {unannotated partially_annotated} {
    if {[dict exists $result $key] && [dict get $result $key] > 0} {
      lappend misses "$name: [dict get $result $key] drivers $key (parasitics), see $out/$name.rpt"
    }
  }
  if {[dict exists $result skew] && [dict get $result skew] > $skew_limit} {
    lappend misses [format "%s: skew %.1f ps, limit %s ps" $name [dict get $result skew] $skew_limit]
  }
  if {$mode eq "func"} {
    foreach check {setup hold} {
      set failing [dict filter $result script {key value} {expr {[string match stall_$check/* $key] && $value < 0}}]
      if {[dict size $failing]} {
        set worst [lindex [lsort -stride 2 -index 1 -real $failing] 0]
        lappend misses [format "%s: stall %s slack negative into %d of %d, worst %.1f ps into %s" $name $check \
          [dict size $failing] [llength [dict keys $result stall_$check/*]] [dict get $failing $worst] [lindex [split $worst /] 1]]
      }
    }
  }
}

# Write the summary
set summary [open $out/summary.rpt w]
foreach stream [list stdout $summary] {
  puts $stream ""
  puts $stream "Flat timing of $design, run $run"
  puts $stream [format "%-6s %-6s %10s %12s %10s %12s %10s %10s %10s %10s %7s" mode corner "setup WNS" "setup TNS" \
    "hold WNS" "hold TNS" "insertion" "skew" "stall set" "stall hold" time]
  dict for {name result} $figures {
    if {[llength [lmap key $keys {expr {[dict exists $result $key] ? $key : [continue]}}]] != [llength $keys]} continue
    set stall {}
    foreach check {setup hold} {
      set values [dict values [dict filter $result key stall_$check/*]]
      lappend stall [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}]
    }
    puts $stream [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f %10.1f %10.1f %10s %10s %6.0fs" {*}[split $name _] \
      {*}[lmap key {setup_wns setup_tns hold_wns hold_tns insertion_max skew} {dict get $result $key}] \
      {*}$stall [dict get $sessions $name seconds]]
  }
  dict for {name result} $figures {
    if {![dict exists $result earliest_sink]} continue
    puts $stream [format "%-12s earliest %s, latest %s" $name [dict get $result earliest_sink] [dict get $result latest_sink]]
  }
  puts $stream [format "limits: insertion %s ps at SS, skew %s ps, slack 0 ps; %.0f s in all" \
    $insertion_limit $skew_limit $elapsed]
  foreach miss $misses {
    puts $stream "MISS $miss"
  }
  puts $stream "FLAT TIMING [expr {[llength $misses] ? "FAIL" : "PASS"}]"
}
close $summary

# Write the stall table for the runs record
# Only a complete functional run at both corners makes the table.
set stall_ready [expr {$level eq "top"}]
foreach name {func_SS func_FF} {
  if {![dict exists $figures $name] || [llength [dict keys [dict get $figures $name] stall_setup/*]] + [llength [dict keys [dict get $figures $name] stall_hold/*]] != 2 * $tiles_expected} {
    set stall_ready 0
  }
}
if {$stall_ready} {
  set inputs {}
  foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef] {
    lappend inputs [format "``%s`` (SHA-256 begins %s)" $file [string range [lindex [exec sha256sum $file] 0] 0 15]]
  }
  set title "Stall slack into each tile"
  set document [open $stall_document w]
  puts $document $title
  puts $document [string repeat = [string length $title]]
  puts $document ""
  puts $document "This file is generated by ``scripts/flat_timing.tcl`` from run ``$run``. Regenerate it"
  puts $document "with ``make flat-timing`` and do not edit it by hand. The run read these files:"
  puts $document ""
  foreach input $inputs {
    puts $document "- $input"
  }
  puts $document ""
  puts $document "Each row gives the worst slack of the paths that start at the top's stall register copies,"
  puts $document "pass through the tile's ``stall`` pin and end at the tile's clock-gate enables. The whole"
  puts $document "design is timed flat in functional mode, with both levels' parasitics joined at the tile"
  puts $document "edges, propagated clocks and the top's constraints (5 % OCV derates). SS (0.63 V, 100 C)"
  puts $document "and FF are each timed in a session of their own. Note that no SRAM lies on these paths, so"
  puts $document "the SRAMs' typical-only views do not enter these figures."
  puts $document ""
  puts $document ".. list-table::"
  puts $document "   :header-rows: 1"
  puts $document ""
  foreach heading {"Tile" "Stall copy" "Setup at SS (ps)" "Hold at SS (ps)" "Setup at FF (ps)" "Hold at FF (ps)"} {
    puts $document [format "   %s %s" [expr {$heading eq "Tile" ? "* -" : "  -"}] $heading]
  }
  set slow [dict get $figures func_SS]
  set fast [dict get $figures func_FF]
  foreach key [lsort [dict keys $slow stall_setup/*]] {
    set tile [lindex [split $key /] 1]
    puts $document "   * - ``$tile``"
    puts $document "     - ``[dict get $slow stall_setup_start/$tile]``"
    foreach result [list $slow $slow $fast $fast] check {setup hold setup hold} {
      puts $document [format "     - %+.1f" [dict get $result stall_$check/$tile]]
    }
  }
  set worst_setup [lindex [lsort -stride 2 -index 1 -real [dict filter $slow key stall_setup/*]] 0]
  set worst_hold [lindex [lsort -stride 2 -index 1 -real [dict filter $fast key stall_hold/*]] 0]
  puts $document ""
  puts $document [format "The worst setup slack at SS is %+.1f ps (``%s``), and the worst hold slack at FF is %+.1f ps (``%s``)." \
    [dict get $slow $worst_setup] [lindex [split $worst_setup /] 1] [dict get $fast $worst_hold] [lindex [split $worst_hold /] 1]]
  close $document
  puts "wrote $stall_document"
}

if {[llength $misses]} {
  exit 1
}
exit 0
