# Hand-off views of one corner

set flow_dir [file dirname [file normalize [info script]]]
set root [file normalize [file join $flow_dir .. ..]]
set build [expr {[info exists ::env(MHD_BUILD)] ? $::env(MHD_BUILD) : "$root/build/flow"}]
set views $::env(MHD_VIEWS)
set corner [expr {$::env(MHD_VIEW) eq "fast" ? "fast" : "slow"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count [expr {[info exists ::env(MHD_THREADS)] ? $::env(MHD_THREADS) : 4}]

# Load only this corner, so that no arc of the model mixes corners
set conditions [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $conditions $corner] stdcell_view sram_view
read_liberty $platform_dir/lib/$stdcell_view.lib
foreach sram {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_$sram_view.lib
}
read_db $build/7_eco.odb

# Corner-free views, from a session of the slow corner
if {$::env(MHD_VIEW) eq "common"} {
  read_spef $views/mhd_slow.spef
  set ::clock_tree_built 1
  read_sdc $root/constraints/mhd_func.sdc
  write_sdc -no_timestamp $views/mhd_func.sdc
  write_abstract_lef -bloat_occupied_layers $views/mhd.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views/mhd.v
  puts "views: wrote mhd_func.sdc, mhd.lef and mhd.v"
  exit
}

# Extract this corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/mhd_$corner.spef
read_spef $views/mhd_$corner.spef

# Read the functional constraints without drivers
# write_timing_model would count the input ports' driving cell into every arc,
# and the integrator's own drivers would then be counted twice.
set stream [open $root/constraints/mhd_func.sdc]
set text [read $stream]
close $stream
regsub -all -line {^set_driving_cell .*$} $text "" text
regsub -all {\[file dirname \[info script\]\]} $text "{$root/constraints}" text
set stream [open $views/mhd_func_no_drivers.sdc w]
puts $stream $text
close $stream
set ::clock_tree_built 1
read_sdc $views/mhd_func_no_drivers.sdc
file delete $views/mhd_func_no_drivers.sdc

# Timing model
write_timing_model -library_name mhd_$corner -cell_name mhd $views/mhd_$corner.lib
puts "views: wrote mhd_$corner.lib and mhd_$corner.spef"

