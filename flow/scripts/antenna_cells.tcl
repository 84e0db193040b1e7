# Name the cells under the antenna check's markers
#
# Reads MHD_ANTENNA_ODB and the check's MHD_ANTENNA_MARKERS table, and prints
# for each gate over the limit the cell that holds it: a standard cell with
# the nets on its inputs, or an SRAM with its signal pin nearest the gate
# (the nearest pin, not necessarily the one that reaches the gate).

read_db $::env(MHD_ANTENNA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bin the cells' boxes on a 20 um grid
set bin [expr {20 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      dict lappend bins "$i,$j" $inst
    }
  }
}

set file [open $::env(MHD_ANTENNA_MARKERS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] x y rule ratio worst layer
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set where "no cell"
  set key "[expr {$px / $bin}],[expr {$py / $bin}]"
  foreach inst [expr {[dict exists $bins $key] ? [dict get $bins $key] : {}}] {
    set box [$inst getBBox]
    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set nearest ""
      set best 1e18
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$iterm getBBox]
        set d [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $px) + abs(([$pin yMin] + [$pin yMax]) / 2 - $py)}]
        if {$d < $best} {
          set best $d
          set nearest "[[$iterm getMTerm] getName] (net [$net getName])"
        }
      }
      set where "inside SRAM [$inst getName], nearest pin $nearest"
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend inputs "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
      }
      set where "[$inst getName] ([[$inst getMaster] getName]) inputs [join $inputs {, }]"
    }
    break
  }
  puts "antenna cells: ($x, $y) $rule $ratio, worst $worst on $layer: $where"
}
close $file
