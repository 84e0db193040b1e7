name,figure,value
mhd,bench_burst_cycles,512
mhd,cell_area_um2,701959
mhd,core_area_um2,1.5647e+06
mhd,die_area_um2,1.61175e+06
mhd,excepted_endpoints,1706
mhd,exceptions,18
mhd,hold_slack_ns,0.022059
mhd,max_delays_ns,27.2727
mhd,period_ns,7.2727
mhd,power_mw,79.122
mhd,setup_slack_ns,0.604632
mhd,synth_cells,35984
mhd,timed_endpoints,25568
mhd,wire_length_um,2.17956e+06
mhd4,bench_burst_cycles,512
mhd4,cell_area_um2,902557
mhd4,core_area_um2,2.0153e+06
mhd4,die_area_um2,2.06864e+06
mhd4,excepted_endpoints,2028
mhd4,exceptions,18
mhd4,hold_slack_ns,0.058109
mhd4,max_delays_ns,27.2727
mhd4,period_ns,7.2727
mhd4,power_mw,100.661
mhd4,setup_slack_ns,0.882124
mhd4,synth_cells,47244
mhd4,timed_endpoints,32552
mhd4,wire_length_um,2.94185e+06
mhd4_160,bench_burst_cycles,512
mhd4_160,cell_area_um2,904018
mhd4_160,core_area_um2,2.0153e+06
mhd4_160,die_area_um2,2.06864e+06
mhd4_160,excepted_endpoints,2024
mhd4_160,exceptions,18
mhd4_160,hold_slack_ns,0.04229
mhd4_160,max_delays_ns,26.25
mhd4_160,period_ns,6.25
mhd4_160,power_mw,117.011
mhd4_160,setup_slack_ns,0.142609
mhd4_160,synth_cells,47244
mhd4_160,timed_endpoints,32550
mhd4_160,wire_length_um,2.95707e+06
