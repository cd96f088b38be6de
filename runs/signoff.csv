name,figure,value
meam_tile,bench_cycles,54352
meam_tile,bench_pass_rate_pct,92.93
meam_tile,bench_workload_end_ns,66551
meam_tile,bench_workload_start_ns,18213.6
meam_tile,cell_area_um2,22778.5
meam_tile,core_area_um2,51955.9
meam_tile,die_area_um2,53904.4
meam_tile,excepted_endpoints,2418
meam_tile,exceptions,10
meam_tile,hold_slack_ns,-0.250576
meam_tile,max_delays_ns,10.889
meam_tile,period_ns,0.889
meam_tile,power_mw,53.574
meam_tile,setup_slack_ns,-1.10085
meam_tile,synth_cells,136206
meam_tile,timed_endpoints,75663
meam_tile,wire_length_um,1.19974e+06
