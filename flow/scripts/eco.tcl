# Setup ECO on the routed database

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] clock_eco.tcl]

# Report one mode of the finished ECO in a session of its own
if {[info exists ::env(MHD_MODE)]} {
  set mode $::env(MHD_MODE)
  read_db $build/7_eco.odb
  mhd_set_rc
  mhd_read_spef 7_eco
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
  puts "eco: mode $mode, worst clock-pin slew at slow [mhd_worst_clock_slew]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 \
    -format end > $build/reports/7_eco_${mode}_setup_ends.rpt
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 > $build/reports/7_eco_${mode}_hold_$corner.rpt
  }
  exit
}

read_db $build/6_final.odb
mhd_set_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set clock_layers [expr {[info exists ::env(MHD_CLOCK_LAYERS)] ? $::env(MHD_CLOCK_LAYERS) : "Metal2-Metal5"}]
set_routing_layers -signal Metal2-TopMetal1 -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
file mkdir $build/reports

# Read the extracted parasitics, then the functional constraints that sign-off
# reads, and the flow's electrical targets
# Setup misses are in the functional mode; the shift mode is reported in a
# session of its own after the ECO.
mhd_read_spef 6_final
set ::clock_tree_built 1
read_sdc $root/constraints/mhd_func.sdc
source $root/constraints/mhd_flow_targets.sdc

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
puts "eco: worst clock-pin slew at slow [mhd_worst_clock_slew]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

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
# Find new, resized and moved cells
set moved_cells {}
proc changed_cells {report} {
  set changed [dict create]
  foreach name $::moved_cells {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      dict set changed $name 1
      if {$report} {
        puts "eco: moved $name"
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name]} {
      dict set changed $name 1
      if {$report} {
        puts "eco: added $name ([[$inst getMaster] getName])"
      }
    } elseif {[lindex [dict get $::cells_before $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
      if {$report} {
        puts "eco: resized $name ([lindex [dict get $::cells_before $name] 0] to [[$inst getMaster] getName])"
      }
    }
  }
  return $changed
}

# Legalize only the changed cells
# Every other cell is locked for detailed_placement and given back its own
# status after, so the routed neighbours stay where they are.
proc legalize_changed {changed} {
  set block [ord::get_db_block]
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

# Mend the clock tree on the extraction (flow/scripts/clock_eco.tcl), before
# any repair times it
puts "clock eco: [mhd_trim_delay_chains clk] delay buffers taken out of their chains"
puts "clock eco: [mhd_merge_isolated_registers clk clkisolate] isolation buffers taken out"
set moved_cells [mhd_place_balancing_loads 20]
puts "clock eco: [llength $moved_cells] balancing loads moved beside their drivers"

# Repair slew and capacitance on the extracted parasitics
# Nets that the global routes underestimated (long BIST broadcasts around the
# SRAMs) are buffered here against Liberty's capacitance with 10% in hand and
# the flow's 1.0 ns slew target.
repair_design -slew_margin 0 -cap_margin 10
puts "eco: after electrical repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Legalize the resized cells, which also readies the placer for new cells
legalize_changed [changed_cells 0]

# Mend clock leaves that read over the target once extracted
set leaves [mhd_fix_clock_leaves 0.19 ecoleaf]
puts "eco: $leaves clock leaves mended, worst clock-pin slew at slow [mhd_worst_clock_slew]"

# Balance the clk registers' arrivals once extracted, on every block
# A tree balanced on placement parasitics or on the global routes still
# reads a few leaves early or late once extracted: in trial mhd4-03 V2,
# seven BIST registers behind a delay buffer that the tree stage had added on placement parasitics arrived
# 0.18 ns after the median register, leaves split under full parents up to
# 0.17 ns after it, and leaves of bin 1 0.13 ns before it. Each leaf whose
# latest register arrives over 0.15 ns after the median takes the larger
# driver that brings it nearest the median within the flow's clock-pin slew
# target. Each net with a register over 0.10 ns before the median then gets
# a buffer for all its registers, ahead of the hold repair below: buffering
# only the early ones let the rest of the net arrive earlier still (trial
# mhd4-03 V4).
set late_limit 0.15
set early_limit 0.10
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized 0
foreach leaf [mhd_clock_leaves clk] {
  lassign $leaf inst pins
  lassign [mhd_pins_timing $pins] late slew
  set original [[$inst getMaster] getName]
  if {$late <= $median + $late_limit || [lsearch -exact $sizes $original] < 0} {
    continue
  }
  set best $original
  set best_error [expr {abs($late - $median)}]
  foreach size [lrange $sizes [expr {[lsearch -exact $sizes $original] + 1}] end] {
    $inst swapMaster [[ord::get_db] findMaster $size]
    lassign [mhd_pins_timing $pins] size_late size_slew
    if {$size_slew <= 0.19 && abs($size_late - $median) < $best_error} {
      set best $size
      set best_error [expr {abs($size_late - $median)}]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  if {$best ne $original} {
    puts [format "eco: late clk leaf %s %s to %s, latest register %.3f ns against a median of %.3f ns" \
      [$inst getName] $original $best $late $median]
    incr resized
  }
}
set early [mhd_delay_early_clock_pins clk [expr {$median - $early_limit}] sg13g2_buf_2 ecoearly 1 0 1]
puts [format "eco: %d late clk leaf drivers resized, %d buffers delay clk registers under %.3f ns on the extraction" \
  $resized $early [expr {$median - $early_limit}]]

# Buffer each load whose own Liberty slew limit is under the flow's target,
# and each SRAM pin over its limit
# repair_design left an SRAM BIST pin over its 0.60 ns limit on a routed net,
# and a BIST enable 400 um from its driver over the 1.0 ns that the SRAM's
# Liberty and the flow target share.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slews [sta::redirect_string_end]
set buffered 0
foreach line [split $slews \n] {
  if {![regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} {
    continue
  }
  set pin [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {$limit >= 1.0 && ![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -buffer_name eco_slew_$buffered -net_name eco_slew_net_$buffered \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  puts "eco: buffered $name, slew $slew ns over its $limit ns limit"
  incr buffered
}
report_check_types -max_slew -violators

# Buffer each SRAM output over its capacitance limit
# An SRAM output cannot be resized, and repair_design leaves its net alone
# (mhd: a sample buffer's A_DOUT[2] at 0.07 pF against 0.06, with its
# register 211 um away). The buffer stands beside the pin and drives the
# net's loads. Its input gets a diode beside it, as every gate that an SRAM
# drives has one (flow/scripts/macro_diodes.tcl).
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set caps [sta::redirect_string_end]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set output_buffers 0
foreach line [split $caps \n] {
  if {![regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit cap]} {
    continue
  }
  set pin [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  # A grade's later ECO rounds find the names of the earlier ones taken
  set index 0
  while {[$block findInst eco_sram_out_$index] ne "NULL" || [$block findInst eco_sram_out_diode_$index] ne "NULL"} {
    incr index
  }
  insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 \
    -buffer_name eco_sram_out_$index -net_name eco_sram_out_net_$index \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  # The buffer is the one cell input left on the SRAM's net
  set net [$iterm getNet]
  set inputs {}
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
      lappend inputs $sink
    }
  }
  if {[llength $inputs] != 1} {
    error "eco: $name drives [llength $inputs] cell inputs after its buffer, not 1"
  }
  set buffer [[lindex $inputs 0] getInst]
  set diode [odb::dbInst_create $block $diode_master eco_sram_out_diode_$index]
  lassign [$buffer getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts "eco: buffered $name ([$buffer getName], diode [$diode getName]), capacitance $cap pF over its $limit pF limit"
  incr output_buffers
}
report_check_types -max_capacitance -violators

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
# Stronger masters of the same function, smallest first
# Registers, latches, clock gates, delay cells and the clock tree's buffers
# are left as they are.
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} [$master getName] -> family drive]} {
      dict lappend families $family $drive
    }
  }
}
proc larger_masters {inst} {
  if {[regexp {^(clkbuf|clkload|clksplit|clkleaf|grtleaf|pclk_delay)} [$inst getName]]} {
    return {}
  }
  if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} [[$inst getMaster] getName] -> family drive]
      || [regexp {^sg13g2_(s?df|dl|slgcp|lgcp|dlygate|antenna|fill|decap|tie)} $family]} {
    return {}
  }
  set larger {}
  foreach size [lsort -integer -unique [dict get $::families $family]] {
    if {$size > $drive} {
      lappend larger ${family}_$size
    }
  }
  return $larger
}
proc endpoint_setup {end} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -scenes slow -to $end] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

foreach round {1 2 3 4 5} {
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
      if {[dict exists $shorter [[$inst getMaster] getName]] || [llength [larger_masters $inst]]} {
        dict set tried [$inst getName] 1
        lappend candidates $inst $pin [get_property $path endpoint]
      }
    }
  }
  if {![llength $candidates]} {
    break
  }

  foreach {inst pin end} $candidates {
    set end_name [get_full_name $end]
    set master [[$inst getMaster] getName]
    if {[dict exists $shorter $master]} {
      # A shorter delay cell, kept if hold through it stays above the margin
      foreach candidate [dict get $shorter $master] {
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        set hold [worst_hold_through $pin]
        if {$hold >= $hold_margin} {
          puts [format "eco: %s %s to %s, hold through it %.3f ns" [$inst getName] $master $candidate $hold]
          break
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
    } else {
      # A stronger driver, kept if its endpoint gains, the design's worst
      # setup slack does not fall, and hold through it stays above the margin
      set before [endpoint_setup $end]
      set worst_before [sta::worst_slack_cmd max]
      foreach candidate [larger_masters $inst] {
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        set after [endpoint_setup $end]
        if {$after > $before + 0.002 && [sta::worst_slack_cmd max] >= min($worst_before, $after) - 1e-12
            && [worst_hold_through $pin] >= $hold_margin} {
          puts [format "eco: %s %s to %s, endpoint %s %.3f to %.3f ns" [$inst getName] $master $candidate \
            $end_name $before $after]
          break
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
    }
  }
}
report_worst_slack -max
report_tns -max
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only

# Mend hold misses at the fast corner with a cell before the endpoint
# A buffer goes in first and becomes a longer delay cell until hold has the
# margin, as long as setup at the endpoint keeps its own. The kit's scan
# registers keep their D-pin checks in mode shift, so these paths are the
# same in both modes.
set hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_target 0.03
# Keep the pins rather than names, since bus pins of the macros have
# brackets that a name pattern can't tell from escaped ones
set endpoints [dict create]
foreach corner {slow fast} {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $hold_target]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[string first / $name] > 0} {
      dict set endpoints $name $pin
    }
  }
}
puts "eco: [dict size $endpoints] endpoints under $hold_target ns of hold"
proc endpoint_slack {pin delay} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -to $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set inserted 0
dict for {name pin} $endpoints {
  set before [endpoint_slack $pin min]
  set buffer eco_hold_$inserted
  insert_buffer -load_pins $pin -buffer_cell [lindex $hold_cells 0] -buffer_name $buffer -net_name ${buffer}_net
  set inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  set buffer [$inst getName]
  foreach cell $hold_cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set hold [endpoint_slack $pin min]
    set setup [endpoint_slack $pin max]
    if {$hold >= $hold_target || $setup < 0.05} {
      break
    }
  }
  if {$setup < 0.0} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $hold_cells 0]]
    set hold [endpoint_slack $pin min]
    set setup [endpoint_slack $pin max]
  }
  puts [format "eco: %s %s before %s, hold %.3f to %.3f ns, setup %.3f ns" $buffer [[$inst getMaster] getName] \
    $name $before $hold $setup]
  incr inserted
}
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_worst_slack -max

# Legalize every changed cell
set changed [changed_cells 1]
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco: removed $name ([lindex [dict get $cells_before $name] 0])"
  }
}
legalize_changed $changed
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
mhd_extract 7_eco

# Count the router's markers
set markers 0
if {[file exists $build/reports/7_eco_drc.rpt]} {
  set file [open $build/reports/7_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "eco: $markers router violations"
puts "eco: [dict size $changed] cells added or resized"

