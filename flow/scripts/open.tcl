# Stage session

set flow_dir [file dirname [file normalize [info script]]]
set root [file normalize [file join $flow_dir .. ..]]
set build [expr {[info exists ::env(MHD_BUILD)] ? $::env(MHD_BUILD) : "$root/build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count [expr {[info exists ::env(MHD_THREADS)] ? $::env(MHD_THREADS) : 4}]

# Read slow and fast views, macros included
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# Parasitic corners
# Sign-off extracts with the kit's extraction rules, which are nominal, and
# scales every capacitance by 1.12 at the slow corner and by 0.88 at the fast
# one (the specification, flow targets and correlation). The flow's estimates
# and its own extractions take the same scales, so that its repair and its
# last timing see the parasitics that sign-off sees.
set rc_scale {slow 1.12 fast 0.88}

# Per-layer estimates from the platform's nominal values, scaled per corner
proc mhd_set_rc {} {
  set file [open $::platform_dir/setRC.tcl]
  set text [read $file]
  close $file
  set commands 0
  foreach {corner scale} $::rc_scale {
    foreach line [split $text \n] {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
        continue
      }
      set at [lsearch -exact $words -capacitance]
      if {$at >= 0} {
        incr at
        lset words $at [expr {[lindex $words $at] * $scale}]
      }
      {*}$words -corner $corner
      incr commands
    }
  }
  if {$commands < 2 * 8} {
    error "mhd_set_rc: only $commands RC settings read from the platform"
  }
}

# Extract the routed database once, and write one SPEF per corner with its
# capacitance scale in the unit line
proc mhd_extract {name} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/$name.spef
  set file [open $::build/$name.spef]
  set text [read $file]
  close $file
  foreach {corner scale} $::rc_scale {
    set scaled $text
    if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
      error "mhd_extract: no capacitance unit line in $name.spef"
    }
    set file [open $::build/$name.$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}

# Read a stage's extracted parasitics, each corner its own
proc mhd_read_spef {name} {
  foreach {corner scale} $::rc_scale {
    read_spef -corner $corner $::build/$name.$corner.spef
  }
}
