# Limoges-MHD flow constraints, speed grade mhd4_160
#
# The released flow constraints on the grade's functional file; the flow
# targets are the released ones, which hold no period.

source [file join [file dirname [info script]] mhd_func.sdc]
source [file join [file dirname [info script]] .. mhd_flow_targets.sdc]

# Free the scan controls, so that repair also sees the shift and reset-bypass
# paths at the functional periods
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Time the scan inputs, which the functional file holds at 0, so that hold
# repair also covers the first link of each chain
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}$clk_arrival -max 3.3 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {scan_in[*]}]
