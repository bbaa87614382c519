# Top flow settings

set design wce_top
set build $::env(TOP)
set tile_views $::env(TILE)/abstract
set sdc constraints/wce_top_func.sdc
set supplies {VDD VSS}
set platform $::env(FLOW_HOME)/platforms/asap7
set srams {fakeram_256x128 fakeram7_256x256}

# Floorplan
set utilization 0.52
set aspect 1.28
set site asap7sc7p5t
set row_grid 0.27
set core_margin 2.16
set tile_channel 10.0
set stream_band 30.0
set pair_gap 5.4
set channel_per_pin 0.04
set hold_buffers_per_input 5
set hold_buffer BUFx2_ASAP7_75t_L
set channel_fill 0.5
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 1.08
set south_layer M5
set west_layer M4

# Power grid
set rail_layers {M1 M2}
set strap_layers {M5 M6 M7 M8 M9}
set strap_widths {0.12 0.288 0.544 1.6 1.6}
set strap_pitches {5.4 4.32 10.8 21.6 21.6}
set strap_offsets {1.08 1.08 2.7 5.4 5.4}

# Placement
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7

# Read the kit's cells first, so that the session keeps their units (ps, fF), then the macros
proc read_top_liberty {corner} {
  global platform srams tile_views
  read_asap7_liberty $corner {LVT RVT SLVT}
  foreach sram $srams {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
  set role [dict get {SS slow TT typical FF fast} $corner]
  read_liberty $tile_views/wce_tile_$role.lib
}

# Read a stage's database with its views and constraints
proc open_top_stage {odb {corner SS}} {
  global platform sdc
  read_db $odb
  read_top_liberty $corner
  read_sdc $sdc
  source $platform/setRC.tcl
}

# Stop on an unconstrained endpoint or a missing port delay
proc require_top_constrained {report} {
  if {![check_setup -verbose > $report]} {
    utl::error FLW 20 "timing is not fully constrained, see $report"
  }
  puts "constraints: every endpoint constrained"
}

# Stop on a supply pin that is not on its net. The grid itself is checked once, where it is
# built, because check_power_grid takes about 90 s a net at this size.
proc require_supply_pins {} {
  global supplies
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $supplies} {
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 21 "$open supply pins are not connected to [join $supplies {, }]"
  }
  puts "supplies: every supply pin connected"
}

# Stop on a macro that is not fixed, off the manufacturing grid, outside the core or overlapping another
proc require_macros_legal {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach first $boxes {
    foreach second $boxes {
      lassign $first name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      if {[string compare $name_a $name_b] >= 0} continue
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend faults "$name_a overlaps $name_b"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 22 "illegal macro placement: [join $faults {; }]"
  }
  puts "macros: [llength $boxes] fixed on the grid, inside the core, without overlap"
}

# Macro views for the slow and the fast corner
proc stage_macro_liberty {} {
  global platform srams tile_views
  set views {}
  foreach corner {slow fast} {
    foreach sram $srams {
      lappend views $corner $platform/lib/NLDM/$sram.lib
    }
    lappend views $corner $tile_views/wce_tile_$corner.lib
  }
  return $views
}

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set insertion_limit 380
set sram_lead 25
set sram_tap_reach 60
set setup_margin 10
set hold_margin 10

# Routing
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set top_routing_layer M7

# Hand-off
proc handoff_macro_liberty {role} {
  global platform srams tile_views
  set views {}
  foreach sram $srams {
    lappend views $platform/lib/NLDM/$sram.lib
  }
  lappend views $tile_views/wce_tile_$role.lib
  return $views
}
