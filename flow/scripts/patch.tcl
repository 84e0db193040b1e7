# Metal patches on the routed database, after the antenna stage
#
# The router can end a wire on an SRAM pin with a jog that its own rules
# accept and the kit's Metal2 space rule (M2.b, 0.21 um, measured corner to
# corner) does not. Each patch below adds one rectangle to the wire of the
# net on a named macro pin, which closes such a corner. No block has one.
#
# A patch holds for one layout only: before it is drawn, the net's wire must
# still have a point on the patch's layer at the patch's anchor. If the
# layout has moved, the stage stops and the patch has to be drawn again from
# sign-off's DRC report. A block without patches keeps 7_eco as it is.

source [file join [file dirname [info script]] open.tcl]

# design, macro instance, pin, layer, anchor {x y}, rectangle {x0 y0 x1 y1},
# all in database units (nm)
set patches {
}

set design $::env(MHD_DESIGN)
set own {}
foreach patch $patches {
  if {[lindex $patch 0] eq $design} {
    lappend own $patch
  }
}
if {[llength $own] == 0} {
  puts "patch: no patch for $design, 7_eco kept"
  exit
}

read_db $build/7_eco.odb
mhd_set_rc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Find an instance whether its stored name escapes the brackets or not
proc find_instance {block name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "patch: no instance $name"
}

# Whether a wire has a point on a layer at an anchor
proc has_point {wire layer_name x y} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set found 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    set layer [$decoder getLayer]
    if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
      continue
    }
    lassign [$decoder getPoint] px py
    if {$px == $x && $py == $y} {
      set found 1
      break
    }
  }
  $decoder -delete
  return $found
}

foreach patch $own {
  lassign $patch - inst_name pin_name layer_name anchor rect
  lassign $anchor x y
  lassign $rect x0 y0 x1 y1
  set inst [find_instance $block $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: $inst_name/$pin_name has no net"
  }
  set net [$iterm getNet]
  set wire [$net getWire]
  set layer [$tech findLayer $layer_name]
  if {$wire eq "NULL" || $layer eq "NULL"} {
    error "patch: [$net getName] has no wire, or no layer $layer_name"
  }
  if {![has_point $wire $layer_name $x $y]} {
    error "patch: [$net getName] has no $layer_name point at ($x, $y): the layout has moved, draw the patch again"
  }
  if {$x0 >= $x1 || $y0 >= $y1} {
    error "patch: empty rectangle $rect"
  }
  # Append a path of one point and its rectangle, relative to the point
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
  $encoder end
  $encoder -delete
  puts "patch: [$net getName] ($inst_name/$pin_name) $layer_name rectangle $rect"
}

# Write the database, its netlists and its extraction again
write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/7_eco.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/7_eco_pg.v
mhd_extract 7_eco
puts "patch: [llength $own] patches drawn"
