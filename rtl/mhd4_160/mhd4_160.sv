// Limoges-MHD speed grade mhd4_160: the detector at four bins, under its own
// name, closed at 160 MHz on mhd4's die and pins

module mhd4_160 (
  input  logic        clk,
  input  logic        rst_n,

  // Sample stream
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // LLR stream
  output logic [23:0] llr_data,
  output logic        llr_valid,
  output logic        llr_last,
  input  logic        llr_stop,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Memory BIST: four metric stores and two sample buffers
  input  logic [5:0]  bist_en,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [63:0] bist_dout,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  mhd #(
    .NUM_BINS (4)
  ) u_mhd (.*);

endmodule
