# Layout pictures

set build [expr {[info exists ::env(MHD_BUILD)] ? $::env(MHD_BUILD) : "[file dirname [info script]]/../../build/flow"}]
set stage [expr {[info exists ::env(MHD_STAGE)] ? $::env(MHD_STAGE) : "3_place"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units by hierarchical name, with their highlight groups
# The colours are those that the GUI draws for each group over the cells'
# grey outlines on black, so that the legend matches the cells.
set units {
  sample_buffer {0 #29b229 "sample buffers"}
  front_end {1 #ebeb22 "front ends, sequencer"}
  merge {8 #e1a32f "merge, output"}
  bin0 {2 #29d7d7 "bin 0"}
  bin1 {3 #d431d5 "bin 1"}
  bin2 {4 #cf3132 "bin 2"}
  regs {7 #3131d9 "register file"}
  bist {12 #c9a3ac "BIST"}
}
proc unit_of {name} {
  switch -regexp -matchvar match -- $name {
    {^u_sample_buffer/} {return sample_buffer}
    {^u_sequencer/} {return front_end}
    {^g_bin\\\[\d+\\\]\.u_bin/u_(derotator|branch_metric)/} {return front_end}
    {^g_bin\\\[(\d+)\\\]\.u_bin/} {return bin[lindex $match 1]}
    {^u_(merge|output)/} {return merge}
    {^u_regs/} {return regs}
    {^u_bist/} {return bist}
  }
  return other
}

# Sort the cells by unit, without the fill
set unit_cells [dict create other {}]
set macros {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    lappend macros $inst
  } elseif {$type ne "CORE_SPACER"} {
    dict lappend unit_cells [unit_of [$inst getName]] [$inst getName]
  }
}
# Give a fourth bin its own colour where the block has one
if {[dict exists $unit_cells bin3]} {
  set with_bin3 {}
  dict for {unit style} $units {
    dict set with_bin3 $unit $style
    if {$unit eq "bin2"} {
      dict set with_bin3 bin3 {6 #8a2f8b "bin 3"}
    }
  }
  set units $with_bin3
}
foreach unit [concat [dict keys $units] other] {
  if {![dict exists $unit_cells $unit]} {
    error "image: no cells of unit $unit in $stage"
  }
  puts "image: [llength [dict get $unit_cells $unit]] cells in $unit"
}
puts "image: [llength $macros] macros"

# Trace clk and pclk through buffers, inverters and clock gates
# The tree builder's dummy loads end a branch, so the tree has more cells
# than nets.
set trees {
  clk {1 #ebeb22 "clk tree"}
  pclk {3 #d431d5 "pclk tree"}
}
set tree_nets [dict create]
set tree_cells [dict create]
set tree_buffers 0
foreach port [dict keys $trees] {
  set nets [list [[$block findBTerm $port] getNet]]
  set cells {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]
          || ([regexp {^sg13g2_s?lgcp} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend cells [$inst getName]
        if {[regexp {^sg13g2_buf} $master]} {
          incr tree_buffers
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  dict set tree_nets $port $nets
  dict set tree_cells $port $cells
  puts "image: $port tree of [llength $nets] nets and [llength $cells] cells"
}

# Name the macros, and write a legend below the die
# Returns the area to save, in microns.
proc add_labels {name_color legend} {
  global block dbu macros
  gui::clear_labels

  foreach inst $macros {
    set name [$inst getName]
    if {[regexp {^g_bin\\\[(\d+)\\\]} $name -> bin]} {
      set text "bin $bin metrics"
    } elseif {[regexp {^u_sample_buffer/g_memory\\\[(\d+)\\\]} $name -> bank]} {
      set text "samples $bank"
    } else {
      set text [lindex [split $name /] 0]
    }
    set box [$inst getBBox]
    add_label -position [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
      [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]] -color $name_color $text
  }

  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set margin [expr {0.015 * $width}]
  set row [expr {0.05 * $height}]
  set index 0
  foreach {color text} $legend {
    add_label -position [list [expr {($index % 3) * $width / 3}] [expr {-(1 + $index / 3) * $row}]] \
      -anchor "left center" -color $color $text
    incr index
  }
  set bottom [expr {$index > 0 ? -(0.6 + ($index + 2) / 3) * $row : -$margin}]
  return [list -$margin $bottom [expr {$width + $margin}] [expr {$height + $margin}]]
}

# Draw in the GUI, which holds the highlights
proc save_pictures {} {
  global block build stage units unit_cells trees tree_nets tree_cells tree_buffers

  # Whole layout without the supply grid
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Labels" visible true
  save_image -width 800 -area [add_labels black {}] $build/${stage}_full.png
  puts "image: $build/${stage}_full.png"

  # Cells by unit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Background" color #000000
  set legend {}
  dict for {unit style} $units {
    lassign $style group color text
    foreach name [dict get $unit_cells $unit] {
      gui::highlight_inst $name $group
    }
    lappend legend $color $text
  }
  lappend legend #909090 "clock tree, ports, other"
  save_image -width 800 -area [add_labels white $legend] $build/${stage}_units.png
  puts "image: $build/${stage}_units.png"
  gui::clear_highlights -1

  # Clock trees over the other cells in a dark colour
  # Only the highlights draw the standard cells, so that the cells' grey
  # outlines do not brighten the other cells.
  if {$tree_buffers == 0} {
    puts "image: no clock buffers in $stage, so no clock picture"
    return
  }
  gui::set_display_controls "Instances/StdCells/*" visible false
  set clock_cells {}
  set legend {}
  dict for {port style} $trees {
    lassign $style group color text
    foreach net [dict get $tree_nets $port] {
      gui::highlight_net [$net getName] $group
    }
    foreach name [dict get $tree_cells $port] {
      gui::highlight_inst $name $group
    }
    lappend clock_cells {*}[dict get $tree_cells $port]
    lappend legend $color $text
  }
  set clock_cells [lsort $clock_cells]
  foreach names [dict values $unit_cells] {
    foreach name $names {
      if {[lsearch -sorted -exact $clock_cells $name] < 0} {
        gui::highlight_inst $name 11
      }
    }
  }
  lappend legend #006464 "other cells"
  save_image -width 800 -area [add_labels white $legend] $build/${stage}_clock.png
  puts "image: $build/${stage}_clock.png"
}
gui::show save_pictures false
