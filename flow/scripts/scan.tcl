# Scan replacement

source [file join [file dirname [info script]] open.tcl]
read_db $build/2_1_floorplan.odb
read_sdc $root/constraints/mhd_flow.sdc

# Replace every register by its scan twin
# scan_replace crashes on this kit once the power grid exists, so it runs
# here, and the chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
report_dft_config
scan_replace

# Drive every scan enable from the port
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    $pin connect $scan_enable
  }
}

# Count the scan registers
set scan_registers 0
set plain_registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_registers
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_registers
  }
}
puts "scan: $scan_registers scan registers, $plain_registers without scan"

write_db $build/2_2_scan.odb
