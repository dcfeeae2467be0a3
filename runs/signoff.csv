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
