# Top level around the speed grade mhd4_160: the released top constraints
# with the core clock at 6.25 ns

# Clocks, ideal at the block's pins
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

# West, sample stream
set_input_delay -clock clk -max 2.9 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay -clock clk -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay -clock clk -max 2.9 [get_ports s_axis_tready]
set_output_delay -clock clk -min 0.0 [get_ports s_axis_tready]

# East, LLR stream
set_input_delay -clock clk -max 3.6 [get_ports llr_stop]
set_input_delay -clock clk -min 0.0 [get_ports llr_stop]
set_output_delay -clock clk -max 3.6 [get_ports {llr_data[*] llr_valid llr_last}]
set_output_delay -clock clk -min 0.0 [get_ports {llr_data[*] llr_valid llr_last}]

# North, APB
set_input_delay -clock pclk -max 8.0 [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set_input_delay -clock pclk -min 0.0 [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set_output_delay -clock pclk -max 8.0 [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay -clock pclk -min 0.0 [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# South, memory BIST and scan outputs
set_input_delay -clock clk -max 3.3 [get_ports {bist_en[*] bist_addr[*] bist_din[*] bist_bm[*] bist_men bist_wen bist_ren}]
set_input_delay -clock clk -min 0.0 [get_ports {bist_en[*] bist_addr[*] bist_din[*] bist_bm[*] bist_men bist_wen bist_ren}]
set_output_delay -clock clk -max 3.3 [get_ports {bist_dout[*] scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {bist_dout[*] scan_out[*]}]

# Resets, released within a period of their own clock
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
