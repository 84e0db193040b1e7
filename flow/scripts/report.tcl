# Placement timing by mode

source [file join [file dirname [info script]] open.tcl]
set mode $::env(MHD_MODE)
read_db $build/3_place.odb
read_sdc $root/constraints/mhd_$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
file mkdir $build/reports

# Check the constraints
check_setup -verbose

# Summarize
puts "report: mode $mode"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only

# Write the worst paths
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -format end > $build/reports/3_place_${mode}_setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} \
  > $build/reports/3_place_${mode}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 \
  > $build/reports/3_place_${mode}_hold.rpt
