# Limoges-MHD flow constraints

source [file join [file dirname [info script]] mhd_func.sdc]

# Free the scan controls, so that repair also sees the shift and reset-bypass
# paths at the functional periods
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
