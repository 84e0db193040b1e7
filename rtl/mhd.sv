// Limoges-MHD detector

module mhd #(
  parameter int NUM_BINS = 3
) (
  input  logic                clk,
  input  logic                rst_n,

  // Sample stream
  input  logic [15:0]         s_axis_tdata,
  input  logic                s_axis_tvalid,
  input  logic                s_axis_tlast,
  output logic                s_axis_tready,

  // LLR stream
  output logic [23:0]         llr_data,
  output logic                llr_valid,
  output logic                llr_last,
  input  logic                llr_stop,

  // APB
  input  logic                pclk,
  input  logic                presetn,
  input  logic [11:0]         apb_addr,
  input  logic                apb_sel,
  input  logic                apb_enable,
  input  logic                apb_write,
  input  logic [31:0]         apb_wdata,
  output logic [31:0]         apb_rdata,
  output logic                apb_ready,
  output logic                apb_slverr,

  // Memory BIST
  input  logic [NUM_BINS+1:0] bist_en,
  input  logic [7:0]          bist_addr,
  input  logic [63:0]         bist_din,
  input  logic [63:0]         bist_bm,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  output logic [63:0]         bist_dout,

  // Scan
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  localparam int BW = $clog2(NUM_BINS);

  logic                      core_rst_n;
  logic                      apb_rst_n;
  logic                      stop;

  logic                      config_valid;
  logic [15:0]               config_bin_base;
  logic [15:0]               config_bin_spacing;
  logic [3:0]                config_penalty;
  logic [3:0]                config_llr_scale;
  logic [15:0]               burst_count;
  logic [7:0]                trunc_count;

  logic [NUM_BINS+1:0]       bist_select;
  logic [7:0]                bist_port_addr;
  logic [63:0]               bist_port_din;
  logic [63:0]               bist_port_bm;
  logic                      bist_port_men;
  logic                      bist_port_wen;
  logic                      bist_port_ren;
  logic                      bist_busy;
  logic [NUM_BINS-1:0][63:0] bin_bist_rdata;

  logic [1:0]                buffer_full;
  logic [7:0]                length0;
  logic [7:0]                length1;
  logic [15:0]               sample_data0;
  logic [15:0]               sample_data1;
  logic [1:0]                read_enable;
  logic [7:0]                read_address;
  logic [1:0]                capture_enable;
  logic                      release_valid;
  logic                      release_buffer;

  logic                      bcast_valid;
  logic                      bcast_backward;
  logic                      bcast_first;
  logic                      bcast_last;
  logic                      bcast_parity;
  logic [7:0]                bcast_index;
  logic [5:0]                bcast_i;
  logic [5:0]                bcast_q;
  logic [15:0]               bcast_bin_base;
  logic [15:0]               bcast_bin_spacing;
  logic [3:0]                bcast_penalty;
  logic [3:0]                bcast_llr_scale;

  logic [NUM_BINS-1:0]       bin_valid;
  logic [NUM_BINS-1:0]       bin_last;
  logic [NUM_BINS-1:0]       bin_parity;
  logic [NUM_BINS-1:0][7:0]  bin_index;
  logic [NUM_BINS-1:0][5:0]  bin_deficit0;
  logic [NUM_BINS-1:0][5:0]  bin_deficit1;
  logic [NUM_BINS-1:0][15:0] bin_end_metric;

  logic                      merge_valid;
  logic                      merge_last;
  logic [7:0]                merge_index;
  logic [5:0]                merge_llr;
  logic [BW-1:0]             merge_bin;

  // Tie off the scan outputs, the chains are stitched in the layout
  assign scan_out = 8'd0;

  // Release each reset in its own domain
  mhd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mhd_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // Keep the registers on pclk
  mhd_regs #(
    .NUM_BINS (NUM_BINS)
  ) u_regs (
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_n),
    .apb_addr           (apb_addr),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .config_valid       (config_valid),
    .config_bin_base    (config_bin_base),
    .config_bin_spacing (config_bin_spacing),
    .config_penalty     (config_penalty),
    .config_llr_scale   (config_llr_scale),
    .burst_count        (burst_count),
    .trunc_count        (trunc_count)
  );

  // Register the BIST port
  mhd_bist #(
    .NUM_BINS (NUM_BINS)
  ) u_bist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bist_en       (bist_en),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_dout     (bist_dout),
    .select        (bist_select),
    .addr          (bist_port_addr),
    .din           (bist_port_din),
    .bm            (bist_port_bm),
    .men           (bist_port_men),
    .wen           (bist_port_wen),
    .ren           (bist_port_ren),
    .busy          (bist_busy),
    .sample_rdata0 (sample_data0),
    .sample_rdata1 (sample_data1),
    .bin_rdata     (bin_bist_rdata)
  );

  // Take in the samples
  mhd_sample_buffer u_sample_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .stop           (stop),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .capture_enable (capture_enable),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .buffer_full    (buffer_full),
    .length0        (length0),
    .length1        (length1),
    .sample_data0   (sample_data0),
    .sample_data1   (sample_data1),
    .trunc_count    (trunc_count),
    .bist_select    (bist_select[1:0]),
    .bist_addr      (bist_port_addr),
    .bist_din       (bist_port_din[15:0]),
    .bist_bm        (bist_port_bm[15:0]),
    .bist_men       (bist_port_men),
    .bist_wen       (bist_port_wen),
    .bist_ren       (bist_port_ren)
  );

  // Schedule the bursts
  mhd_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .stop               (stop),
    .config_valid       (config_valid),
    .config_bin_base    (config_bin_base),
    .config_bin_spacing (config_bin_spacing),
    .config_penalty     (config_penalty),
    .config_llr_scale   (config_llr_scale),
    .bist_busy          (bist_busy),
    .buffer_full        (buffer_full),
    .length0            (length0),
    .length1            (length1),
    .sample_data0       (sample_data0),
    .sample_data1       (sample_data1),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .capture_enable     (capture_enable),
    .release_valid      (release_valid),
    .release_buffer     (release_buffer),
    .bcast_valid        (bcast_valid),
    .bcast_backward     (bcast_backward),
    .bcast_first        (bcast_first),
    .bcast_last         (bcast_last),
    .bcast_parity       (bcast_parity),
    .bcast_index        (bcast_index),
    .bcast_i            (bcast_i),
    .bcast_q            (bcast_q),
    .bcast_bin_base     (bcast_bin_base),
    .bcast_bin_spacing  (bcast_bin_spacing),
    .bcast_penalty      (bcast_penalty),
    .bcast_llr_scale    (bcast_llr_scale)
  );

  // Detect in every bin
  for (genvar b = 0; b < NUM_BINS; b++) begin : g_bin
    mhd_bin #(
      .BIN_INDEX (b)
    ) u_bin (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .stop              (stop),
      .bcast_valid       (bcast_valid),
      .bcast_backward    (bcast_backward),
      .bcast_first       (bcast_first),
      .bcast_last        (bcast_last),
      .bcast_parity      (bcast_parity),
      .bcast_index       (bcast_index),
      .bcast_i           (bcast_i),
      .bcast_q           (bcast_q),
      .bcast_bin_base    (bcast_bin_base),
      .bcast_bin_spacing (bcast_bin_spacing),
      .bcast_penalty     (bcast_penalty),
      .bist_select       (bist_select[2+b]),
      .bist_addr         (bist_port_addr),
      .bist_din          (bist_port_din),
      .bist_bm           (bist_port_bm),
      .bist_men          (bist_port_men),
      .bist_wen          (bist_port_wen),
      .bist_ren          (bist_port_ren),
      .bist_rdata        (bin_bist_rdata[b]),
      .out_valid         (bin_valid[b]),
      .out_last          (bin_last[b]),
      .out_parity        (bin_parity[b]),
      .out_index         (bin_index[b]),
      .out_deficit0      (bin_deficit0[b]),
      .out_deficit1      (bin_deficit1[b]),
      .out_end_metric    (bin_end_metric[b])
    );
  end

  // Merge the bins
  mhd_merge #(
    .NUM_BINS (NUM_BINS)
  ) u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .stop            (stop),
    .bcast_valid     (bcast_valid),
    .bcast_backward  (bcast_backward),
    .bcast_first     (bcast_first),
    .bcast_parity    (bcast_parity),
    .bcast_llr_scale (bcast_llr_scale),
    .in_valid        (bin_valid[0]),
    .in_last         (bin_last[0]),
    .in_parity       (bin_parity[0]),
    .in_index        (bin_index[0]),
    .in_deficit0     (bin_deficit0),
    .in_deficit1     (bin_deficit1),
    .in_end_metric   (bin_end_metric),
    .out_valid       (merge_valid),
    .out_last        (merge_last),
    .out_index       (merge_index),
    .out_llr         (merge_llr),
    .out_bin         (merge_bin)
  );

  // Send the records and register the stop
  mhd_output #(
    .NUM_BINS (NUM_BINS)
  ) u_output (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .llr_stop    (llr_stop),
    .llr_data    (llr_data),
    .llr_valid   (llr_valid),
    .llr_last    (llr_last),
    .stop        (stop),
    .in_valid    (merge_valid),
    .in_last     (merge_last),
    .in_index    (merge_index),
    .in_llr      (merge_llr),
    .in_bin      (merge_bin),
    .burst_count (burst_count)
  );

endmodule
