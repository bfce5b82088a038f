name,figure,value
cdeq_tile,bench_cd_taps,13
cdeq_tile,bench_segment_cycles,144
cdeq_tile,cell_area_um2,4152.81
cdeq_tile,core_area_um2,6106.25
cdeq_tile,die_area_um2,6449.29
cdeq_tile,excepted_endpoints,0
cdeq_tile,exceptions,2
cdeq_tile,hold_slack_ns,0.008752
cdeq_tile,period_ns,0.888
cdeq_tile,power_mw,15.9807
cdeq_tile,setup_slack_ns,0.031498
cdeq_tile,synth_cells,25330
cdeq_tile,timed_endpoints,11456
cdeq_tile,wire_length_um,152622
