name,figure,value
meam_tile,bench_cycles,52299
meam_tile,bench_pass_rate_pct,99.42
meam_tile,bench_workload_end_ns,64853.9
meam_tile,bench_workload_start_ns,18339.6
meam_tile,cell_area_um2,27013
meam_tile,core_area_um2,51955.9
meam_tile,die_area_um2,53904.4
meam_tile,excepted_endpoints,2990
meam_tile,exceptions,10
meam_tile,hold_slack_ns,-0.003412
meam_tile,max_delays_ns,10.889
meam_tile,period_ns,0.889
meam_tile,power_mw,56.1089
meam_tile,setup_slack_ns,-0.097668
meam_tile,synth_cells,158169
meam_tile,timed_endpoints,94605
meam_tile,wire_length_um,1.22182e+06
