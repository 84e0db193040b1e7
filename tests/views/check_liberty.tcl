# Timing models in a top level

set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. ..]]
set design [expr {[info exists ::env(MHD_DESIGN)] ? $::env(MHD_DESIGN) : "mhd"}]
set build_dir [expr {$design eq "mhd" ? "$root/build" : "$root/build/$design"}]
set views [expr {[info exists ::env(MHD_VIEWS)] ? $::env(MHD_VIEWS) : "$build_dir/views"}]
set config signoff/$design.toml
set corners {slow fast}
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc pass {message} {
  puts "PASS: $message"
}

# Worst path through a port at a corner, as {slack arrival other-end}
proc worst {direction port corner delay} {
  set paths [find_timing_paths $direction [get_ports $port] -corner $corner -path_delay $delay]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set other [expr {$direction eq "-from" ? [get_property $path endpoint] : [get_property $path startpoint]}]
  return [list [get_property $path slack] [get_property [lindex [get_property $path points] end] arrival] \
    [get_full_name $other]]
}

foreach file [concat [lmap corner $corners {string cat $views/${design}_$corner.lib}] \
    [list $here/${design}_top.v $root/$config]] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

# Read each corner's model and link the top
define_corners {*}$corners
foreach corner $corners {
  puts "check_liberty: reading $views/${design}_$corner.lib"
  read_liberty -corner $corner $views/${design}_$corner.lib
}
read_verilog $here/${design}_top.v
link_design ${design}_top
read_sdc $here/mhd_top.sdc

# Check that the top connects every pin of the block
# A port of another width in the top only warns at link, and leaves the
# whole bus open.
set pins [get_pins u_$design/*]
set open {}
foreach pin $pins {
  if {[$pin net] eq "NULL"} {
    lappend open [get_full_name $pin]
  }
}
if {[llength $open]} {
  fail "[llength $open] pins of u_$design are open in ${design}_top.v: [lrange $open 0 4]"
} else {
  pass "${design}_top.v connects all [llength $pins] pins of u_$design"
}

# Collect the ports that may have no arcs in the functional model
# Ports under case analysis in the functional constraints are held there,
# and the sign-off configuration lists the unused and constant bits.
set exempt {}
foreach port {clk pclk} {
  dict set exempt $port "clock"
}
foreach port {rst_n presetn} {
  dict set exempt $port "asynchronous reset"
}
set stream [open $root/constraints/mhd_func.sdc]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_case_analysis \S+ \[get_ports (.*)\]$} $line -> pattern]} {
    foreach port [get_ports [lindex $pattern 0]] {
      dict set exempt [get_full_name $port] "held in functional use"
    }
  }
}
close $stream
set stream [open $root/$config]
set allowed [lrange [split [regsub -all {\[\[allow\]\]} [read $stream] \x01] \x01] 1 end]
close $stream
foreach entry $allowed {
  set entry [lindex [split [regsub -all -line {^\[.*$} $entry \x01] \x01] 0]
  if {![regexp {what = "(\w+)"} $entry -> what] || ![regexp -line {^names = \[(.*)\]$} $entry -> names]} {
    fail "unreadable allow entry in $config: [string range [string trim $entry] 0 60]"
    continue
  }
  if {$what in {unread_input constant_output}} {
    foreach name [regexp -all -inline {"[^"]+"} $names] {
      dict set exempt [string trim $name \"] [string map {_ " "} $what]
    }
  }
}
puts "check_liberty: [dict size $exempt] ports may go without arcs"

# Check the pins and arcs of each model
set ports {}
foreach corner $corners {
  set cell [get_lib_cells ${design}_$corner/$design]
  set timed {}
  set clock_trees {}
  set bad_relations 0
  foreach arcs [$cell timing_arc_sets] {
    set role [$arcs role]
    set to [[$arcs to] name]
    if {[string match "* clock tree path" $role]} {
      dict lappend clock_trees $to $role
      continue
    }
    set from [[$arcs from] name]
    if {$from ni {clk pclk}} {
      fail "${design}_$corner: $role arc from $from to $to, not from clk or pclk"
      incr bad_relations
      continue
    }
    dict lappend timed $to "$role $from"
  }
  set names {}
  set missing_capacitance {}
  set untimed {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$direction in {power ground}} {
      continue
    }
    if {[regexp {\[} $name] == 0 && [llength [get_lib_pins -quiet ${design}_$corner/$design/$name\[*\]]]} {
      continue
    }
    lappend names $name
    if {$direction eq "input" && [get_property $pin capacitance] <= 0.0
        && !([dict exists $exempt $name] && [dict get $exempt $name] eq "unread input")} {
      lappend missing_capacitance $name
    }
    if {![dict exists $timed $name] && ![dict exists $exempt $name]} {
      lappend untimed $name
    }
  }
  if {[llength $missing_capacitance]} {
    fail "${design}_$corner: inputs without capacitance: $missing_capacitance"
  }
  if {[llength $untimed]} {
    fail "${design}_$corner: ports without arcs: $untimed"
  } else {
    pass "${design}_$corner: [llength $names] signal pins, [dict size $timed] with arcs against clk or pclk,\
[expr {[llength $names] - [dict size $timed]}] without, each a clock, held or unused"
  }
  foreach clock {clk pclk} {
    set found [expr {[dict exists $clock_trees $clock] ? [lsort [dict get $clock_trees $clock]] : {}}]
    if {$found ne {{max clock tree path} {min clock tree path}}} {
      fail "${design}_$corner: $clock has clock tree paths {$found}, expected min and max"
    }
  }
  dict set ports $corner [lsort $names]
}
if {[dict get $ports slow] ne [dict get $ports fast]} {
  fail "the slow and fast models have different pins"
}

# Report a few port paths at each corner
# Clocks are propagated, so that each corner takes its own model's clock
# tree delay. With ideal clocks and both corners loaded, OpenSTA took the
# slow model's tree delay out of the fast arcs.
set_propagated_clock [all_clocks]
set samples {
  -from s_axis_tdata[0] -to s_axis_tready -from llr_stop -to llr_valid -to llr_data[0]
  -from apb_wdata[0] -to apb_rdata[0] -from bist_din[0] -to bist_dout[0] -to scan_out[0]
}
set outputs {}
foreach corner $corners {
  foreach {direction port} $samples {
    foreach delay {max min} {
      set found [worst $direction $port $corner $delay]
      if {![llength $found]} {
        fail "no $delay path $direction $port at $corner"
        continue
      }
      lassign $found slack arrival other
      dict set outputs $corner $port $delay $arrival
      puts [format "check_liberty: %s %s %-5s %-16s slack %7.3f ns, arrival %6.3f ns at %s" \
        $corner $delay $direction $port $slack $arrival $other]
    }
  }
}

# Read the clock pins' insertion delay from each model
set insertion {}
foreach corner $corners {
  set stream [open $views/${design}_$corner.lib]
  set text [read $stream]
  close $stream
  foreach clock {clk pclk} {
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0 || ![regexp -start [expr {$start + 1}] -indices {\n    (pin|pg_pin|bus)\(} $text end]} {
      fail "${design}_$corner: no pin group for $clock"
      continue
    }
    set group [string range $text $start [lindex $end 0]]
    set delays {}
    foreach side {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
      if {![regexp $pattern $group -> value]} {
        fail "${design}_$corner: no ${side}_clock_tree_path rise value on $clock"
        set value 0.0
      }
      lappend delays $value
    }
    lassign $delays earliest latest
    puts [format "check_liberty: %s %s insertion delay %.3f to %.3f ns" $corner $clock $earliest $latest]
    if {$earliest <= 0.0 || $latest < $earliest} {
      fail "${design}_$corner: $clock insertion delay $earliest to $latest ns"
    }
    dict set insertion $corner $clock $latest
  }
}

# Check that each model has its own corner
# With both corners in one session, the fast model got the slow clock-to-output.
set slow_output [dict get $outputs slow llr_valid max]
set fast_output [dict get $outputs fast llr_valid max]
if {$fast_output >= $slow_output || [dict get $insertion fast clk] >= [dict get $insertion slow clk]} {
  fail "fast clk to llr_valid $fast_output ns and insertion [dict get $insertion fast clk] ns, not below slow\
$slow_output ns and [dict get $insertion slow clk] ns"
} else {
  pass [format "clk to llr_valid %.3f ns at fast, %.3f ns at slow" $fast_output $slow_output]
}

if {$failures} {
  puts "check_liberty: $failures failures"
  exit 1
}
puts "check_liberty: all passed"
