# Abstract against the database

set root [file normalize [file join [file dirname [info script]] .. ..]]
set design [expr {[info exists ::env(MHD_DESIGN)] ? $::env(MHD_DESIGN) : "mhd"}]
set build_dir [expr {$design eq "mhd" ? "$root/build" : "$root/build/$design"}]
set build [expr {[info exists ::env(MHD_BUILD)] ? $::env(MHD_BUILD) : "$build_dir/flow"}]
set stage [expr {[info exists ::env(MHD_STAGE)] ? $::env(MHD_STAGE) : "7_eco"}]
set views [expr {[info exists ::env(MHD_VIEWS)] ? $::env(MHD_VIEWS) : "$build_dir/views"}]
set config signoff/$design.toml
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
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

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc area {rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {wide($x1 - $x0) * ($y1 - $y0)}]
}

# Pin shapes of a terminal, as sorted {layer x0 y0 x1 y1}, relative to an origin
proc shapes {boxes {x 0} {y 0}} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
      [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
  }
  return [lsort $found]
}

foreach file [list $views/$design.lef $build/$stage.odb $root/$config] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

# Find the frozen die area in the block's sign-off configuration
set stream [open $root/$config]
set text [read $stream]
close $stream
set files [list $config]
if {[regexp -line {^include = \[(.*)\]$} $text -> names]} {
  foreach name [regexp -all -inline {"[^"]+"} $names] {
    lappend files [string trim $name \"]
  }
}
set goals {}
foreach file $files {
  if {![file exists $root/$file]} {
    puts "FAIL: $root/$file, included by $config, is missing"
    exit 1
  }
  set stream [open $root/$file]
  set text [read $stream]
  close $stream
  foreach entry [lrange [split [regsub -all {\[\[goal\]\]} $text \x01] \x01] 1 end] {
    set entry [lindex [split [regsub -all -line {^\[.*$} $entry \x01] \x01] 0]
    if {![regexp {figure = "die_area_um2"} $entry]} {
      continue
    }
    if {![regexp -line {^min = ([0-9.]+)$} $entry -> low] || ![regexp -line {^max = ([0-9.]+)$} $entry -> high]} {
      puts "FAIL: unreadable die_area_um2 goal in $file"
      exit 1
    }
    lappend goals [list $file $low $high]
  }
}
if {[llength $goals] != 1} {
  puts "FAIL: [llength $goals] die_area_um2 goals in $config and its includes, expected one"
  exit 1
}
lassign [lindex $goals 0] goal_file area_low area_high
puts "check_lef: frozen die area $area_low to $area_high um2, from $goal_file"

# Read the abstract into a fresh database
puts "check_lef: reading the kit's LEF and $views/$design.lef"
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $views/$design.lef
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL: no macro $design in the abstract"
  exit 1
}

# Read the database beside it
puts "check_lef: reading $build/$stage.odb"
set reference [odb::dbDatabase_create]
odb::read_db $reference $build/$stage.odb
set block [[$reference getChip] getBlock]
if {[$block getName] ne $design} {
  puts "FAIL: $build/$stage.odb holds block [$block getName], not $design"
  exit 1
}
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin]] die_x die_y

# Check the class and size
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], expected BLOCK"
}
set size [format "%.2f x %.2f um" [microns [$master getWidth]] [microns [$master getHeight]]]
set die_size [format "%.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]
set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
if {$size ne $die_size || $area < $area_low || $area > $area_high} {
  fail "size $size ([format %.1f $area] um2), database die $die_size, frozen die area $area_low to $area_high um2"
} else {
  pass "size $size, as the database's die, [format %.1f $area] um2 within the frozen die area"
}

# Compare every pin with the database's block pin
set mterms {}
foreach mterm [$master getMTerms] {
  dict set mterms [$mterm getName] $mterm
}
set counts {}
set matched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $mterms $name]} {
    fail "pin $name of the database is missing from the abstract"
    continue
  }
  set mterm [dict get $mterms $name]
  dict unset mterms $name
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  set expected [shapes $boxes $die_x $die_y]
  set lef_boxes {}
  foreach mpin [$mterm getMPins] {
    lappend lef_boxes {*}[$mpin getGeometry]
  }
  set found [shapes $lef_boxes]
  if {$found ne $expected} {
    fail "pin $name: abstract $found, database $expected"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    fail "pin $name: abstract [$mterm getIoType] [$mterm getSigType], database [$bterm getIoType] [$bterm getSigType]"
    continue
  }

  # Find the edge of a signal pin, or check a supply on TopMetal1
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap shape $found {lindex $shape 0}]]
    if {$layers ne "TopMetal1"} {
      fail "supply pin $name on $layers, expected TopMetal1"
      continue
    }
    puts "check_lef: $name is a [$mterm getSigType] pin on TopMetal1, [llength $found] straps"
  } else {
    if {[llength $found] != 1} {
      fail "signal pin $name has [llength $found] shapes"
      continue
    }
    lassign [lindex $found 0] layer x0 y0 x1 y1
    set edges {}
    if {$x0 == 0} { lappend edges west }
    if {$x1 == [$master getWidth]} { lappend edges east }
    if {$y0 == 0} { lappend edges south }
    if {$y1 == [$master getHeight]} { lappend edges north }
    if {[llength $edges] != 1} {
      fail "signal pin $name touches edges {$edges}"
      continue
    }
    dict incr counts "$layer on the $edges edge"
  }
  incr matched
}
dict for {name mterm} $mterms {
  fail "pin $name of the abstract is not in the database"
}
pass "$matched of [llength [$block getBTerms]] pins equal the database's in shape, layer, direction and use"
dict for {group count} $counts {
  puts "check_lef: $count signal pins on $group"
}

# Check the obstructions layer by layer
# Each covers the die less its layer's pins, each grown by the layer's
# spacing, and touches no pin.
set outline [list 0 0 [$master getWidth] [$master getHeight]]
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepouts {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set spacing [[$tech findLayer $layer] getSpacing]
      dict lappend keepouts $layer [list [expr {max([$box xMin] - $spacing, 0)}] \
        [expr {max([$box yMin] - $spacing, 0)}] [expr {min([$box xMax] + $spacing, [$master getWidth])}] \
        [expr {min([$box yMax] + $spacing, [$master getHeight])}]]
    }
  }
}
foreach layer [dict keys $obstructions] {
  if {$layer ni $routing_layers} {
    fail "obstruction on $layer, outside Metal1 to TopMetal1"
  }
}
foreach layer $routing_layers {
  if {![dict exists $obstructions $layer]} {
    fail "no obstruction on $layer"
    continue
  }
  set rects [dict get $obstructions $layer]
  set holes [expr {[dict exists $keepouts $layer] ? [dict get $keepouts $layer] : {}}]
  set covered 0
  set faults 0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > [$master getWidth] || $y1 > [$master getHeight]} {
      incr faults
    }
    incr covered [area $rect]
  }
  set pieces [concat $rects $holes]
  for {set i 0} {$i < [llength $pieces]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $pieces]} {incr j} {
      if {[overlap [lindex $pieces $i] [lindex $pieces $j]]} {
        incr faults
      }
    }
  }
  foreach hole $holes {
    incr covered [area $hole]
  }
  if {$faults || $covered != [area $outline]} {
    fail "$layer obstruction: $faults overlaps or overhangs, [format %.1f [expr {100.0 * $covered / [area $outline]}]]% of the die covered with the pins' keep-outs"
  } else {
    pass "$layer obstruction: [llength $rects] rectangles, clear of [llength $holes] pin shapes by the layer's spacing, the rest of the die covered"
  }
}

# Read the antenna statements of the abstract's pins
set stream [open $views/$design.lef]
set figures {}
set pin ""
while {[gets $stream line] >= 0} {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    continue
  }
  if {[regexp {^  END (\S+)$} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*(ANTENNA\S+AREA)\s+(\S+)\s+LAYER\s+(\S+)\s*;$} $line -> keyword value layer]} {
    dict set figures $pin $keyword $layer $value
  }
}
close $stream

# Gate and diffusion areas of the cell pins, by master and pin
# A pin with figures on several layers counts its largest, its whole gate.
proc antenna_areas {path areas} {
  set stream [open $path]
  set master ""
  set pin ""
  while {[gets $stream line] >= 0} {
    regexp {^\s*MACRO\s+(\S+)} $line -> master
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
      if {![dict exists $areas $master $pin $kind] || $value > [dict get $areas $master $pin $kind]} {
        dict set areas $master $pin $kind $value
      }
    }
  }
  close $stream
  return $areas
}
set areas [antenna_areas $platform_dir/lef/sg13g2_stdcell.lef {}]
foreach cell [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {![string match sg13g2_* $cell]} {
    set path $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$cell.lef
    if {![file exists $path]} {
      fail "no LEF for $cell at $path"
      continue
    }
    set areas [antenna_areas $path $areas]
  }
}

# Compare each signal pin's figures with its net in the database
# The whole net counts at each pin, so the pin layer carries at least the
# pin's own metal, and the gate and diffusion areas are the sums over the
# net's cell pins.
set faults {metal {} GATE {} DIFF {} model {}}
set counts {metal 0 GATE 0 DIFF 0 open 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set direction [$bterm getIoType]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set figure [expr {[dict exists $figures $name] ? [dict get $figures $name] : {}}]

  # Metal on the pin layer
  set pin_area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
  set metal [expr {[dict exists $figure ANTENNAPARTIALMETALAREA] ? [dict get $figure ANTENNAPARTIALMETALAREA] : {}}]
  if {![dict exists $metal $layer] || [dict get $metal $layer] < $pin_area - 1e-4} {
    dict lappend faults metal "$name ({$metal}, pin [format %.4f $pin_area] on $layer)"
  } else {
    dict incr counts metal
  }

  # Sum the gate and diffusion areas of the net's cell pins
  set sums {GATE 0.0 DIFF 0.0}
  set iterms [expr {[$bterm getNet] eq "NULL" ? {} : [[$bterm getNet] getITerms]}]
  foreach iterm $iterms {
    set cell [[[$iterm getInst] getMaster] getName]
    set cell_pin [[$iterm getMTerm] getName]
    if {![dict exists $areas $cell $cell_pin]} {
      dict lappend faults GATE "$name (no antenna figure for $cell $cell_pin)"
      continue
    }
    dict for {kind value} [dict get $areas $cell $cell_pin] {
      dict set sums $kind [expr {[dict get $sums $kind] + $value}]
    }
  }

  # Compare them with the abstract
  # An input that reaches no cell pin at all must give no gate area.
  foreach kind {GATE DIFF} {
    set expected [dict get $sums $kind]
    set keyword ANTENNA${kind}AREA
    set given [expr {[dict exists $figure $keyword] ? [dict get $figure $keyword] : {}}]
    set needed [expr {$kind eq "GATE" ? $direction ne "OUTPUT" : $direction ne "INPUT"}]
    if {$kind eq "GATE" && $needed && [llength $iterms] == 0 && $given eq ""} {
      dict incr counts open
    } elseif {$given eq "" && !$needed && $expected == 0} {
      continue
    } elseif {[llength $given] != 2 || [lindex $given 0] ne $layer || [lindex $given 1] <= 0
        || abs([lindex $given 1] - $expected) > 1e-4} {
      dict lappend faults $kind "$name ({$given}, database [format %.4f $expected] on $layer)"
    } else {
      dict incr counts $kind
    }
  }

  # Check that OpenROAD read the gate area
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm hasDefaultAntennaModel] != [dict exists $figure ANTENNAGATEAREA]} {
    dict lappend faults model $name
  }
}

# Report the antenna checks
set reports {
  metal {"signal pins carry ANTENNAPARTIALMETALAREA on their pin layer, at least the pin's own metal"
    "signal pins lack ANTENNAPARTIALMETALAREA on their pin layer or give less than the pin"}
  GATE {"pins carry ANTENNAGATEAREA equal to the gate area of their net in the database"
    "pins lack ANTENNAGATEAREA or differ from the gate area of their net"}
  DIFF {"pins carry ANTENNADIFFAREA equal to the diffusion area of their net in the database"
    "pins lack ANTENNADIFFAREA or differ from the diffusion area of their net"}
  model {"pins have an antenna model in OpenROAD exactly where the abstract gives a gate area"
    "pins have an antenna model in OpenROAD that disagrees with the abstract's gate area"}
}
dict for {kind report} $reports {
  lassign $report good bad
  set list [dict get $faults $kind]
  if {[llength $list]} {
    fail "[llength $list] $bad: [join [lrange $list 0 4] {, }][expr {[llength $list] > 5 ? ", ..." : ""}]"
  } elseif {$kind eq "model"} {
    pass "all $good"
  } else {
    pass "[dict get $counts $kind] $good"
  }
}
if {[dict get $counts open]} {
  puts "check_lef: [dict get $counts open] inputs reach no cell pin and give no gate area"
}

# Place the block in a small top
set chip [odb::dbChip_create $db $tech views_top]
set top [odb::dbBlock_create $chip views_top]
$top setDieArea [odb::new_Rect 0 0 [expr {2000 * $dbu}] [expr {1400 * $dbu}]]
set instance [odb::dbInst_create $top $master u_$design]
set x [expr {200 * $dbu}]
set y [expr {150 * $dbu}]
$instance setOrient R0
$instance setLocation $x $y
$instance setPlacementStatus PLACED
set box [$instance getBBox]
set placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set want [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
if {$placed ne $want} {
  fail "u_$design placed at [lmap v $placed {microns $v}], expected [lmap v $want {microns $v}]"
}
set moved 0
foreach iterm [$instance getITerms] {
  set mterm [$iterm getMTerm]
  set mbox [$mterm getBBox]
  set ibox [$iterm getBBox]
  if {[$ibox xMin] != [$mbox xMin] + $x || [$ibox yMin] != [$mbox yMin] + $y
      || [$ibox xMax] != [$mbox xMax] + $x || [$ibox yMax] != [$mbox yMax] + $y} {
    fail "pin [$mterm getName] of u_$design at the wrong place"
  } else {
    incr moved
  }
}
pass "u_$design placed at (200, 150) um in a 2000 x 1400 um top, $moved pins where the abstract puts them"

if {$failures} {
  puts "check_lef: $failures failures"
  exit 1
}
puts "check_lef: all passed"
