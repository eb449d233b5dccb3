name,figure,value
mau_stage,bench_cycles,10008
mau_stage,bench_packet_rate_gpps,0.7072
mau_stage,cell_area_um2,4176.97
mau_stage,core_area_um2,14241.7
mau_stage,die_area_um2,14803.9
mau_stage,excepted_endpoints,0
mau_stage,exceptions,2
mau_stage,hold_slack_ns,0.011806
mau_stage,period_ns,0.943
mau_stage,power_mw,62.1599
mau_stage,setup_slack_ns,0.043329
mau_stage,synth_cells,19756
mau_stage,timed_endpoints,25758
mau_stage,wire_length_um,292642
mau_top,bench_cycles,10008
mau_top,bench_packet_rate_gpps,0.7072
mau_top,cell_area_um2,2506.77
mau_top,core_area_um2,91068.3
mau_top,die_area_um2,91773.2
mau_top,excepted_endpoints,8
mau_top,exceptions,6
mau_top,hold_slack_ns,0.0103
mau_top,max_delays_ns,0.943
mau_top,period_ns,0.943
mau_top,power_mw,275.537
mau_top,setup_slack_ns,0.015243
mau_top,synth_cells,7680
mau_top,timed_endpoints,14365
mau_top,wire_length_um,270918
