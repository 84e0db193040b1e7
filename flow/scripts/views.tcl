# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
set root [file normalize [file join $flow_dir .. ..]]
set build [expr {[info exists ::env(MHD_BUILD)] ? $::env(MHD_BUILD) : "$root/build/flow"}]
set stage [expr {[info exists ::env(MHD_STAGE)] ? $::env(MHD_STAGE) : "7_eco"}]
set views $::env(MHD_VIEWS)
set view $::env(MHD_VIEW)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set_thread_count [expr {[info exists ::env(MHD_THREADS)] ? $::env(MHD_THREADS) : 4}]
file mkdir $views

# Name the commit of the sources
# The header names the last commit that changed what builds the views, not
# HEAD: committing the views moves HEAD, and a rebuild must still compare
# equal with them.
set sources {rtl constraints flow eco Makefile}
set commit [exec git -C $root log -1 --format=%h -- {*}$sources]
if {[exec git -C $root status --porcelain -- {*}$sources] ne ""} {
  append commit -dirty
}
if {$stage ne "7_eco"} {
  append commit ", trial on $stage"
}

# Put a comment header above a written view
proc mhd_add_header {path header} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set stream [open $path w]
  puts -nonewline $stream "$header\n$text"
  close $stream
}

# Read the database and name the views after its block
# A design named in the environment must be the database's, to avoid views
# of one block under another's names.
proc mhd_read_block {path} {
  read_db $path
  set name [[ord::get_db_block] getName]
  if {[info exists ::env(MHD_DESIGN)] && $::env(MHD_DESIGN) ne $name} {
    error "views: $path holds block $name, not $::env(MHD_DESIGN)"
  }
  puts "views: block $name from $path"
  return $name
}

# Rectangles that cover an outline less its holes, in upright slices
proc mhd_cut {outline holes} {
  lassign $outline left bottom right top
  set xs [list $left $right]
  foreach hole $holes {
    lappend xs [lindex $hole 0] [lindex $hole 2]
  }
  set xs [lsort -integer -unique $xs]
  set open {}
  set rects {}
  foreach from [lrange $xs 0 end-1] to [lrange $xs 1 end] {
    # Find the free spans of this slice
    set blocked {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$x0 <= $from && $x1 >= $to} {
        lappend blocked [list $y0 $y1]
      }
    }
    set free {}
    set y $bottom
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend free [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} {
      lappend free [list $y $top]
    }

    # Extend the spans that go on, close the others
    set next {}
    foreach span $free {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $from}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rects [list $start [lindex $span 0] $from [lindex $span 1]]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list $start [lindex $span 0] $right [lindex $span 1]]
  }
  return $rects
}

# The same cut in upright or level slices, whichever takes fewer rectangles
proc mhd_cut_both_ways {outline holes} {
  set upright [mhd_cut $outline $holes]
  set swapped {}
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    lappend swapped [list $y0 $x0 $y1 $x1]
  }
  lassign $outline x0 y0 x1 y1
  set level {}
  foreach rect [mhd_cut [list $y0 $x0 $y1 $x1] $swapped] {
    lassign $rect a0 b0 a1 b1
    lappend level [list $b0 $a0 $b1 $a1]
  }
  return [expr {[llength $level] < [llength $upright] ? $level : $upright}]
}

# Timing model of one corner
if {$view in {slow fast}} {
  # Read this corner alone
  # With both corners loaded, the fast model got the slow clock-to-output.
  set conditions {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.08 "1.08 V, 125 C"}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 1.32 "1.32 V, -40 C"}
  }
  lassign [dict get $conditions $view] stdcell_view sram_view supply condition
  read_liberty $platform_dir/lib/$stdcell_view.lib
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$sram_view.lib
  }
  set design [mhd_read_block $build/$stage.odb]

  # Parasitics, extracted once routed
  # A trial before routing times placement estimates at nominal RC.
  if {[string match {[67]_*} $stage]} {
    file copy -force $build/$stage.$view.spef $views/${design}_$view.spef
    read_spef $views/${design}_$view.spef
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }

  # Read the functional constraints without the driving cells
  # write_timing_model would count the drivers into every arc, and the
  # integrator's own drivers would then be counted twice.
  set stream [open $root/constraints/mhd_func.sdc]
  set text [read $stream]
  close $stream
  if {[regsub -all -line {^set_driving_cell .*$} $text "" text] != 1} {
    error "views: expected one set_driving_cell in mhd_func.sdc"
  }
  set model_sdc $views/${design}_func_model.sdc
  set stream [open $model_sdc w]
  puts -nonewline $stream $text
  close $stream
  set ::clock_tree_built 1
  read_sdc $model_sdc
  file delete $model_sdc

  # Measure each clock's arrival at its registers
  set arrivals {}
  foreach clock {clk pclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin corners} $pins {
      lappend times {*}[dict values $corners]
    }
    set mean [mean_clock_arrival $clock]
    lappend arrivals [format "%s %.3f ns" $clock $mean]
    puts [format "views: %s at %s, %d registers, arrival %.3f to %.3f ns, mean %.3f ns" $clock $view \
      [llength $times] [expr {[tcl::mathfunc::min {*}$times] * 1e9}] \
      [expr {[tcl::mathfunc::max {*}$times] * 1e9}] $mean]
  }

  # Write the model
  set lib $views/${design}_$view.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $lib

  # Give the supplies as pg_pin groups
  # The model lists VDD and VSS as plain inputs, which a top-level netlist
  # without supply ports would leave floating.
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set maps "  voltage_map (VDD, $supply);\n  voltage_map (VSS, 0.0);\n"
  if {![regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n$maps" text]} {
    error "views: no nom_voltage in $lib"
  }
  foreach {pin type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$pin\"\\) \{\[^\{\}\]*\}"
    set group "pg_pin(\"$pin\") \{\n      voltage_name : $pin;\n      pg_type : $type;\n    \}"
    if {[regsub $pattern $text $group text] != 1} {
      error "views: no plain pin $pin in $lib"
    }
  }
  set stream [open $lib w]
  puts -nonewline $stream $text
  close $stream
  mhd_add_header $lib [join [list \
    "/* $design timing model at $view ($condition)" \
    "   Written by write_timing_model in flow/scripts/views.tcl (make views), commit $commit." \
    "   Clock insertion delay is given by min_ and max_clock_tree_path on the clock pins." \
    "   Mean register clock arrival: [join $arrivals {, }]. */"] \n]
  puts "views: wrote ${design}_$view.lib"
  exit
}

# Abstract, netlists and layout
if {$view eq "abstract"} {
  set design [mhd_read_block $build/$stage.odb]
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  write_abstract_lef -bloat_occupied_layers $views/${design}_abstract.lef
  set stream [open $views/${design}_abstract.lef]
  set text [read $stream]
  close $stream
  file delete $views/${design}_abstract.lef

  # Check the supply pins
  foreach {pin use} {VDD POWER VSS GROUND} {
    if {![regexp "\n  PIN $pin\n(.*?)\n  END $pin\n" $text -> body]} {
      error "views: no pin $pin in the abstract"
    }
    set layers [lsort -unique [regexp -all -inline {LAYER \S+} $body]]
    if {![string match "*USE $use ;*" $body] || $layers ne {{LAYER TopMetal1}}} {
      error "views: pin $pin is not a $use pin on TopMetal1 alone: [string trim $body]"
    }
    puts "views: $pin is a $use pin on TopMetal1, [regexp -all {\mRECT\M} $body] straps"
  }

  # Check that the obstructions cover Metal1 to TopMetal1 alone
  set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  set macro_end "\n  END\nEND $design\n"
  if {![regexp "\n  OBS\n(.*?)$macro_end" $text -> obstructions]} {
    error "views: no obstruction section in the abstract"
  }
  set occupied [lmap layer [regexp -all -inline {LAYER \S+} $obstructions] {lindex $layer 1}]
  if {$occupied ne $routing_layers} {
    error "views: abstract obstructs $occupied, expected $routing_layers"
  }

  # Collect every pin shape by layer
  set holes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend holes [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Cut the obstruction of each layer around its pins, one spacing apart
  # write_abstract_lef covers the whole die on every occupied layer, pins
  # included, so a router could not reach a pin without a short.
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set section "  OBS\n"
  foreach layer $routing_layers {
    set spacing [[$tech findLayer $layer] getSpacing]
    set grown {}
    if {[dict exists $holes $layer]} {
      foreach hole [dict get $holes $layer] {
        lassign $hole x0 y0 x1 y1
        lappend grown [list [expr {max($x0 - $spacing, [lindex $outline 0])}] \
          [expr {max($y0 - $spacing, [lindex $outline 1])}] \
          [expr {min($x1 + $spacing, [lindex $outline 2])}] \
          [expr {min($y1 + $spacing, [lindex $outline 3])}]]
      }
    }
    set rects [mhd_cut_both_ways $outline $grown]
    append section "    LAYER $layer ;\n"
    foreach rect $rects {
      append section "      RECT "
      foreach value $rect {
        append section " [expr {double($value) / $dbu}]"
      }
      append section " ;\n"
    }
    puts "views: $layer obstruction in [llength $rects] rectangles around [llength $grown] pin shapes"
  }
  append section [string range $macro_end 1 end]
  regsub "\n  OBS\n.*?$macro_end" $text "\n$section" text

  # Antenna areas of the cell pins, by master and pin
  # A pin that gives its gate area on several layers gets the largest, which
  # is the whole gate behind it, as OpenROAD's antenna checker takes it.
  proc mhd_read_antenna {path figures} {
    set stream [open $path]
    set master ""
    set pin ""
    while {[gets $stream line] >= 0} {
      regexp {^\s*MACRO\s+(\S+)} $line -> master
      regexp {^\s*PIN\s+(\S+)} $line -> pin
      if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
        set kind [string tolower $kind]
        if {![dict exists $figures $master $pin $kind] || $value > [dict get $figures $master $pin $kind]} {
          dict set figures $master $pin $kind $value
        }
      }
    }
    close $stream
    return $figures
  }
  set antenna [mhd_read_antenna $platform_dir/lef/sg13g2_stdcell.lef {}]
  foreach sram $srams {
    set antenna [mhd_read_antenna $sram_dir/lef/$sram.lef $antenna]
  }

  # Metal and cut area of a net, by layer, in square database units
  # Every segment counts as drawn, end extensions included, and every via
  # with its pads, so the overlaps at bends and pads count twice.
  proc mhd_net_area {net} {
    set boxes {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }

    # Take each shape as read, since the iterator reuses it
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::new_dbWirePathItr]
      set path [odb::new_dbWirePath]
      set step [odb::new_dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
          set shape [$step cget -shape]
          if {![$shape isVia]} {
            set parts [list $shape]
          } elseif {[$shape getTechVia] ne "NULL"} {
            set parts [[$shape getTechVia] getBoxes]
          } else {
            set parts [[$shape getVia] getBoxes]
          }
          foreach part $parts {
            lappend boxes [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]
          }
        }
      }
      odb::delete_dbWirePathItr $paths
    }

    set area {}
    foreach {layer x0 y0 x1 y1} $boxes {
      dict incr area $layer [expr {wide($x1 - $x0) * ($y1 - $y0)}]
    }
    return $area
  }

  # Inputs that the RTL ignores
  # Synthesis leaves them without a sink, so they get their pin metal alone.
  set ignored {apb_addr[0] apb_addr[1] s_axis_tdata[6] s_axis_tdata[7] s_axis_tdata[14] s_axis_tdata[15]}
  for {set bit 16} {$bit < 32} {incr bit} {
    lappend ignored "apb_wdata\[$bit\]"
  }

  # Give every signal pin the antenna areas of its whole net
  # A net that reaches several pins counts in full at each of them.
  set square [expr {double($dbu) * $dbu}]
  set directions {}
  set values {}
  set open {}
  set tied {}
  set edits {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set direction [$bterm getIoType]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "views: pin $name has no net"
    }
    set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]

    # Sum the gate and diffusion areas of the net's cell pins
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $antenna $master $pin]} {
        error "views: no antenna area for $master $pin on the net of pin $name"
      }
      set figure [dict get $antenna $master $pin]
      if {[dict exists $figure gate]} {
        set gate [expr {$gate + [dict get $figure gate]}]
      }
      if {[dict exists $figure diff]} {
        set diff [expr {$diff + [dict get $figure diff]}]
      }
      if {$direction eq "OUTPUT" && [string match sg13g2_tie* $master]} {
        lappend tied $name
      }
    }
    if {$direction in {INPUT INOUT} && $gate == 0} {
      if {$name ni $ignored || [llength [$net getITerms]]} {
        error "views: input $name reaches no gate"
      }
      lappend open $name
    }
    if {$direction in {OUTPUT INOUT} && $diff == 0} {
      error "views: output $name has no driver"
    }

    # Write the statements in the order of LEF 5.8
    set lines ""
    set area [mhd_net_area $net]
    if {![dict exists $area $pin_layer]} {
      error "views: pin $name has no metal on $pin_layer"
    }
    foreach {type keyword} {ROUTING ANTENNAPARTIALMETALAREA CUT ANTENNAPARTIALCUTAREA} {
      foreach layer [$tech getLayers] {
        if {[$layer getType] eq $type && [dict exists $area [$layer getName]]} {
          set value [expr {[dict get $area [$layer getName]] / $square}]
          append lines [format "    %s %.4f LAYER %s ;\n" $keyword $value [$layer getName]]
          dict lappend values $keyword $value
        }
      }
    }
    if {$diff > 0} {
      append lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;\n" $diff $pin_layer]
      dict lappend values ANTENNADIFFAREA $diff
    }
    if {$gate > 0} {
      append lines [format "    ANTENNAMODEL OXIDE1 ;\n      ANTENNAGATEAREA %.4f LAYER %s ;\n" $gate $pin_layer]
      dict lappend values ANTENNAGATEAREA $gate
    }
    foreach keyword [lsort -unique [regexp -all -inline {ANTENNA[A-Z]+AREA} $lines]] {
      dict lappend directions $keyword [string tolower $direction]
    }
    set header "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n"
    if {[regexp -all "***=$header" $text] != 1} {
      error "views: pin $name is not once in the abstract"
    }
    lappend edits $header $header$lines
  }
  set text [string map $edits $text]

  # Report the figures by kind
  # A trial before routing has no vias, so it gives no cut areas.
  foreach keyword {ANTENNAGATEAREA ANTENNADIFFAREA ANTENNAPARTIALMETALAREA ANTENNAPARTIALCUTAREA} {
    if {![dict exists $directions $keyword]} {
      if {[string match {[67]_*} $stage]} {
        error "views: no $keyword statement in the abstract"
      }
      puts "views: $keyword at no pin of $stage"
      continue
    }
    set pins [dict get $directions $keyword]
    set counts {}
    foreach direction {input output inout} {
      set count [llength [lsearch -all $pins $direction]]
      if {$count} {
        lappend counts "$count ${direction}s"
      }
    }
    set list [dict get $values $keyword]
    puts [format "views: %s at %s, %d statements, %.4f to %.4f um2" $keyword [join $counts ", "] \
      [llength $list] [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
  }
  puts "views: [llength $open] inputs without a sink carry their pin metal alone: [join $open]"
  set tied [lsort -unique $tied]
  puts "views: [llength $tied] outputs are tied, with the tie cell's diffusion: [join $tied]"

  set stream [open $views/$design.lef w]
  puts -nonewline $stream $text
  close $stream
  mhd_add_header $views/$design.lef [join [list \
    "# $design abstract" \
    "# Written by write_abstract_lef in flow/scripts/views.tcl (make views), commit $commit," \
    "# with the obstructions cut around the pins and the antenna areas of each pin's net."] \n]
  puts "views: wrote $design.lef"

  # Netlists, without and with supply ports
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views/$design.v
  write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views/${design}_pg.v
  puts "views: wrote $design.v and ${design}_pg.v"

  # Layout of the final database
  if {$stage eq "7_eco"} {
    file copy -force $build/7_eco.gds $views/$design.gds
    puts "views: copied $design.gds"
  }
  exit
}

# Constraints of one mode, in a session of both corners as the flow has it
if {$view in {func shift}} {
  source $flow_dir/open.tcl
  set design [mhd_read_block $build/$stage.odb]
  mhd_set_rc
  if {[string match {[67]_*} $stage]} {
    mhd_read_spef $stage
  } else {
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $root/constraints/mhd_$view.sdc
  write_sdc -no_timestamp $views/${design}_$view.sdc
  puts "views: wrote ${design}_$view.sdc"
  exit
}

error "views: unknown view $view"
