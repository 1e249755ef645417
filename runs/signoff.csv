name,figure,value
brivel_gpe,bench_descriptors_per_cycle,6
brivel_gpe,cell_area_um2,3746.75
brivel_gpe,core_area_um2,294663
brivel_gpe,die_area_um2,305620
brivel_gpe,excepted_endpoints,2088
brivel_gpe,exceptions,51
brivel_gpe,hold_slack_ns,0.006263
brivel_gpe,max_delays_ns,8
brivel_gpe,period_ns,1
brivel_gpe,power_mw,576.548
brivel_gpe,setup_slack_ns,-0.00913
brivel_gpe,synth_cells,12054
brivel_gpe,timed_endpoints,30634
brivel_gpe,wire_length_um,895656
gpe_pipe,bench_bist_cycles,18580
gpe_pipe,bench_descriptors_per_cycle,1
gpe_pipe,bench_traffic_end_ns,8910
gpe_pipe,bench_traffic_start_ns,8640
gpe_pipe,bench_verdict_latency_cycles,13
gpe_pipe,cell_area_um2,2128.99
gpe_pipe,core_area_um2,24485.1
gpe_pipe,die_area_um2,25862.4
gpe_pipe,excepted_endpoints,0
gpe_pipe,exceptions,7
gpe_pipe,hold_slack_ns,0.001563
gpe_pipe,period_ns,1
gpe_pipe,power_mw,94.1133
gpe_pipe,setup_slack_ns,0.009358
gpe_pipe,synth_cells,11438
gpe_pipe,timed_endpoints,29494
gpe_pipe,wire_length_um,219627
