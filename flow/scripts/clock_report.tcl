# Clock tree figures of a stage

source [file join [file dirname [info script]] open.tcl]
set stage [expr {[info exists ::env(MHD_STAGE)] ? $::env(MHD_STAGE) : "7_eco"}]
set report_path $build/reports/${stage}_clock.rpt
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
mhd_set_rc
if {[file exists $build/$stage.slow.spef]} {
  mhd_read_spef $stage
  set parasitics "extracted"
} elseif {[string match {[67]_*} $stage]} {
  error "clock report: $build/$stage.slow.spef is missing"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
read_sdc $root/constraints/mhd_func.sdc
set lines [list "clock tree of [$block getName] at $stage, parasitics: $parasitics"]
set failures 0

# Take the block's own targets
# Release 1.1 set those of mhd. The four-bin block's spread and hold cells
# grow with its die and register count. The speed grade mhd4_160 has mhd4's.
set targets {
  mhd {spread 0.25 leaf 250 hold_cells 1200}
  mhd4 {spread 0.30 leaf 250 hold_cells 1600}
  mhd4_160 {spread 0.30 leaf 250 hold_cells 1600}
}
if {![dict exists $targets [$block getName]]} {
  error "clock report: no targets for block [$block getName]"
}
set target [dict get $targets [$block getName]]

# Judge a figure against its target
proc judge {name value limit format} {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  set line [format "%s: %s $format, target at most $format, margin $format" \
    $verdict $name $value $limit [expr {$limit - $value}]]
  lappend ::lines $line
  puts "clock report: $line"
}

# Measure the clk register arrivals at slow
# Each register counts the mean of its early and late arrival, as the port
# budgets do, and the SRAM clock pins are left out.
lassign [::clock_arrival::measure clk] name pins means
set arrivals {}
dict for {pin corners} $pins {
  if {![dict exists $corners slow]} {
    error "clock report: no slow arrival at [get_full_name $pin]"
  }
  lappend arrivals [expr {[dict get $corners slow] * 1e9}]
}
if {[llength $arrivals] == 0} {
  error "clock report: no clk register has an arrival"
}
set early [tcl::mathfunc::min {*}$arrivals]
set late [tcl::mathfunc::max {*}$arrivals]
lappend lines [format "clk registers: %d, arrival at slow %.3f to %.3f ns, mean %.3f ns" \
  [llength $arrivals] $early $late [expr {[dict get $means slow] * 1e9}]]
judge "clk register arrival spread at slow (ns)" [expr {$late - $early}] [dict get $target spread] %.3f

# Routed length of a wire, from the long side of each segment
proc wire_length {wire} {
  set length 0
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set step [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {![$shape isVia]} {
        incr length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  return $length
}

# Measure the clk leaf nets
# A leaf net drives clk register clock pins; its length is the routed wire,
# or the half perimeter of its pins before routing.
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  dict set registers [sta::sta_to_db_pin $pin] 1
}
set longest 0.0
set longest_net ""
set leaves 0
set drivers {}
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[dict exists $registers $iterm] && ![[[$iterm getInst] getMaster] isBlock]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  incr leaves
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    dict incr drivers [[[$driver getInst] getMaster] getName]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {double([wire_length $wire]) / $dbu}]
  } else {
    set box [$net getTermBBox]
    set length [expr {double([$box dx] + [$box dy]) / $dbu}]
  }
  if {$length > $longest} {
    set longest $length
    set longest_net [$net getName]
  }
}
lappend lines "clk leaf nets: $leaves, longest $longest_net"
lappend lines "clk leaf drivers: [lsort -stride 2 -index 0 $drivers]"
judge "longest clk leaf net (um)" $longest [dict get $target leaf] %.0f

# Count the hold delay cells
# The pclk delay at the port is not a hold cell.
set delay_cells 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![string match pclk_delay_* [$inst getName]]} {
    incr delay_cells
  }
}
judge "hold delay cells" $delay_cells [dict get $target hold_cells] %d

# Write the report
file mkdir [file dirname $report_path]
set stream [open $report_path w]
puts $stream [join $lines \n]
close $stream
if {$failures} {
  puts "clock report: $failures of 3 targets missed, see $report_path"
  exit 1
}
puts "clock report: 3 of 3 targets met, see $report_path"
