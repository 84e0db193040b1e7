# Limoges-MHD functional mode, speed grade mhd4_160 at 160 MHz
#
# The released functional constraints with the core period at 6.25 ns in the
# clock and in the three one-period delay bounds; every other line is the
# same.

# Core clock
create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift is off in functional use, so the scan multiplexers and the
# clock gates' test enables carry no path
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in the path in functional use
set_case_analysis 0 [get_ports test_mode]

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

# West, sample stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$clk_arrival -max 2.9 $stream_inputs
set_input_delay {*}$clk_arrival -min 0.0 $stream_inputs
set_output_delay {*}$clk_arrival -max 2.9 [get_ports s_axis_tready]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports s_axis_tready]

# East, LLR stream
set llr_outputs [get_ports {llr_data[*] llr_valid llr_last}]
set_input_delay {*}$clk_arrival -max 3.6 [get_ports llr_stop]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports llr_stop]
set_output_delay {*}$clk_arrival -max 3.6 $llr_outputs
set_output_delay {*}$clk_arrival -min 0.0 $llr_outputs

# North, APB
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$pclk_arrival -max 8.0 $apb_inputs
set_input_delay {*}$pclk_arrival -min 0.0 $apb_inputs
set_output_delay {*}$pclk_arrival -max 8.0 $apb_outputs
set_output_delay {*}$pclk_arrival -min 0.0 $apb_outputs

# South, memory BIST
set bist_inputs [get_ports {bist_en[*] bist_addr[*] bist_din[*] bist_bm[*] bist_men bist_wen bist_ren}]
set_input_delay {*}$clk_arrival -max 3.3 $bist_inputs
set_input_delay {*}$clk_arrival -min 0.0 $bist_inputs
set_output_delay {*}$clk_arrival -max 3.3 [get_ports {bist_dout[*]}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {bist_dout[*]}]

# South, scan ports
# The chip holds scan_in at 0 in functional use, as the integration notes
# require, so the chains' first scan inputs carry no path
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_arrival -max 3.3 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports {scan_out[*]}]

# Resets
set_input_delay {*}$clk_arrival 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_arrival 0.0 [get_ports presetn]
# rst_n is asynchronous and reaches only its synchronizer here: bound it to
# one core period
set_max_delay -ignore_clock_latency 6.25 -from [get_ports rst_n]
# The synchronizer releases rst_n, so its assertion has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and reaches only its synchronizer here: bound it to
# one APB period
set_max_delay -ignore_clock_latency 20.0 -from [get_ports presetn]
# The synchronizer releases presetn, so its assertion has no hold requirement
set_false_path -hold -from [get_ports presetn]

# Clock-domain crossings
# The configuration word and the handshake requests cross from pclk and are
# held stable until acknowledged: bound them to one core period, so that the
# word settles before the synchronized request is seen
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks pclk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning on a held word
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The status word and the acknowledges cross to pclk the same way: bound them
# to one core period as well
set_max_delay -ignore_clock_latency 6.25 -from [get_clocks clk] -to [get_clocks pclk]
# Hold between the asynchronous clocks has no meaning on a held word
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
