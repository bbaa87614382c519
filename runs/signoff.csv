name,figure,value
wce_tile,bench_channel_cycles_5x5,384
wce_tile,bench_channel_cycles_5x5_c1,32
wce_tile,bench_channel_cycles_7x7,864
wce_tile,bench_multipliers,6
wce_tile,cell_area_um2,5616.1
wce_tile,core_area_um2,8727.3
wce_tile,die_area_um2,9553.11
wce_tile,excepted_endpoints,0
wce_tile,exceptions,1
wce_tile,hold_slack_ns,0.008122
wce_tile,period_ns,0.943
wce_tile,power_mw,10.0226
wce_tile,setup_slack_ns,0.009627
wce_tile,synth_cells,39868
wce_tile,timed_endpoints,18186
wce_tile,wire_length_um,153275
wce_top,bench_channel_cycles_5x5,384
wce_top,bench_channel_cycles_5x5_c1,32
wce_top,bench_channel_cycles_7x7,864
wce_top,bench_multipliers,6
wce_top,cell_area_um2,4987.34
wce_top,channel_rate_5x5,1
wce_top,channel_rate_7x7,1
wce_top,core_area_um2,332703
wce_top,die_area_um2,337743
wce_top,excepted_endpoints,804
wce_top,exceptions,14
wce_top,hold_slack_ns,0.004652
wce_top,max_delays_ns,10.943
wce_top,period_ns,0.943
wce_top,power_mw,249.444
wce_top,setup_slack_ns,0.037155
wce_top,synth_cells,25900
wce_top,timed_endpoints,29814
wce_top,wire_length_um,1.06734e+06
