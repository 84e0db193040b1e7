# Setup ECO on the routed database

source [file join [file dirname [info script]] open.tcl]

# Report one mode of the finished ECO in a session of its own
if {[info exists ::env(MHD_MODE)]} {
  set mode $::env(MHD_MODE)
  read_db $build/7_eco.odb
  source $platform_dir/setRC.tcl
  read_spef -corner slow $build/7_eco.spef
  read_spef -corner fast $build/7_eco.spef
  set ::clock_tree_built 1
  read_sdc $root/constraints/mhd_$mode.sdc
  foreach corner {slow fast} {
    # Read the slacks at once, since the next search frees the paths
    set setup 1e9
    foreach path [find_timing_paths -path_delay max -scenes $corner] {
      set setup [expr {min($setup, [get_property $path slack])}]
    }
    set hold 1e9
    foreach path [find_timing_paths -path_delay min -scenes $corner] {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
    puts [format "eco: mode %s, corner %s, worst setup %.3f ns, worst hold %.3f ns" $mode $corner $setup $hold]
  }
  report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
    -format end > $build/reports/7_eco_${mode}_setup_ends.rpt
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 > $build/reports/7_eco_${mode}_hold_$corner.rpt
  }
  exit
}

read_db $build/6_final.odb
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
file mkdir $build/reports

# Read the extracted parasitics, then the flow constraints
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
set ::clock_tree_built 1
read_sdc $root/constraints/mhd_flow.sdc

# Report the misses
puts "eco: before repair"
report_worst_slack -max
report_tns -max
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -path_group clk -fields {fanout capacitance slew} \
  > $build/reports/7_eco_before_setup.rpt
report_checks -path_delay max -scenes slow -path_group clk -format full

# Record cells and connections before the edits
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Free the rows and open the global routes
# The global router's database callbacks are live once a routed database is
# read, and a master swap before -start_incremental crashes in them.
remove_fillers
global_route -start_incremental

# Shorten the hold delay cells on the failing paths
# repair_timing stops here on the first resized driver (RSZ-0074), since it
# times changed nets from global routes that miss some of their pins. Each
# delay cell on a failing path is swapped for a shorter one instead, and kept
# only if hold through it stays above the margin at both corners.
set hold_margin 0.05
set shorter {sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd1_1}}
set tried [dict create]
proc worst_hold_through {pin} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -through $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
foreach round {1 2 3} {
  # Collect the cells first, since a swap frees the paths found before it
  set candidates {}
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -slack_max 0]
  puts "eco: round $round, [llength $paths] failing endpoints"
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} {
        continue
      }
      if {[dict exists $shorter [[$inst getMaster] getName]]} {
        dict set tried [$inst getName] 1
        lappend candidates $inst [get_full_name $pin]
      }
    }
  }
  if {![llength $candidates]} {
    break
  }

  foreach {inst pin_name} $candidates {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    set master [[$inst getMaster] getName]
    foreach candidate [dict get $shorter $master] {
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      set hold [worst_hold_through $pin]
      if {$hold >= $hold_margin} {
        puts [format "eco: %s %s to %s, hold through it %.3f ns" [$inst getName] $master $candidate $hold]
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}
report_worst_slack -max
report_tns -max
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only

# Find new and resized cells
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set changed $name 1
    puts "eco: added $name ([[$inst getMaster] getName])"
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
    puts "eco: resized $name ([lindex [dict get $cells_before $name] 0] to [[$inst getMaster] getName])"
  }
}
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco: removed $name ([lindex [dict get $cells_before $name] 0])"
  }
}

# Legalize only the changed cells
# Every other cell is locked for detailed_placement and given back its own
# status after, so the routed neighbours stay where they are.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set statuses [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement

# Destroy the wires of nets whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set iterms [$net getITerms]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach iterm $iterms {
    set cell [[$iterm getInst] getName]
    if {[dict exists $changed $cell] || [lindex [dict get $cells_before $cell] 1] ne [[$iterm getInst] getLocation]} {
      set touched 1
    }
  }
  if {$touched && [llength $iterms]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets to route again"

# Route the changed nets
global_route -end_incremental
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect
file delete $build/reports/7_eco_drc.rpt
detailed_route -output_drc $build/reports/7_eco_drc.rpt -output_maze $build/reports/7_eco_maze.log \
  -droute_end_iter 64 -verbose 1

# Repair antennas, routing again each round
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $build/reports/7_eco_drc.rpt -output_maze $build/reports/7_eco_maze.log \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/7_eco_antennas.rpt
global_connect

# Write the database and DEF before extraction, which drops the router's patches
write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/7_eco.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/7_eco_pg.v

# Extract
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_eco.spef

# Count the router's markers
set markers 0
if {[file exists $build/reports/7_eco_drc.rpt]} {
  set file [open $build/reports/7_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "eco: $markers router violations"
puts "eco: [dict size $changed] cells added or resized"

