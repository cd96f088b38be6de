name,figure,value
meam_tile,bench_cycles,52299
meam_tile,bench_pass_rate_pct,99.42
meam_tile,bench_workload_end_ns,64725.9
meam_tile,bench_workload_start_ns,18213.6
meam_tile,cell_area_um2,26861
meam_tile,core_area_um2,51955.9
meam_tile,die_area_um2,53904.4
meam_tile,excepted_endpoints,2986
meam_tile,exceptions,10
meam_tile,hold_slack_ns,-0.003248
meam_tile,max_delays_ns,10.889
meam_tile,period_ns,0.889
meam_tile,power_mw,56.5562
meam_tile,setup_slack_ns,-0.042893
meam_tile,synth_cells,157987
meam_tile,timed_endpoints,94017
meam_tile,wire_length_um,1.23099e+06
