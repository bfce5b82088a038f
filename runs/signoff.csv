name,figure,value
cdeq_tile,bench_cd_taps,13
cdeq_tile,bench_segment_cycles,144
cdeq_tile,cell_area_um2,3950.09
cdeq_tile,core_area_um2,5935.05
cdeq_tile,die_area_um2,6272.84
cdeq_tile,excepted_endpoints,0
cdeq_tile,exceptions,2
cdeq_tile,hold_slack_ns,0.01026
cdeq_tile,period_ns,0.888
cdeq_tile,power_mw,13.9498
cdeq_tile,setup_slack_ns,0.040862
cdeq_tile,synth_cells,24649
cdeq_tile,timed_endpoints,10656
cdeq_tile,wire_length_um,139483
cdeq_top,bench_cd_taps,13
cdeq_top,bench_segment_cycles,144
cdeq_top,cell_area_um2,4300.66
cdeq_top,core_area_um2,62743
cdeq_top,die_area_um2,63510.5
cdeq_top,die_aspect,2
cdeq_top,excepted_endpoints,140
cdeq_top,exceptions,22
cdeq_top,hold_slack_ns,0.008662
cdeq_top,max_delays_ns,10.888
cdeq_top,period_ns,0.888
cdeq_top,power_mw,182.247
cdeq_top,segment_cycles_excess,0
cdeq_top,setup_slack_ns,0.003087
cdeq_top,synth_cells,19929
cdeq_top,timed_endpoints,29052
cdeq_top,wire_length_um,575206
