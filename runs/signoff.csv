name,figure,value
pfp_tile,bench_first_word_latency,7
pfp_tile,bench_layer_cycles,32
pfp_tile,bench_sustained_end_ns,54177.8
pfp_tile,bench_sustained_start_ns,45606
pfp_tile,cell_area_um2,3268.44
pfp_tile,core_area_um2,5670.02
pfp_tile,die_area_um2,6036.85
pfp_tile,excepted_endpoints,0
pfp_tile,exceptions,3
pfp_tile,hold_slack_ns,0.008435
pfp_tile,period_ns,0.8888
pfp_tile,power_mw,2.09062
pfp_tile,setup_slack_ns,0.033406
pfp_tile,synth_cells,20516
pfp_tile,timed_endpoints,21873
pfp_tile,wire_length_um,106242
pfp_top,bench_first_word_latency,7
pfp_top,bench_layer_cycles,32
pfp_top,bench_sustained_end_ns,54177.8
pfp_top,bench_sustained_start_ns,45606
pfp_top,cell_area_um2,4749.1
pfp_top,core_area_um2,104407
pfp_top,die_area_um2,106286
pfp_top,excepted_endpoints,358
pfp_top,exceptions,26
pfp_top,hold_slack_ns,-0.018868
pfp_top,max_delays_ns,6.8888
pfp_top,period_ns,0.8888
pfp_top,power_mw,91.962
pfp_top,setup_slack_ns,-0.012639
pfp_top,synth_cells,19765
pfp_top,timed_endpoints,53946
pfp_top,wire_length_um,943720
