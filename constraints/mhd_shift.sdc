# Limoges-MHD scan shift mode

# Clocks
# The tester drives both clocks in phase, so paths between them are timed as
# synchronous ones
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Every scan multiplexer selects its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# The reset ports drive the registers directly, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {s_axis_*}]
set_load 0.050 [get_ports {llr_*}]
set_load 0.020 [get_ports {apb_*}]
set_load 0.020 [get_ports {bist_*}]
set_load 0.020 [get_ports {scan_out*}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# South, scan chains
# Chain 0 starts on the APB registers, so its input counts from pclk
set_input_delay {*}$pclk_arrival -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$pclk_arrival -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$clk_arrival -max 10.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$clk_arrival -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {scan_out[*]}]

# Functional ports, applied and strobed by the tester like the scan ports
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast llr_stop bist_en[*] bist_addr[*] bist_din[*] bist_bm[*] bist_men bist_wen bist_ren}]
set core_outputs [get_ports {s_axis_tready llr_data[*] llr_valid llr_last bist_dout[*]}]
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$clk_arrival -max 10.0 $core_inputs
set_input_delay {*}$clk_arrival -min 0.0 $core_inputs
set_output_delay {*}$clk_arrival -max 10.0 $core_outputs
set_output_delay {*}$clk_arrival -min 0.0 $core_outputs
set_input_delay {*}$pclk_arrival -max 10.0 $apb_inputs
set_input_delay {*}$pclk_arrival -min 0.0 $apb_inputs
set_output_delay {*}$pclk_arrival -max 10.0 $apb_outputs
set_output_delay {*}$pclk_arrival -min 0.0 $apb_outputs

# Resets
set_input_delay {*}$clk_arrival 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_arrival 0.0 [get_ports presetn]
# rst_n is asynchronous and reaches every core register past the synchronizer
# in scan test: bound it to half the shift period
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n]
# The tester holds rst_n inactive through shift, so its assertion has no hold
# requirement
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and reaches every APB register past the synchronizer
# in scan test: bound it to half the shift period
set_max_delay -ignore_clock_latency 20.0 -from [get_ports presetn]
# The tester holds presetn inactive through shift, so its assertion has no
# hold requirement
set_false_path -hold -from [get_ports presetn]

# Clock-domain crossings
# Every path from clk to pclk ends on a functional D input, which scan_en
# deselects in shift. No chain passes from clk to pclk (chain 0 passes from
# pclk to clk through its lockup latch), so these paths have no hold
# requirement in this mode.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
