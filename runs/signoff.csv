name,figure,value
mhd,bench_burst_cycles,512
mhd,cell_area_um2,708414
mhd,core_area_um2,1.5647e+06
mhd,die_area_um2,1.61175e+06
mhd,excepted_endpoints,1706
mhd,exceptions,18
mhd,hold_slack_ns,0.031604
mhd,max_delays_ns,27.2727
mhd,period_ns,7.2727
mhd,power_mw,79.1695
mhd,setup_slack_ns,0.666303
mhd,synth_cells,35984
mhd,timed_endpoints,25568
mhd,wire_length_um,2.19783e+06
mhd4,bench_burst_cycles,512
mhd4,cell_area_um2,911028
mhd4,core_area_um2,2.0153e+06
mhd4,die_area_um2,2.06864e+06
mhd4,excepted_endpoints,2032
mhd4,exceptions,18
mhd4,hold_slack_ns,0.033516
mhd4,max_delays_ns,27.2727
mhd4,period_ns,7.2727
mhd4,power_mw,100.7
mhd4,setup_slack_ns,0.746653
mhd4,synth_cells,47244
mhd4,timed_endpoints,32554
mhd4,wire_length_um,2.95242e+06
mhd4_160,bench_burst_cycles,512
mhd4_160,cell_area_um2,911907
mhd4_160,core_area_um2,2.0153e+06
mhd4_160,die_area_um2,2.06864e+06
mhd4_160,excepted_endpoints,2026
mhd4_160,exceptions,18
mhd4_160,hold_slack_ns,0.031426
mhd4_160,max_delays_ns,26.25
mhd4_160,period_ns,6.25
mhd4_160,power_mw,116.778
mhd4_160,setup_slack_ns,0.133008
mhd4_160,synth_cells,47244
mhd4_160,timed_endpoints,32551
mhd4_160,wire_length_um,2.9797e+06
