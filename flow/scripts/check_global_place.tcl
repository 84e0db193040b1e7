# Global placement checks for CI

source [file join [file dirname [info script]] open.tcl]
set mode $::env(MHD_MODE)
read_db $build/3_1_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Stop on any SDC query that matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {![llength $found]} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc $root/constraints/mhd_$mode.sdc
mhd_set_rc
estimate_parasitics -placement

# Count unconstrained endpoints
# Scan data pins stay open until the chains are stitched, so they are
# counted apart and reported.
set report $build/reports/check_setup_$mode.rpt
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream
set stitched 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCD]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
set open_scan 0
set unconstrained {}
set count 0
foreach line $lines {
  set pin [string trim $line]
  regexp {There are (\d+) unconstrained endpoints} $pin -> count
  if {$pin eq "" || [string match Warning:* $pin]} continue
  if {!$stitched && [string match */SCD $pin]} {
    incr open_scan
  } else {
    lappend unconstrained $pin
  }
}
if {$count != $open_scan + [llength $unconstrained]} {
  fail "mode $mode reports $count unconstrained endpoints, but [expr {$open_scan + [llength $unconstrained]}] were listed"
}
if {[llength $unconstrained]} {
  fail "mode $mode has [llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
} else {
  puts "PASS: mode $mode has no unconstrained endpoint"
}
if {$open_scan} {
  puts "NOTE: $open_scan scan data pins are open until the chains are stitched"
}

# Check the macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} {
    fail "macro $name at ($x, $y) is off the 5 nm grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "checked [llength $macros] macros"

# Check that every supply pin reaches its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr open_supplies] <= 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins are unconnected"
}
# Cells are not on their rows yet, so the grid is checked as a floorplan
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply $net: $message"
  }
}

if {$failures} {
  puts "check_global_place: $failures failures in mode $mode"
  exit 1
}
puts "check_global_place: mode $mode passed"
