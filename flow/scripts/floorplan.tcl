# Floorplan

source [file join [file dirname [info script]] open.tcl]
read_db $::env(MHD_SYNTH_ODB)
read_sdc $root/constraints/mhd_flow.sdc
mhd_set_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Find the macros by master and measure the netlist without ABC's buffers
set stores {}
set sample_buffers {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  switch [$master getName] {
    RM_IHPSG13_1P_256x64_c2_bm_bist { lappend stores [$inst getName] }
    RM_IHPSG13_1P_256x16_c2_bm_bist { lappend sample_buffers [$inst getName] }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Give every tied pin a tie cell
set stdcell_lib [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout $stdcell_lib/sg13g2_tielo/L_LO
repair_tie_fanout $stdcell_lib/sg13g2_tiehi/L_HI

# Share each tie cell among up to eight pins
# Registers without a reset hold RESET_B high, and a tie cell of its own for
# each of them would add a cell per register. Pins are grouped in name order,
# which keeps the bits of one register together.
foreach tie_master {sg13g2_tiehi sg13g2_tielo} {
  set master [[ord::get_db] findMaster $tie_master]
  set output [$master findMTerm [expr {$tie_master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm [$output getName]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set loads [lsort -dictionary -index 0 $loads]
  set group 0
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set tie [odb::dbInst_create $block $master "${tie_master}_shared_$group"]
    set net [odb::dbNet_create $block "${tie_master}_shared_net_$group"]
    [$tie findITerm [$output getName]] connect $net
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]] connect $net
    }
    incr group
  }
  puts "floorplan: [llength $loads] pins on $group shared $tie_master cells"
}

# Remove the buffers that ABC inserted
remove_buffers

set stores [lsort -dictionary $stores]
set sample_buffers [lsort -dictionary $sample_buffers]
set bins [llength $stores]
if {$bins < 3 || [llength $sample_buffers] != 2} {
  error "expected 3 to 6 metric stores and 2 sample buffers, found $bins and [llength $sample_buffers]"
}

set store_master [[$block findInst [lindex $stores 0]] getMaster]
set store_width [expr {double([$store_master getWidth]) / $dbu}]
set store_height [expr {double([$store_master getHeight]) / $dbu}]
set buffer_master [[$block findInst [lindex $sample_buffers 0]] getMaster]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]

# Size the 3:2 core for 56% starting utilization
set utilization 0.56
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [snap [expr {sqrt($core_area / 1.5)}] $row_height]
set core_width [snap [expr {$core_area / $core_height}] $site_width]

# Hold the outlines that the RTL freeze fixed for three and four bins
# A later netlist then shows up as a change of starting utilization, not of
# the outline.
if {$bins == 3} {
  set core_width 1533.12
  set core_height 1020.60
} elseif {$bins == 4} {
  set core_width 1736.64
  set core_height 1160.46
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Keep the die at 3:2 around the core
set margin_y [expr {2 * $row_height}]
set margin_x [snap [expr {1.5 * $margin_y}] $site_width]
set core_x $margin_x
set core_y $margin_y
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $core_x $core_y $core_right $core_top]

# Put tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5

# Stack the metric stores east of centre, top strip flush with the north edge
set band [expr {($core_height - $bins * $store_height) / $bins}]
set band_minimum 130.0
if {$band < $band_minimum} {
  error [format "band of %.1f um under each store is below %.1f um" $band $band_minimum]
}
set west_column [snap [expr {($core_width - $store_width) * 2.0 / 3.0}] $site_width]
set store_x [expr {$core_x + $west_column}]
set pitch [expr {$store_height + $band}]
for {set b 0} {$b < $bins} {incr b} {
  set y [expr {$core_top - $b * $pitch - $store_height}]
  place_macro -macro_name [lindex $stores $b] -location [list $store_x [snap $y 0.005]] -orientation R0 -exact
}
puts [format "floorplan: %d stores at x = %.2f, band %.2f um" $bins $store_x $band]

# Face the sample buffers across a channel at the west edge, at mid height
set pin_halo [expr {2 * $row_height}]
set channel [expr {16 * $row_height}]
set channel_y [snap [expr {$core_y + ($core_height - $channel) / 2.0}] $row_height]
place_macro -macro_name [lindex $sample_buffers 0] -orientation R0 -exact \
  -location [list $core_x [expr {$channel_y + $channel}]]
place_macro -macro_name [lindex $sample_buffers 1] -orientation MX -exact \
  -location [list $core_x [expr {$channel_y - $buffer_height}]]

# Keep cells off the macro edges
cut_rows -halo_width_x [expr {8 * $site_width}] -halo_width_y $row_height

# Keep the pin edges clear
foreach name [concat $stores $sample_buffers] {
  set box [[$block findInst $name] getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {[[$block findInst $name] getOrient] eq "MX"} {
    set edge [expr {double([$box yMax]) / $dbu}]
    create_blockage -region [list $left $edge $right [expr {$edge + $pin_halo}]]
  } else {
    set edge [expr {double([$box yMin]) / $dbu}]
    create_blockage -region [list $left [expr {$edge - $pin_halo}] $right $edge]
  }
}

# Leave tracks for the trees into the bands
set mouth 40.0
create_blockage -max_density 40 \
  -region [list [expr {$store_x - $mouth}] $core_y $store_x $core_top]

# Release the tie cells that repair_tie_fanout placed before the floorplan existed
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    $inst setPlacementStatus NONE
  }
}

# Place pins by edge
set die_top [expr {$core_top + $margin_y}]
set die_right [expr {$core_right + $margin_x}]
set_io_pin_constraint -region left:[expr {$channel_y + $pin_halo}]-[expr {$channel_y + $channel - $pin_halo}] \
  -pin_names [get_ports {s_axis_*}]
set_io_pin_constraint -region right:[expr {$core_y + $core_height / 3.0}]-[expr {$core_y + 2.0 * $core_height / 3.0}] \
  -pin_names [get_ports {llr_*}]
set_io_pin_constraint -region top:[expr {$core_x + 10.0}]-[expr {$store_x - 10.0}] \
  -pin_names [get_ports {apb_* pclk presetn}]
# Keep the BIST pins off the strip column: their port registers then sit in
# the west column, and no BIST wire has to cross the south store to its pins
set_io_pin_constraint -region bottom:[expr {$core_x + 110.0}]-[expr {$store_x - 10.0}] \
  -pin_names [get_ports {bist_*}]
set_io_pin_constraint -region bottom:[expr {$core_x + 10.0}]-[expr {$core_x + 100.0}] \
  -pin_names [get_ports {scan_* test_mode clk rst_n}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

write_db $build/2_1_floorplan.odb
