name,figure,value
mxu_tile,bench_macs_per_cycle,512
mxu_tile,bench_tile_columns,4
mxu_tile,cell_area_um2,1879.35
mxu_tile,core_area_um2,3153.95
mxu_tile,die_area_um2,3276.42
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.013537
mxu_tile,period_ns,1
mxu_tile,power_mw,0.647016
mxu_tile,setup_slack_ns,0.062952
mxu_tile,synth_cells,14063
mxu_tile,timed_endpoints,2962
mxu_tile,wire_length_um,55306.7
