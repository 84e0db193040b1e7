# Endpoint slacks for correlation with sign-off

source [file join [file dirname [info script]] open.tcl]
set stage $::env(MHD_STAGE)
set variant $::env(MHD_PARASITICS)
set out $::env(MHD_OUT)
read_db $build/$stage.odb
set ::clock_tree_built 1

# Parasitics as the flow reads them now, or as it read them before
# "scaled" reads one SPEF per corner with sign-off's capacitance scales,
# "nominal" the unscaled extraction at both corners.
if {$variant eq "scaled"} {
  mhd_set_rc
  mhd_read_spef $stage
} else {
  source $platform_dir/setRC.tcl
  read_spef -corner slow $build/$stage.spef
  read_spef -corner fast $build/$stage.spef
}
read_sdc $root/constraints/$::env(MHD_SDC)

# Write the 20 worst endpoints of setup at slow and hold at fast
set file [open $out w]
puts $file "check,endpoint,slack_ns"
foreach {check delay corner} {setup max slow hold min fast} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach path $paths {
    puts $file [format "%s,%s,%.4f" $check [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  puts "correlate: $check at $corner, [llength $paths] endpoints"
}
close $file
