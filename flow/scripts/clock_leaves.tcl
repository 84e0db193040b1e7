# Clock leaf slew

# Mend clock leaves whose sinks see more slew than the target
# Each clock net with a register clock pin over the target gets its driver
# upsized from sg13g2_buf_8 to sg13g2_buf_16 where that is the driver, and
# otherwise a new sg13g2_buf_8 at the centroid of the pins over the target.
# Returns the number of nets changed; the caller legalizes.
proc mhd_fix_clock_leaves {target prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
    if {$master eq "sg13g2_buf_8"} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
      puts "clock leaf: [[$driver getInst] getName] to sg13g2_buf_16 for [llength $pins] pins over $target ns on $net_name"
    } else {
      set x 0.0
      set y 0.0
      foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set x [expr {$x + [lindex [$inst getLocation] 0]}]
        set y [expr {$y + [lindex [$inst getLocation] 1]}]
      }
      set x [expr {$x / [llength $pins] / $dbu}]
      set y [expr {$y / [llength $pins] / $dbu}]
      insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list $x $y] \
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
