name,figure,value
mhd,bench_burst_cycles,512
mhd,cell_area_um2,741367
mhd,core_area_um2,1.5647e+06
mhd,die_area_um2,1.61175e+06
mhd,excepted_endpoints,1706
mhd,exceptions,18
mhd,hold_slack_ns,0.012107
mhd,max_delays_ns,27.2727
mhd,period_ns,7.2727
mhd,power_mw,90.0024
mhd,setup_slack_ns,0.102937
mhd,synth_cells,36098
mhd,timed_endpoints,25558
mhd,wire_length_um,2.35174e+06
