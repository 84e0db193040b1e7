# Stage timing by mode

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
set mode $::env(MHD_MODE)
set stage [expr {[info exists ::env(MHD_STAGE)] ? $::env(MHD_STAGE) : "3_place"}]
read_db $build/$stage.odb
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
mhd_set_rc

# Parasitics from the placement, or extracted once routed
# The set_load of the SDC is timed wrongly until the SPEF is read, so the SDC
# follows the parasitics.
if {$stage eq "6_final"} {
  mhd_read_spef 6_final
} else {
  estimate_parasitics -placement
}
read_sdc $root/constraints/mhd_$mode.sdc
file mkdir $build/reports

# Check the constraints
check_setup -verbose

# Summarize
puts "report: stage $stage, mode $mode"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
puts "report: worst clock-pin slew at slow [mhd_worst_clock_slew]"

# Measure each clock's arrival at its registers
foreach clock {clk pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [dict get $corners $corner]
      }
    }
    if {[llength $times]} {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts [format "report: %s at %s, %d registers, arrival %.3f to %.3f ns, spread %.3f ns, mean %.3f ns" \
        $clock $corner [llength $times] [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}] \
        [expr {[dict get $means $corner] * 1e9}]]
    }
  }
}

# Hold at the SRAM inputs and their clock arrival
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"]
foreach corner {slow fast} {
  set path [lindex [find_timing_paths -path_delay min -scenes $corner -to $sram_inputs -group_path_count 1] 0]
  puts [format "report: worst SRAM input hold at %s %.3f ns (%s)" $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
  set pin [get_pins [get_full_name $macro]/A_CLK]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict exists $arrivals clk]} {
    set slow [expr {[dict get $arrivals clk slow] * 1e9}]
    set fast [expr {[dict get $arrivals clk fast] * 1e9}]
    puts [format "report: SRAM %s clock arrival %.3f ns slow, %.3f ns fast" [get_full_name $macro] $slow $fast]
  }
}

# Check the stop register's reach into the gate and SRAM enables
set stop_register [get_cells u_output/stop*]
set enables [concat \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "lib_pin_name == A_MEN"]]
report_checks -path_delay max -scenes slow -from $stop_register -to $enables -fields {fanout capacitance slew} \
  > $build/reports/${stage}_${mode}_stop.rpt
report_checks -path_delay max -scenes slow -from $stop_register -to $enables -format slack_only

# Write the worst paths
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
  -format end > $build/reports/${stage}_${mode}_setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} \
  > $build/reports/${stage}_${mode}_setup.rpt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 \
    > $build/reports/${stage}_${mode}_hold_$corner.rpt
}
