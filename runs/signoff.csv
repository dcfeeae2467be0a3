name,figure,value
pdec_tile,bench_load_end_ns,5454
pdec_tile,bench_load_start_ns,454
pdec_tile,bench_patch_cycles,41
pdec_tile,cell_area_um2,3705.22
pdec_tile,core_area_um2,5367.23
pdec_tile,die_area_um2,5492.39
pdec_tile,excepted_endpoints,0
pdec_tile,exceptions,4
pdec_tile,hold_slack_ns,0.009876
pdec_tile,period_ns,1
pdec_tile,power_mw,1.5538
pdec_tile,setup_slack_ns,0.037823
pdec_tile,synth_cells,23178
pdec_tile,timed_endpoints,16008
pdec_tile,wire_length_um,168231
pdec_top,bench_load_end_ns,5454
pdec_top,bench_load_start_ns,454
pdec_top,bench_patch_cycles,41
pdec_top,cell_area_um2,7701.01
pdec_top,core_area_um2,104524
pdec_top,die_area_um2,110262
pdec_top,excepted_endpoints,328
pdec_top,exceptions,11
pdec_top,hold_slack_ns,0.006868
pdec_top,max_delays_ns,1
pdec_top,period_ns,1
pdec_top,power_mw,46.9045
pdec_top,setup_slack_ns,0.06311
pdec_top,synth_cells,32440
pdec_top,timed_endpoints,44584
pdec_top,wire_length_um,994046
pdec_top_eco,bench_load_end_ns,5454
pdec_top_eco,bench_load_start_ns,454
pdec_top_eco,bench_patch_cycles,41
pdec_top_eco,cell_area_um2,7704.17
pdec_top_eco,core_area_um2,104524
pdec_top_eco,die_area_um2,110262
pdec_top_eco,excepted_endpoints,328
pdec_top_eco,exceptions,11
pdec_top_eco,hold_slack_ns,0.006868
pdec_top_eco,max_delays_ns,1
pdec_top_eco,period_ns,1
pdec_top_eco,power_mw,47.4391
pdec_top_eco,setup_slack_ns,0.063374
pdec_top_eco,synth_cells,32498
pdec_top_eco,timed_endpoints,44586
pdec_top_eco,wire_length_um,994766
pdec_top_eco2,bench_load_end_ns,5454
pdec_top_eco2,bench_load_start_ns,454
pdec_top_eco2,bench_patch_cycles,41
pdec_top_eco2,cell_area_um2,7705.15
pdec_top_eco2,core_area_um2,104524
pdec_top_eco2,die_area_um2,110262
pdec_top_eco2,excepted_endpoints,336
pdec_top_eco2,exceptions,11
pdec_top_eco2,hold_slack_ns,0.006907
pdec_top_eco2,max_delays_ns,1
pdec_top_eco2,period_ns,1
pdec_top_eco2,power_mw,47.4394
pdec_top_eco2,setup_slack_ns,0.063374
pdec_top_eco2,synth_cells,32631
pdec_top_eco2,timed_endpoints,44592
pdec_top_eco2,wire_length_um,994878
