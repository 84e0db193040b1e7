# Scan chain stitching

source [file join [file dirname [info script]] open.tcl]
read_db $build/3_1_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Trace a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [expr {[string match sg13g2_*lgcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set pin [$driver findITerm $input]
    if {$pin eq "NULL"} {
      break
    }
    set net [$pin getNet]
  }
  error "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master name x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Sort the scan registers by clock
set registers {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "[$inst getName] is already stitched"
  }
  dict lappend registers [clock_port [$inst findITerm CLK]] $inst
}
if {[dict size $registers] != 2} {
  error "scan registers on clocks [dict keys $registers], expected clk and pclk"
}
set total [expr {[llength [dict get $registers clk]] + [llength [dict get $registers pclk]]}]
puts "stitch: [llength [dict get $registers clk]] registers on clk, [llength [dict get $registers pclk]] on pclk"

# Order each clock's registers along a serpentine from the north-west corner
# Stripes are 40 um high, about twice the mean spacing of the registers.
set stripe [expr {40 * $dbu}]
set top [[$block getCoreArea] yMax]
set ordered {}
foreach clock {pclk clk} {
  set keyed {}
  foreach inst [dict get $registers $clock] {
    lassign [center $inst] x y
    set row [expr {($top - $y) / $stripe}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }

  # End no clock's part on a synchronizer's first stage
  # Its last register feeds the lockup latch or the next chain's first
  # register as well as the second stage.
  if {[string match */stage1* [[lindex $sorted end] getName]]} {
    set sorted [lreplace $sorted end-1 end [lindex $sorted end] [lindex $sorted end-1]]
    puts "stitch: the $clock registers ended on a first stage, moved one place up"
  }
  lappend ordered {*}$sorted
}

# Cut the order into balanced chains
set chains {}
set first 0
for {set c 0} {$c < $chain_count} {incr c} {
  set length [expr {$total / $chain_count + ($c < $total % $chain_count ? 1 : 0)}]
  lappend chains [lrange $ordered $first [expr {$first + $length - 1}]]
  incr first $length
}

# Keep every chain from ending on a synchronizer's first stage
# The last register of a chain drives scan_out in every mode, so a first stage
# there would feed a second load.
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  set end [expr {[llength $chain] - 1}]
  set last [lindex $chain end]
  if {[string match */stage1* [$last getName]]} {
    set previous [lindex $chain end-1]
    lset chains $c [lreplace $chain end-1 end $last $previous]
    puts "stitch: chain $c ended on [$last getName], moved one place up"
  }
}

# Disconnect the scan outputs from their tie cell
set tie_nets {}
for {set c 0} {$c < $chain_count} {incr c} {
  set bterm [$block findBTerm "scan_out\[$c\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    dict set tie_nets [$net getName] $net
    $bterm disconnect
  }
}
dict for {name net} $tie_nets {
  if {[llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [llength [$net getITerms]] > 1} {
      error "scan output net $name has other loads"
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  puts "stitch: removed the tie on $name"
}

# Stitch each chain from its scan_in port to its scan_out port
# A negative-level lockup latch on the launching clock sits wherever a chain
# changes clock, so that the next register may see its clock half a period
# late without losing the shifted bit.
set latches 0
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]

  # Buffer the scan input at its pin
  set port [$block findBTerm "scan_in\[$c\]"]
  set port_net [$port getNet]
  lassign [center [lindex $chain 0]] x y
  set pin_box [$port getBBox]
  set buffer [new_cell sg13g2_buf_2 "scan_in_buffer_$c" [$pin_box xMin] [$pin_box yMax]]
  [$buffer findITerm A] connect $port_net
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$c"]
  [$buffer findITerm X] connect $previous_net
  set previous_clock ""

  foreach inst $chain {
    set clock [clock_port [$inst findITerm CLK]]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      lassign [center $previous] x y
      set latch [new_cell sg13g2_dllrq_1 "scan_lockup_$latches" $x $y]
      set tie [new_cell sg13g2_tiehi "scan_lockup_tie_$latches" $x $y]
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_net_$latches"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_net_$latches"]
      [$latch findITerm Q] connect $previous_net
      puts "stitch: chain $c passes from $previous_clock to $clock through [$latch getName]"
      incr latches
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q]
    set previous $inst
    set previous_clock $clock
  }

  # Buffer the last register's output to the scan_out port
  set port [$block findBTerm "scan_out\[$c\]"]
  set pin_box [$port getBBox]
  set buffer [new_cell sg13g2_buf_2 "scan_out_buffer_$c" [$pin_box xMin] [$pin_box yMax]]
  [$buffer findITerm A] connect $previous_net
  set out_net [odb::dbNet_create $block "scan_out_buffered_$c"]
  [$buffer findITerm X] connect $out_net
  $port connect $out_net
  puts "stitch: chain $c has [llength $chain] registers, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

# Measure the chain wires
set length 0
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  for {set i 1} {$i < [llength $chain]} {incr i} {
    lassign [center [lindex $chain [expr {$i - 1}]]] x1 y1
    lassign [center [lindex $chain $i]] x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
}
puts [format "stitch: %d lockup latches, %.0f um of register-to-register chain wire" $latches [expr {double($length) / $dbu}]]

global_connect
write_db $build/3_2_stitch.odb
