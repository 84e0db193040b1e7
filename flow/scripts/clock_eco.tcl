# Clock tree mends on the extracted routed database
#
# The tree builder balances on placement estimates, and three of its results
# read wrong once the routes are extracted. The ECO mends each kind wherever
# it stands, before its own repairs:
# - a delay-buffer chain ahead of a clock gate whose registers arrive whole
#   stages after the median register loses those stages;
# - an isolation buffer that the tree stage put between registers and a net
#   whose only other load is a balancing load goes where its registers arrive
#   late, and they hang on that net again;
# - a balancing load that stands far from its leaf driver moves beside it.
# Each proc edits the database and returns the names of the cells that it
# moved; cells that it removes the ECO reports as removed, and the nets whose
# pins change are routed again.

# Slow-corner clock arrival of each register clock pin of a clock, in ns,
# as the clock report counts it, SRAM clock pins left out
proc mhd_clock_eco_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} {
      dict set arrivals [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e9}]
    }
  }
  return $arrivals
}

proc mhd_clock_eco_median {arrivals} {
  set values [lsort -real [dict values $arrivals]]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# A balancing load of the tree builder
proc mhd_is_balancing_load {inst} {
  return [string match clkload* [$inst getName]]
}

# Register clock pins below an instance's output, through buffers, inverters
# and clock gates, not through balancing loads
proc mhd_clock_eco_registers {inst arrivals} {
  set found {}
  set todo [list $inst]
  set seen [dict create]
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set sink_inst [$sink getInst]
        if {[dict exists $arrivals $sink]} {
          lappend found $sink
        } elseif {![[$sink_inst getMaster] isBlock] && ![mhd_is_balancing_load $sink_inst]
                  && [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$sink_inst getMaster] getName]]
                  && ![dict exists $seen [$sink_inst getName]]} {
          dict set seen [$sink_inst getName] 1
          lappend todo $sink_inst
        }
      }
    }
  }
  return $found
}

# Take a buffer out: its loads go onto its input net, and the buffer and its
# output net are deleted
proc mhd_clock_eco_bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [llength $loads]
}

# Trim the tree builder's delay-buffer chains
# A chain is a run of its buffers named *delaybuf_*, each driving the next
# alone. Its stage delay is the chain's delay over its length at slow. Where
# the registers below the chain arrive on average at least half a stage after
# the median register, the chain loses that many stages, rounded, from its
# end. Chains whose registers arrive early are left as they are.
proc mhd_trim_delay_chains {clock} {
  set block [ord::get_db_block]
  set arrivals [mhd_clock_eco_arrivals $clock]
  set median [mhd_clock_eco_median $arrivals]
  set plans {}
  foreach inst [$block getInsts] {
    if {![string match *delaybuf_* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *delaybuf_* [[$driver getInst] getName]]} {
      continue
    }
    set chain [list $inst]
    while 1 {
      set loads [lmap iterm [[[[lindex $chain end] findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
      }]
      if {[llength $loads] != 1 || ![string match *delaybuf_* [[lindex $loads 0] getName]]} {
        break
      }
      lappend chain [lindex $loads 0]
    }
    set pins [mhd_clock_eco_registers [lindex $chain end] $arrivals]
    if {![llength $pins]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $arrivals $pin}]] / [llength $pins]}]
    set first [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]
    set last [get_property [get_pins [[lindex $chain end] getName]/X] arrival_max_rise]
    set stage [expr {($last - $first) / [llength $chain]}]
    set stages [expr {min([llength $chain], int(floor(($mean - $median) / $stage + 0.5)))}]
    puts [format "clock eco: chain %s of %d, %d registers at a mean of %.3f ns against a median of %.3f ns, stage %.3f ns, %d to take out" \
      [$inst getName] [llength $chain] [llength $pins] $mean $median $stage [expr {max($stages, 0)}]]
    if {$stages > 0} {
      lappend plans [lrange $chain end-[expr {$stages - 1}] end]
    }
  }
  # Edit after every chain is measured
  set removed 0
  foreach buffers $plans {
    foreach inst [lreverse $buffers] {
      set name [$inst getName]
      mhd_clock_eco_bypass $inst
      puts "clock eco: $name taken out of its delay chain"
      incr removed
    }
  }
  return $removed
}

# Hang late isolated registers back on their net
# The tree stage gives registers that share a net with tree buffers a leaf
# driver of their own (isolation buffers, named by the prefix). A balancing
# load counts there as a tree buffer, so registers whose net had only such a
# load beside them got an extra stage, and some of them arrive late. Each
# isolation buffer whose input net has no other load than balancing loads,
# and whose registers arrive on average at least half its own delay after the
# median register, is taken out.
proc mhd_merge_isolated_registers {clock prefix} {
  set block [ord::get_db_block]
  set arrivals [mhd_clock_eco_arrivals $clock]
  set median [mhd_clock_eco_median $arrivals]
  set plans {}
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_* [$inst getName]] && ![string match */${prefix}_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set others 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst && ![mhd_is_balancing_load [$iterm getInst]]} {
        incr others
      }
    }
    set pins [mhd_clock_eco_registers $inst $arrivals]
    if {$others || ![llength $pins]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $arrivals $pin}]] / [llength $pins]}]
    set stage [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise]
                     - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    set late [expr {$mean - $median >= $stage / 2}]
    puts [format "clock eco: isolation buffer %s, %d registers at a mean of %.3f ns against a median of %.3f ns, stage %.3f ns, %s" \
      [$inst getName] [llength $pins] $mean $median $stage [expr {$late ? "to take out" : "kept"}]]
    if {$late} {
      lappend plans $inst
    }
  }
  foreach inst $plans {
    set name [$inst getName]
    set input_name [[[$inst findITerm A] getNet] getName]
    set loads [mhd_clock_eco_bypass $inst]
    puts "clock eco: $name taken out, its $loads registers back on $input_name"
  }
  return [llength $plans]
}

# Move far balancing loads on leaves beside their drivers
# A balancing load adds its input pin's capacitance to a leaf; placed away
# from the leaf it also adds a wire, which lengthened a leaf to 254 um (run
# signoff-11, mhd4_160). Each one on a net that drives registers, not only
# clock gates, and further than the limit (um, cell origins, Manhattan) from
# its driver goes to the driver's origin, for the ECO's legalization. Loads
# on nets above the leaves stay: moving one routes its trunk net again, and
# on mhd a new route of the net into bin 0's and bin 2's gates made both
# bins 0.023 ns later.
# Returns the names of the moved cells.
proc mhd_place_balancing_loads {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  foreach inst [$block getInsts] {
    if {![mhd_is_balancing_load $inst] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
          && ![string match *lgcp* [$master getName]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
    if {$distance > $limit} {
      $inst setLocation $driver_x $driver_y
      puts [format "clock eco: %s moved %.1f um to its driver %s" [$inst getName] $distance [$driver getName]]
      lappend moved [$inst getName]
    }
  }
  return $moved
}
