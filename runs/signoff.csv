name,figure,value
mhd,bench_burst_cycles,512
mhd,cell_area_um2,701922
mhd,core_area_um2,1.5647e+06
mhd,die_area_um2,1.61175e+06
mhd,excepted_endpoints,1706
mhd,exceptions,18
mhd,hold_slack_ns,0.021339
mhd,max_delays_ns,27.2727
mhd,period_ns,7.2727
mhd,power_mw,79.6582
mhd,setup_slack_ns,0.753792
mhd,synth_cells,36098
mhd,timed_endpoints,25558
mhd,wire_length_um,2.18873e+06
