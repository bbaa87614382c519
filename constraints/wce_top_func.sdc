# Mersin-WCE top constraints, functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own delays take 10 % each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# Scan enable
# Hold scan_en at 0, because in this mode it must keep every flop on its functional input and
# leave every clock gate to its enable. The flow reads this file without SIGNOFF_MODE and leaves
# scan_en free, so that the scan enable tree is buffered and the shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Time the flow's free scan enable for hold only. It is constant in this mode and switches at the
# shift period in shift mode, where sign-off times its setup, so its setup at the functional period
# would only make repair chase a path that never runs at that rate.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -setup -from [get_ports scan_en]
}

# Drivers and loads
# Leave the drivers out when you write a timing view of the top (set top_view to 1 first), because
# write_timing_model counts an input's driving cell into every arc and the chip adds its own.
if {!([info exists top_view] && $top_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Activation stream
set_input_delay {*}$outside -max 380 [get_ports {act_valid act_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {act_valid act_data[*]}]
set_output_delay {*}$outside -max 380 [get_ports act_ready]
set_output_delay {*}$outside -min 0 [get_ports act_ready]

# Weight stream
set_input_delay {*}$outside -max 470 [get_ports {wgt_valid wgt_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {wgt_valid wgt_data[*]}]
set_output_delay {*}$outside -max 470 [get_ports wgt_ready]
set_output_delay {*}$outside -min 0 [get_ports wgt_ready]

# Result stream
set_input_delay {*}$outside -max 425 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 425 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# Register ring
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains, 40 % of the period each way
# Chains 0 to 31 shift on clk, and chain 32 holds the ring domain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 377 [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_input_delay {*}$outside -max 377 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 377 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[32]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[32]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[32]}]

# Raw resets
# rst_n and ring_rst_n are asynchronous and reach only two-flop synchronizers, in both domains.
# Each is timed from its own clock and bounded to one core period from the pin to every
# synchronizer, so that both domains see the reset in the cycle that the specification's
# minimum reset length counts.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers resolve any arrival time, so no hold check applies to the raw resets.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring-to-core crossing
# The request fields are held from the request toggle until the acknowledge, and the core reads
# them two synchronizer stages after the toggle. Bounding every path to one core period keeps
# the skew between the fields and the toggle below the synchronizer's delay.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold does not apply across asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core-to-ring crossing
# The acknowledge data is held from the acknowledge toggle until the next request, and the ring
# node reads it two ring_clk stages after the toggle, so one ring period bounds the skew.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold does not apply across asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
