# Global placement

source [file join [file dirname [info script]] open.tcl]
read_db $build/2_3_pdn.odb
read_sdc $root/constraints/mhd_flow.sdc
mhd_set_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Buffer the ports
buffer_ports

# Place
global_placement -timing_driven -routability_driven -density 0.65
# Connect the supplies of the new buffers
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_1_global_place.odb
