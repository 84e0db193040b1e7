# Clock tree and timing repair

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
read_db $build/3_place.odb
read_sdc $root/constraints/mhd_flow.sdc
mhd_set_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# Take the SRAM clock pins off their gates' nets
# The tree builder would balance the macros with the registers of their branch,
# and each SRAM must instead see its gate's output directly, ahead of the
# registers that launch into it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins held out of the tree"

# Build the trees for clk and pclk
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters take at
# most 8 registers. Repeaters every 300 um instead of 100 um take about 0.8 ns
# off the insertion delay of the bins' branches.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 300 -buf_list {sg13g2_buf_8 sg13g2_buf_16} -repair_clock_nets

# Hang each SRAM clock pin on the root net of its gate's branch
# The gate itself is too weak for the macro pins, so the first tree buffer
# drives them, still about 1 ns ahead of the branch's registers.
foreach {iterm net} $sram_clocks {
  set root_net $net
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [string match sg13g2_buf* [[[$load getInst] getMaster] getName]]} {
      set root_net [[[$load getInst] findITerm X] getNet]
    }
  }
  $iterm connect $root_net
}

# Time with the built tree
# The constraints are read again so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $root/constraints/mhd_flow.sdc
estimate_parasitics -placement

# Delay pclk to the core clock's mean arrival
# The tester drives both clocks in phase in scan shift, where the paths
# between the register file and the core are timed as synchronous ones.
set dbu [$block getDbUnitsPerMicron]
set pclk_pin [[$block findBTerm pclk] getBBox]
set delays 0
foreach {cell step} {sg13g2_dlygate4sd3_1 0.6 sg13g2_buf_8 0.05} {
  while {[mean_clock_arrival pclk slow] < [mean_clock_arrival clk slow] - $step} {
    insert_buffer -net pclk -buffer_cell $cell -buffer_name pclk_delay_$delays -net_name pclk_delayed_$delays \
      -location [list [expr {double([$pclk_pin xMin]) / $dbu}] [expr {double([$pclk_pin yMin]) / $dbu - 20.0}]]
    incr delays
  }
}
puts [format "cts: mean arrival at slow %.2f ns on clk, %.2f ns on pclk" \
  [mean_clock_arrival clk slow] [mean_clock_arrival pclk slow]]
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Split clock nets that drive more than eight loads
# The tree builder's top levels can exceed the kit's fanout limit of 8 on a
# small tree such as pclk's. Each such net gets a level of buffers, one for
# every eight loads in x order, so that its branches stay balanced.
set splits 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  set macros 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
    } else {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] + $macros <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set pins {}
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      lappend pins [sta::find_pin [lindex $load 1]]
    }
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -buffer_name clksplit_$splits -net_name clksplit_net_$splits
    incr splits
  }
}
puts "cts: $splits buffers split clock nets over a fanout of 8"

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Mend long leaves
# Sign-off holds every register clock pin to 150 ps at typical; the flow holds
# them to 0.22 ns at slow (the flow targets).
puts "cts: worst clock-pin slew at slow before leaf repair [mhd_worst_clock_slew]"
set leaves [mhd_fix_clock_leaves 0.22 clkleaf]
detailed_placement
estimate_parasitics -placement
puts "cts: $leaves clock leaves mended, worst clock-pin slew at slow [mhd_worst_clock_slew]"

# Repair slew and capacitance with margin
# Long BIST and broadcast nets came out over their limits once extracted, so
# capacitance keeps 30% in hand and slew 20% under the flow's 1.0 ns target.
repair_design -slew_margin 20 -cap_margin 30
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold at both corners
proc count_hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}
# The clock gates' enables are timed against the gates' early clocks
report_checks -path_delay max -scenes slow -through [get_pins g_bin*.u_bin/u_clock_gate/u_gate/GATE] \
  -fields {fanout capacitance slew}
repair_timing -setup -skip_last_gasp -setup_margin 0.05
report_checks -path_delay max -scenes slow -through [get_pins g_bin*.u_bin/u_clock_gate/u_gate/GATE] \
  -fields {fanout capacitance slew}
repair_timing -hold -hold_margin 0.15
puts "cts: [count_hold_buffers] hold buffers"

# Legalize and connect the new cells
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# Report
report_design_area
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_tns
report_worst_slack -min
puts "cts: worst clock-pin slew at slow [mhd_worst_clock_slew]"

write_db $build/4_cts.odb
