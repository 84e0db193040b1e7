# Floorplan and scan checks

set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists ::env(MHD_BUILD)] ? $::env(MHD_BUILD) : "$root/build/flow"}]
set placed [expr {[info exists ::env(MHD_CHECK_ODB)] ? $::env(MHD_CHECK_ODB) : "$build/3_place.odb"}]
set synthesized [expr {[info exists ::env(MHD_SYNTH_ODB)] ? $::env(MHD_SYNTH_ODB) : "$build/orfs/results/ihp-sg13g2/mhd/base/1_synth.odb"}]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "PASS: $message"
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

foreach file [list $placed $synthesized] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}
puts "check_floorplan: reading $placed"
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Starting utilization from the synthesized netlist, ABC buffers left out
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synthesized
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {abs($utilization - 56.0) <= 0.25} {
  pass [format "starting utilization %.2f%%" $utilization]
} else {
  fail [format "starting utilization %.2f%%, not 56 +- 0.25%%" $utilization]
}

# Outline 3:2
foreach {name box} [list core $core die $die] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  if {abs($ratio / 1.5 - 1.0) <= 0.005} {
    pass [format "%s %.2f x %.2f um, ratio %.4f" $name [microns [$box dx]] [microns [$box dy]] $ratio]
  } else {
    fail [format "%s ratio %.4f, not 3:2" $name $ratio]
  }
}

# Macro orientation and position
set stores {}
set sample_buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x64_c2_bm_bist { lappend stores $inst }
    RM_IHPSG13_1P_256x16_c2_bm_bist { lappend sample_buffers $inst }
  }
}
set top_edge 0
foreach inst $stores {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "store [$inst getName] is [$inst getOrient], not R0"
  }
  if {[$box xMin] != [[[lindex $stores 0] getBBox] xMin]} {
    fail "store [$inst getName] is out of the column"
  }
  set top_edge [expr {max($top_edge, [$box yMax])}]
}
if {$top_edge != [$core yMax]} {
  fail "no store is flush with the north core edge"
}
if {[llength $sample_buffers] == 2} {
  set orients [lsort [list [[lindex $sample_buffers 0] getOrient] [[lindex $sample_buffers 1] getOrient]]]
  if {$orients ne {MX R0}} {
    fail "sample buffers are $orients, not one R0 and one MX"
  }
  foreach inst $sample_buffers {
    set box [$inst getBBox]
    if {[$box xMin] != [$core xMin]} {
      fail "sample buffer [$inst getName] is off the west core edge"
    }
    set [string tolower [$inst getOrient]] $box
  }
  if {[info exists r0] && [info exists mx] && [$r0 yMin] <= [$mx yMax]} {
    fail "sample buffer pins do not face each other"
  }
} else {
  fail "found [llength $sample_buffers] sample buffers, not 2"
}
puts "checked [llength $stores] stores and [llength $sample_buffers] sample buffers"

# Keep-outs around the macros, wider on the pin edge
set pin_halo [expr {round(7.56 * $dbu)}]
set halo_x [expr {round(3.84 * $dbu)}]
set halo_y [expr {round(3.78 * $dbu)}]
set zones {}
foreach inst [concat $stores $sample_buffers] {
  set box [$inst getBBox]
  lappend zones [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  if {[$inst getOrient] eq "MX"} {
    lappend zones [list [$inst getName] [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $pin_halo}]]
  } else {
    lappend zones [list [$inst getName] [$box xMin] [expr {[$box yMin] - $pin_halo}] [$box xMax] [$box yMin]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone name x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      if {[incr intruders] <= 5} {
        fail "cell [$inst getName] inside the keep-out of $name"
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside macro keep-outs"
} else {
  pass "no cell inside a macro keep-out"
}

# Pin sides and layers
set sides {
  s_axis_* west  llr_* east  apb_* north  pclk north  presetn north
  bist_* south  scan_* south  clk south  rst_n south  test_mode south
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set layer ""
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
    }
  }
  if {$expected eq "" || $side ne $expected || $layer ni {Metal2 Metal3}} {
    if {[incr misplaced] <= 5} {
      fail "pin $name on the $side edge on $layer, expected $expected on Metal2 or Metal3"
    }
    continue
  }
  foreach inst [concat $stores $sample_buffers] {
    set macro [$inst getBBox]
    if {($side in {north south} && $x > [$macro xMin] && $x < [$macro xMax] &&
         ([$macro yMax] == [$core yMax] && $side eq "north" || [$macro yMin] == [$core yMin] && $side eq "south")) ||
        ($side in {west east} && $y > [$macro yMin] && $y < [$macro yMax] &&
         ([$macro xMin] == [$core xMin] && $side eq "west" || [$macro xMax] == [$core xMax] && $side eq "east"))} {
      if {[incr misplaced] <= 5} {
        fail "pin $name sits on the edge segment that [$inst getName] covers"
      }
    }
  }
}
if {$misplaced} {
  fail "$misplaced pins misplaced"
} else {
  pass "$signal_pins signal pins on their edges"
}

# Routing layers in the settings and in the database
set top_layer [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
set settings [concat [glob $root/flow/scripts/*.tcl] $root/flow/config.mk]
foreach file $settings {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {line layers} [regexp -all -inline -line {set_routing_layers.*-signal\s+(\S+)} $text] {
    set highest [[[ord::get_db_tech] findLayer [lindex [split $layers -] end]] getRoutingLevel]
    if {$highest > $top_layer} {
      fail "[file tail $file] routes signals on $layers, above TopMetal1"
    }
  }
  if {[regexp -line {MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> layer] && $layer ni {Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
    fail "[file tail $file] sets MAX_ROUTING_LAYER to $layer"
  }
}
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_layer} {
        incr above
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $top_layer} {
        incr above
      }
    }
  }
}
if {$above} {
  fail "$above supply shapes or pins above TopMetal1"
} else {
  pass "nothing above TopMetal1"
}

# Scan registers
set registers {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend registers $inst
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
if {$plain} {
  fail "$plain registers without scan"
} else {
  pass "[llength $registers] registers, all scan"
}

# Scan chains
# Each chain is traced from its scan_in port through buffers, scan data pins
# and lockup latches, and must end on the scan_out port of the same index.
proc chain_steps {net} {
  set steps {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend steps [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend steps [list register $inst]
      } elseif {[string match sg13g2_dl?rq_* $master] && $pin eq "D"} {
        lappend steps [list latch $inst]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $steps
}

set chains {}
set traced 0
set chain_failures 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set length 0
  set latches 0
  set last ""
  set end ""
  while {$net ne "NULL" && $length + $latches <= [llength $registers]} {
    set steps [chain_steps $net]
    if {[llength $steps] != 1} {
      set end "a fork or break after [expr {$last eq "" ? "the port" : [$last getName]}] ([llength $steps] next steps)"
      break
    }
    lassign [lindex $steps 0] kind next
    if {$kind eq "port"} {
      set end $next
      break
    }
    if {$kind eq "register"} {
      incr length
      set last $next
    } else {
      incr latches
    }
    set net [[$next findITerm Q] getNet]
  }
  if {$length} {
    dict set chains $index $length
  }
  if {$end ne "scan_out\[$index\]"} {
    if {[incr chain_failures] <= 5} {
      fail "chain scan_in\[$index\] ends at [expr {$end eq "" ? "an open net" : $end}], not at scan_out\[$index\]"
    }
  } elseif {$last ne "" && [string match */stage1* [$last getName]]} {
    fail "chain scan_in\[$index\] ends on the synchronizer stage [$last getName]"
    incr chain_failures
  }
  incr traced $length
}
if {![dict size $chains]} {
  fail "scan chains are not stitched"
} else {
  set lengths [dict values $chains]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {[dict size $chains] != 8} {
    fail "[dict size $chains] chains, not 8"
  } elseif {$longest - $shortest > 1} {
    fail "chain lengths $shortest to $longest differ by more than one"
  } elseif {$traced != [llength $registers]} {
    fail "chains hold $traced of [llength $registers] scan registers"
  } elseif {!$chain_failures} {
    pass "8 chains of $shortest to $longest registers, each from scan_in to scan_out, none ending on a synchronizer"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
