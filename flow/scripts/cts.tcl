# Clock tree and timing repair

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
read_db $build/3_place.odb
read_sdc $root/constraints/mhd_flow.sdc
mhd_set_rc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set tree_balance [expr {[info exists ::env(MHD_TREE_BALANCE)] ? $::env(MHD_TREE_BALANCE) : "placement"}]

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
set sram_nets {}

set dbu [$block getDbUnitsPerMicron]

# Lift the partial blockage beside the store column while the tree is built
# The tree builder merges every blockage that touches a macro into one
# rectangle around both. The strip touches all three stores, so the whole
# store column with its bands counted as blocked, and the builder moved every
# buffer that it wanted in a band out to the column's edges.
set partial {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    lappend partial [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
}

# Build the trees for clk and pclk
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters take at
# most 8 registers. Repeaters every 300 um instead of 100 um take about 0.8 ns
# off the insertion delay of the bins' branches.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 300 -buf_list {sg13g2_buf_8 sg13g2_buf_16} -repair_clock_nets

foreach blockage $partial {
  lassign $blockage x_min y_min x_max y_max density
  [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max] setMaxDensity $density
}

# Give each SRAM's clock pins a buffer of their own beside their gate
# The gate is too weak for the macro pins and their wire. A buffer next to the
# gate keeps them one stage below it, while the gate's registers sit four to
# five stages below it, and leaves the gate's own net short.
set sram_master [[ord::get_db] findMaster sg13g2_buf_8]
set sram_buffers 0
foreach {iterm net} $sram_clocks {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {![dict exists $sram_nets $name]} {
    set buffer [odb::dbInst_create $block $sram_master clksram_$sram_buffers]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    $buffer setLocation $x [expr {$y + 4 * [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set sram_net [odb::dbNet_create $block clksram_net_$sram_buffers]
    $sram_net setSigType CLOCK
    [$buffer findITerm X] connect $sram_net
    dict set sram_nets $name $sram_net
    incr sram_buffers
  }
  $iterm connect [dict get $sram_nets $name]
}
puts "cts: $sram_buffers SRAM clock buffers"

# Legalize the tree, so that the balancing below sees final positions
detailed_placement

# Time with the built tree
# The constraints are read again so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $root/constraints/mhd_flow.sdc
estimate_parasitics -placement

# Give the registers on clk tree nets leaf drivers of their own
puts "cts: [mhd_isolate_tree_registers clk clkisolate] clk registers' nets split from tree nets"

# Split clk leaves whose registers span more than 150 um
# A leaf over eight registers that span 150 um routes to about 200 um. A tree
# balanced on the global routes also splits leaves under full parents,
# splits again the halves that are still too wide, and re-hangs the leaves
# that lie across a store from their parent. Splitting under full parents in
# the first round only left a leaf of 361 um (trial mhd4-03 V1).
if {$tree_balance eq "placement"} {
  puts "cts: [mhd_split_wide_leaves clk 150 clksplitleaf] wide clk leaves split"
} else {
  for {set round 0} {$round < 3} {incr round} {
    puts "cts: [mhd_split_wide_leaves clk 150 clksplitleaf$round chain] clk leaf drivers added to wide leaves"
    detailed_placement
    estimate_parasitics -placement
  }
  puts "cts: [mhd_rehang_late_leaves clk -1 clkrehang] clk leaves across a store from their parent hung nearer their gate"
}
detailed_placement
estimate_parasitics -placement

# Size the clk leaf drivers for their loads and arrivals
# The leaves keep 0.15 ns at slow, under the flow's clock-pin target of
# 0.19 ns, for the routed wires. A tree balanced on the global routes takes
# the smallest driver within 0.02 ns of the best arrival, for clock power.
set size_tolerance [expr {$tree_balance eq "placement" ? -1 : 0.02}]
lassign [mhd_size_clock_leaves clk 0.15 {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $size_tolerance] \
  resized leaves median
puts "cts: $resized of $leaves clk leaf drivers resized toward the median late arrival of $median ns"
estimate_parasitics -placement

# Delay the clk registers that arrive over 0.1 ns before the median leaf
set early [mhd_delay_early_clock_pins clk [expr {$median - 0.1}] sg13g2_buf_2 clkearly]
puts "cts: $early buffers delay early clk registers"

# Delay pclk to the core clock's mean arrival
# The tester drives both clocks in phase in scan shift, where the paths
# between the register file and the core are timed as synchronous ones.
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
# them to 0.19 ns at slow (the flow targets).
puts "cts: worst clock-pin slew at slow before leaf repair [mhd_worst_clock_slew]"
set leaves [mhd_fix_clock_leaves 0.19 clkleaf]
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
# Hold keeps 0.05 ns here, since the routing stage repairs hold again on the
# global routes with 0.1 ns and the ECO on the extraction.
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
repair_timing -hold -hold_margin 0.05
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
