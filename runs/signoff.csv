name,figure,value
channelizer,bench_cycles,52301
channelizer,bench_cycles_per_channel,2
channelizer,bench_power_from_ns,168005
channelizer,bench_power_to_ns,268084
channelizer,cell_area_um2,493842
channelizer,core_area_um2,1.32231e+06
channelizer,die_area_um2,1.37252e+06
channelizer,excepted_endpoints,0
channelizer,exceptions,7
channelizer,hold_slack_ns,0.080678
channelizer,period_ns,7.518
channelizer,power_mw,74.5308
channelizer,setup_slack_ns,0.114322
channelizer,synth_cells,34527
channelizer,timed_endpoints,16269
channelizer,wire_length_um,1.19001e+06
jacksmelt,bench_cycles,52301
jacksmelt,bench_cycles_per_channel,2
jacksmelt,bench_power_from_ns,168005
jacksmelt,bench_power_to_ns,268084
jacksmelt,cell_area_um2,640674
jacksmelt,core_area_um2,9.06338e+06
jacksmelt,die_area_um2,9.30146e+06
jacksmelt,excepted_endpoints,232
jacksmelt,exceptions,18
jacksmelt,hold_slack_ns,0.087628
jacksmelt,max_delays_ns,7.5
jacksmelt,period_ns,7.518
jacksmelt,power_mw,354.778
jacksmelt,setup_slack_ns,0.15014
jacksmelt,synth_cells,36947
jacksmelt,timed_endpoints,36297
jacksmelt,wire_length_um,3.33303e+06
