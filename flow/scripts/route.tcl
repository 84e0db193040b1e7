# Routing and final database

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $root/constraints/mhd_flow.sdc
mhd_set_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
file mkdir $build/reports

# Route signals up to TopMetal1 and clocks on the block's clock layers
# A clock net that crosses a store must detour round the store's end, since
# the store blocks Metal1 to Metal4 and Metal5 runs east to west. The
# four-bin block's clocks take Metal4 to TopMetal1, whose lower resistance
# makes the detours cheaper, and which the global routes then read close to
# the extraction.
set clock_layers [expr {[info exists ::env(MHD_CLOCK_LAYERS)] ? $::env(MHD_CLOCK_LAYERS) : "Metal2-Metal5"}]
set_routing_layers -signal Metal2-TopMetal1 -clock $clock_layers

# Space the TopMetal1 tracks at the layer's width plus spacing
# At the floorplan's 2.28 um pitch two wires on neighbouring tracks are only
# 0.64 um apart, against a minimum of 1.64 um. Wires that cross the south
# store on TopMetal1 then left about 100 spacing faults that the detailed
# router took dozens of iterations to clear.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $top_metal]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Reserve part of each layer for the detailed router
# Metal2 carries the cells' pin escapes and the SRAM pins, so it is held back
# most. The strips block Metal1 to Metal4, and the bands between them need the
# upper layers almost whole.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

# Keep signals off Metal4 over the SRAMs
# The macros' supply pins run upright on Metal4 across the array, and the
# global router counted the gaps between them as tracks. The detailed router
# then left shorts and spacing faults to them over the south store.
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Antenna diodes at every SRAM input and at every gate that an SRAM drives
mhd_place_macro_diodes macro_diode

# Global route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# Delay early clk registers again on the global routes
# The global routes show the detours that placement parasitics leave out, so
# a tree balanced on them delays the registers that arrive over 0.1 ns before
# the median leaf, and routes the new nets.
if {[info exists ::env(MHD_TREE_BALANCE)] && $::env(MHD_TREE_BALANCE) eq "global_route"} {
  set arrivals [lmap leaf [mhd_clock_leaves clk] {lindex [mhd_pins_timing [lindex $leaf 1]] 0}]
  set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
  global_route -start_incremental
  detailed_placement
  set early [mhd_delay_early_clock_pins clk [expr {$median - 0.1}] sg13g2_buf_2 grtearly 1 0]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "route: $early buffers delay clk registers under [format %.3f [expr {$median - 0.1}]] ns on the global routes"
  report_worst_slack -max
  report_worst_slack -min
}

# Repair slew, capacitance and hold on the global routes
# Setup is left alone here: the global-route estimate reads it about 0.5 ns
# worse than extraction does.
global_route -start_incremental
puts "route: worst clock-pin slew at slow on the global routes [mhd_worst_clock_slew]"
detailed_placement
set leaves [mhd_fix_clock_leaves 0.19 grtleaf 0]
puts "route: $leaves clock leaves mended"
repair_design -slew_margin 10 -cap_margin 20
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement

# Fill the rows before detailed routing
# Plain fill only: the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
write_db $build/5_1_global_route.odb

# Detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/maze.log \
  -droute_end_iter 64 -verbose 1

# Repair what antennas remain, routing again each round
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/maze.log \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/antennas.rpt
global_connect

# Write the database and DEF before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/6_final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/6_final_pg.v

# Extract
mhd_extract 6_final

# Report
report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![string match sg13g2_fill_* $master]} {
    incr cells
  }
}
puts "route: $cells standard cells without fill"
