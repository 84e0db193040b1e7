# Antenna diodes at the SRAMs' edges, placed before global routing
#
# The SRAMs' LEF abstracts give each pin only the metal next to it. In the
# GDS, an input pin's net also reaches the SRAM's own gates through the
# SRAM's inner wires, and an output's driver joins its pin only through a
# higher metal inside the SRAM. The router and check_antennas see neither,
# so a net into or out of an SRAM can break the kit's cumulative antenna
# rule in the GDS while check_antennas passes. Each SRAM input therefore
# gets a diode beside its pin, and each gate that an SRAM output drives gets
# a diode beside its cell, whatever the route: a new route moves the faults
# to other nets. The diodes are placed before global routing, so that the
# router, the repairs and the antenna rounds see them.
#
# Only the diodes move: every other placed cell is locked around their
# legalization and keeps its place.

# The side of a macro that a pin's shape lies on, as a point just outside it
proc mhd_outside_point {macro_box pin_box} {
  set cx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set cy [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gaps [list \
    [list [expr {$cy - [$macro_box yMin]}] $cx [expr {[$macro_box yMin] - 1}]] \
    [list [expr {[$macro_box yMax] - $cy}] $cx [expr {[$macro_box yMax] + 1}]] \
    [list [expr {$cx - [$macro_box xMin]}] [expr {[$macro_box xMin] - 1}] $cy] \
    [list [expr {[$macro_box xMax] - $cx}] [expr {[$macro_box xMax] + 1}] $cy]]
  return [lrange [lindex [lsort -integer -index 0 $gaps] 0] 1 2]
}

# Place the diodes; returns the count of SRAM inputs and of driven gates
proc mhd_place_macro_diodes {prefix} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode_master eq "NULL"} {
    error "macro diodes: no sg13g2_antennanp in the libraries"
  }
  set diode_width [$diode_master getWidth]
  set diode_height [$diode_master getHeight]

  # Targets: each SRAM input pin, and each input of a standard cell on a net
  # that an SRAM output drives, once each
  set targets {}
  set seen [dict create]
  set macros 0
  set inputs 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        set pin_box [$iterm getBBox]
        lassign [mhd_outside_point $macro_box $pin_box] x y
        if {$y < [$macro_box yMin]} {
          set y [expr {$y - $diode_height}]
        }
        if {$x < [$macro_box xMin]} {
          set x [expr {$x - $diode_width}]
        }
        lappend targets [list $net $x $y "[$inst getName]/[[$iterm getMTerm] getName]"]
        incr inputs
      } elseif {$direction eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set cell [$sink getInst]
          if {[[$cell getMaster] isBlock] || [[$sink getMTerm] getIoType] ne "INPUT"} {
            continue
          }
          if {[[$cell getMaster] getName] eq "sg13g2_antennanp"} {
            continue
          }
          set key "[$cell getName]/[[$sink getMTerm] getName]"
          if {[dict exists $seen $key]} {
            continue
          }
          dict set seen $key 1
          lassign [$cell getLocation] x y
          lappend targets [list $net $x $y $key]
          incr gates
        }
      }
    }
  }
  if {$macros == 0} {
    error "macro diodes: no macro in the block"
  }

  # Create the diodes at their targets
  set added [dict create]
  set index 0
  foreach target $targets {
    lassign $target net x y what
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $diode_master ${prefix}_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set added [$diode getName] $what
  }

  # Legalize the diodes alone
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement
  global_connect

  # Report how far each diode landed from its target
  set far 0.0
  set far_what ""
  set dbu [$block getDbUnitsPerMicron]
  foreach target $targets name [dict keys $added] {
    lassign $target net x y what
    lassign [[$block findInst $name] getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    if {$distance > $far} {
      set far $distance
      set far_what $what
    }
  }
  puts [format "macro diodes: %d at SRAM inputs and %d at gates that SRAM outputs drive, on %d macros; farthest %.1f um from its target (%s)" \
    $inputs $gates $macros $far $far_what]
  return [list $inputs $gates]
}
