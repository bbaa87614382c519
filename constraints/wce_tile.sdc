# Mersin-WCE tile constraints

# Both modes read this file. Sign-off names the mode in SIGNOFF_MODE. The flow names none and runs
# at the functional period with scan_en free, so that the scan enable tree is buffered and the shift
# paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
set period 943
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan enable
# Hold scan_en at 0 in func and at 1 in shift, because it selects the scan input of every flop and opens every clock gate.
if {$mode ne "flow"} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Time the free scan enable of the flow for hold only. It is constant in the functional mode and
# switches at the shift period in shift mode, where sign-off times its setup, so its setup at the
# functional period would only make repair chase a path that never runs at that rate.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# Spine drivers and loads
# Leave the drivers out when you write a timing view for the top (set tile_view to 1 first), because
# write_timing_model counts an input's driving cell into every arc and the top then adds its own.
if {!([info exists tile_view] && $tile_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 21 [all_outputs]

# Port budgets, from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine copies into the edge registers
set spine_inputs [get_ports {rst_n act_pixels[*] act_row[*] wgt_data[*] ctl_valid ctl_first ctl_last ctl_scale[*] ctl_shift[*]}]
set_input_delay {*}$outside -max 150 $spine_inputs
set_input_delay {*}$outside -min 20 $spine_inputs

# Stall row copy into the clock-gate enables
set_input_delay {*}$outside -max 150 [get_ports stall]
set_input_delay {*}$outside -min 20 [get_ports stall]

# Result register into the readout multiplexer
set_output_delay {*}$outside -max 150 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$outside -min 0 [get_ports {res_data[*] res_valid}]

# Scan
set_input_delay {*}$outside -max 150 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 150 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
