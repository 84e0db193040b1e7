# Detailed placement and timing repair

source [file join [file dirname [info script]] open.tcl]
read_db $build/3_2_stitch.odb
read_sdc $root/constraints/mhd_flow.sdc
mhd_set_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -cap_margin 30

# Legalize
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner
# Hold is left to the stage after the clock tree, since the SRAM clock pins
# run about 1 ns early on their gates' branches and ideal clocks hide that.
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# Report
report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
puts "place: $cells standard cells"
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $build/3_place.odb

