# Clock leaf slew

# Centroid of the pins' cells in microns
proc mhd_pins_centroid {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
}

# Mend clock leaves whose sinks see more slew than the target
# Each clock net with a register clock pin over the target gets its buffer
# driver one size up, and where that is already sg13g2_buf_16, not a buffer,
# or resizing is off, a new sg13g2_buf_8 at the centroid of the pins over the
# target. Resizing is off inside an incremental global route, where a resized
# cell leaves the router's parasitics inconsistent (EST-0104).
# Returns the number of nets changed; the caller legalizes.
proc mhd_fix_clock_leaves {target prefix {resize 1}} {
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $target} {
      dict lappend over [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
  }
  set changed 0
  dict for {net_name pins} $over {
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set driver [$net getFirstOutput]
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    if {$resize && [dict exists $larger $master]} {
      set next [dict get $larger $master]
      replace_cell [get_cells [[$driver getInst] getName]] $next
      puts "clock leaf: [[$driver getInst] getName] to $next for [llength $pins] pins over $target ns on $net_name"
    } else {
      insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location [mhd_pins_centroid $pins] \
        -buffer_name ${prefix}_$changed -net_name ${prefix}_net_$changed
      puts "clock leaf: ${prefix}_$changed for [llength $pins] pins over $target ns on $net_name, driven by $master"
    }
    incr changed
  }
  return $changed
}

# Worst register clock-pin slew at a corner's maximum
proc mhd_worst_clock_slew {} {
  set worst 0.0
  set where ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# Nets of a clock that drive its registers and no other clock buffer, with
# their register clock pins
proc mhd_clock_leaves {clock} {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pins {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock]} {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      } elseif {[string match sg13g2_buf_* [$master getName]] || [$master isBlock]} {
        incr buffers
      }
    }
    if {[llength $pins] && !$buffers && [dict exists $registers [get_full_name [lindex $pins 0]]]} {
      lappend leaves [list [$driver getInst] $pins]
    }
  }
  return $leaves
}

# Latest arrival and worst slew at the slow corner over a list of pins
proc mhd_pins_timing {pins} {
  set late 0.0
  set slew 0.0
  foreach pin $pins {
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return [list $late $slew]
}

# Size each leaf driver for its load and arrival
# Every leaf driver tries each size, and keeps the one that brings its
# registers' latest arrival nearest the median leaf while their slew stays
# within the limit. A smaller driver loads its parent less, so on a long parent
# net it can be the faster one. With a tolerance (ns) given, each leaf takes
# instead the smallest size whose arrival lies within the tolerance of the
# best one's distance from the median: the tree builder's sg13g2_buf_16 leaves
# otherwise stay wherever no other size is nearer, at twice sg13g2_buf_8's
# internal power. The sizes are listed smallest first. Returns
# {resized leaves median}.
proc mhd_size_clock_leaves {clock slew_limit sizes {tolerance -1}} {
  set leaves [mhd_clock_leaves $clock]
  set arrivals [lmap leaf $leaves {lindex [mhd_pins_timing [lindex $leaf 1]] 0}]
  set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
  set resized 0
  foreach leaf $leaves {
    lassign $leaf inst pins
    set original [[$inst getMaster] getName]
    lassign [mhd_pins_timing $pins] late slew
    if {$tolerance >= 0} {
      set errors [dict create]
      if {$slew <= $slew_limit} {
        dict set errors $original [expr {abs($late - $median)}]
      }
      foreach size $sizes {
        if {$size eq $original} {
          continue
        }
        replace_cell [get_cells [$inst getName]] $size
        lassign [mhd_pins_timing $pins] late slew
        if {$slew <= $slew_limit} {
          dict set errors $size [expr {abs($late - $median)}]
        }
      }
      set best $original
      if {[dict size $errors]} {
        set least [tcl::mathfunc::min {*}[dict values $errors]]
        foreach size $sizes {
          if {[dict exists $errors $size] && [dict get $errors $size] <= $least + $tolerance} {
            set best $size
            break
          }
        }
      }
    } else {
      set best $original
      set best_error [expr {$slew <= $slew_limit ? abs($late - $median) : 1e9}]
      foreach size $sizes {
        if {$size eq $original} {
          continue
        }
        replace_cell [get_cells [$inst getName]] $size
        lassign [mhd_pins_timing $pins] late slew
        if {$slew <= $slew_limit && abs($late - $median) < $best_error - 0.005} {
          set best $size
          set best_error [expr {abs($late - $median)}]
        }
      }
    }
    replace_cell [get_cells [$inst getName]] $best
    if {$best ne $original} {
      incr resized
    }
  }
  return [list $resized [llength $leaves] $median]
}

# Delay register clock pins that arrive before a floor
# The pins of each net that arrive before the floor, where leaf sizing could
# not bring them up, get a buffer of their own at their centroid, and a second
# round takes the pins that are still early. On the global routes the caller
# asks for one round without the placement estimate, and routes the new nets.
# With whole_net set, every register of a net with an early register goes
# below the buffer, since the registers left on a net that loses some of its
# load arrive earlier still. Returns the number of buffers.
proc mhd_delay_early_clock_pins {clock floor cell prefix {rounds 2} {estimate 1} {whole_net 0}} {
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set early [dict create]
    set registers [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
      }
      set net_name [[[sta::sta_to_db_pin $pin] getNet] getName]
      dict lappend registers $net_name $pin
      if {[get_property $pin arrival_max_rise] < $floor} {
        dict lappend early $net_name $pin
      }
    }
    if {$whole_net} {
      dict for {net_name pins} $early {
        dict set early $net_name [dict get $registers $net_name]
      }
    }
    dict for {net_name pins} $early {
      insert_buffer -load_pins $pins -buffer_cell $cell -location [mhd_pins_centroid $pins] \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
      puts "clock pins: ${prefix}_$inserted delays [llength $pins] pins under $floor ns on $net_name"
      incr inserted
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  return $inserted
}

# Give registers on tree nets a leaf driver of their own
# The tree builder hangs some registers straight on nets that also drive tree
# buffers. Such a net is as long as its branch, and its registers skip the
# levels below. The registers of each such net get an sg13g2_buf_4 at their
# centroid, which the leaf sizing then sizes. Returns the number of buffers.
proc mhd_isolate_tree_registers {clock prefix} {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {![[[$db_pin getInst] getMaster] isBlock]} {
      dict lappend registers [$db_pin getNet] $pin
    }
  }
  set inserted 0
  dict for {net pins} $registers {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
    if {$buffers == 0} {
      continue
    }
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_4 -location [mhd_pins_centroid $pins] \
      -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
    incr inserted
  }
  estimate_parasitics -placement
  return $inserted
}

# Split leaves whose registers spread too wide
# The tree builder's clusters sometimes exceed their diameter, and a leaf net
# over eight registers then runs to 300 um. Each leaf whose registers span
# more than the limit (half perimeter) gets a second driver of the same size
# on the same parent net, and the registers are halved along the wider side,
# each half with its driver at its centroid. A leaf whose parent already
# drives eight loads is left alone, or with full_parents set to chain, gets a
# copy of its driver for each half below the driver. Returns the number of
# drivers added.
proc mhd_split_wide_leaves {clock limit prefix {full_parents skip}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach leaf [mhd_clock_leaves $clock] {
    lassign $leaf inst pins
    set points {}
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $limit * $dbu || [llength $points] < 2} {
      continue
    }
    set parent [[$inst findITerm A] getNet]
    set loads 0
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8 && $full_parents ne "chain"} {
      continue
    }

    # Halve the registers along the wider side
    set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $points] / 2}]
    set first [lrange $points 0 [expr {$half - 1}]]
    set second [lrange $points $half end]

    # Drive the second half from a copy of the driver
    # Under a parent that already drives eight loads, each half gets a copy
    # below the driver instead, and the driver then drives the two copies.
    if {$loads < 8} {
      set halves [list $second]
      set groups [list $inst $first]
      set source $parent
    } else {
      set halves [list $first $second]
      set groups {}
      set source [[$inst findITerm X] getNet]
    }
    foreach group $halves {
      set copy [odb::dbInst_create $block [$inst getMaster] ${prefix}_$split]
      set net [odb::dbNet_create $block ${prefix}_net_$split]
      $net setSigType CLOCK
      [$copy findITerm A] connect $source
      [$copy findITerm X] connect $net
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      lappend groups $copy $group
      incr split
    }
    foreach {driver group} $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
    }
    puts [format "clock leaves: %s split, %d registers over %.0f um" [$inst getName] [llength $points] \
      [expr {double($width + $height) / $dbu}]]
  }
  return $split
}

# Whether a macro stands between two points, one above it and one below
proc mhd_macro_between {first second} {
  lassign $first x0 y0
  lassign $second x1 y1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {max($x0, $x1) < [$box xMin] || min($x0, $x1) > [$box xMax]} {
      continue
    }
    if {(min($y0, $y1) <= [$box yMin] && max($y0, $y1) >= [$box yMax])} {
      return 1
    }
  }
  return 0
}

# Re-hang leaves whose tree crosses a macro
# The tree builder ignores the macros, so a leaf on a store's far side from
# its parent arrives late by the detour round the store. Each leaf later than
# the limit (any leaf for a negative limit) whose parent lies across a macro
# is taken up its tree to the first buffer on its own side of every macro,
# and hung below that buffer's net through a chain of sg13g2_buf_16, one for
# each level passed over, beside the leaf. Leaves that share that net and
# level count share one chain. A leaf whose walk passes more levels than
# the maximum stays. Returns the number of leaves moved; the caller
# legalizes.
proc mhd_rehang_late_leaves {clock limit prefix {max_levels 4}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set groups [dict create]
  foreach leaf [mhd_clock_leaves $clock] {
    lassign $leaf inst pins
    if {$limit >= 0 && [lindex [mhd_pins_timing $pins] 0] <= $limit} {
      continue
    }
    set location [$inst getLocation]
    set net [[$inst findITerm A] getNet]
    set levels 0
    while {true} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      if {![mhd_macro_between [[$driver getInst] getLocation] $location]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      incr levels
    }
    set loads [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    if {$levels > 0 && $levels <= $max_levels && [$net getFirstOutput] ne "NULL" && $loads < 8} {
      dict lappend groups [list [$net getName] $levels] $inst
    }
  }
  set moved 0
  set chain 0
  dict for {key leaves} $groups {
    lassign $key net_name levels
    for {set first 0} {$first < [llength $leaves]} {incr first 8} {
      set group [lrange $leaves $first [expr {$first + 7}]]
      set x [tcl::mathop::+ {*}[lmap inst $group {lindex [$inst getLocation] 0}]]
      set y [tcl::mathop::+ {*}[lmap inst $group {lindex [$inst getLocation] 1}]]
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set source [$block findNet $net_name]
      for {set level 0} {$level < $levels} {incr level} {
        set buffer [odb::dbInst_create $block $master ${prefix}_$chain]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        set source [odb::dbNet_create $block ${prefix}_net_$chain]
        $source setSigType CLOCK
        [$buffer findITerm X] connect $source
        incr chain
      }
      foreach inst $group {
        set input [$inst findITerm A]
        $input disconnect
        $input connect $source
        incr moved
      }
      puts "clock leaves: [llength $group] leaves hung below $net_name through $levels buffers"
    }
  }
  return $moved
}
