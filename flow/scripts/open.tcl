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
