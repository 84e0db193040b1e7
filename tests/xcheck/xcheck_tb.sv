// Four-state check of the control outputs after reset

`timescale 1ns/1ps

// Bin count and top module, mhd at three bins unless defined
`ifndef MHD_NUM_BINS
`define MHD_NUM_BINS 3
`endif
`ifndef MHD_TOP
`define MHD_TOP mhd
`endif

module xcheck_tb;

  localparam int NUM_BINS = `MHD_NUM_BINS;
  localparam real CLK_PERIOD_NS = 7.2727;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam int BURST_LENGTH = 8;

  logic                clk = 1'b0;
  logic                rst_n = 1'b1;
  logic [15:0]         s_axis_tdata = '0;
  logic                s_axis_tvalid = 1'b0;
  logic                s_axis_tlast = 1'b0;
  wire                 s_axis_tready;
  wire  [23:0]         llr_data;
  wire                 llr_valid;
  wire                 llr_last;
  logic                llr_stop = 1'b0;
  logic                pclk = 1'b0;
  logic                presetn = 1'b1;
  logic [11:0]         apb_addr = '0;
  logic                apb_sel = 1'b0;
  logic                apb_enable = 1'b0;
  logic                apb_write = 1'b0;
  logic [31:0]         apb_wdata = '0;
  wire  [31:0]         apb_rdata;
  wire                 apb_ready;
  wire                 apb_slverr;
  wire  [63:0]         bist_dout;
  wire  [7:0]          scan_out;

  `MHD_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .llr_data      (llr_data),
    .llr_valid     (llr_valid),
    .llr_last      (llr_last),
    .llr_stop      (llr_stop),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .bist_en       ('0),
    .bist_addr     ('0),
    .bist_din      ('0),
    .bist_bm       ('0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_dout     (bist_dout),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Checks, armed when each domain's reset is first asserted
  bit  core_reset_seen = 1'b0;
  bit  apb_reset_seen = 1'b0;
  int  core_cycles_checked = 0;
  int  apb_cycles_checked = 0;
  int  records = 0;
  int  unknowns = 0;

  task automatic report_unknown(input string what);
    unknowns++;
    if (unknowns <= 20) begin
      $display("%0.3f ns: UNKNOWN %s", $realtime, what);
    end
  endtask

  always @(negedge clk) begin
    if (core_reset_seen) begin
      core_cycles_checked++;
      if ($isunknown(s_axis_tready)) report_unknown($sformatf("s_axis_tready = %b", s_axis_tready));
      if ($isunknown(llr_valid)) report_unknown($sformatf("llr_valid = %b", llr_valid));
      if ($isunknown(llr_last)) report_unknown($sformatf("llr_last = %b", llr_last));
      if (llr_valid === 1'b1) begin
        records++;
        if ($isunknown(llr_data)) report_unknown($sformatf("llr_data = %b with llr_valid 1", llr_data));
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_reset_seen) begin
      apb_cycles_checked++;
      if ($isunknown(apb_ready)) report_unknown($sformatf("apb_ready = %b", apb_ready));
      if ($isunknown(apb_slverr)) report_unknown($sformatf("apb_slverr = %b", apb_slverr));
      if (apb_ready === 1'b1 && $isunknown(apb_rdata)) begin
        report_unknown($sformatf("apb_rdata = %b with apb_ready 1", apb_rdata));
      end
    end
  end

  // APB read, returning the data of the ready cycle
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int cycles = 0;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_addr = address;
    @(negedge pclk);
    apb_enable = 1'b1;
    do begin
      @(negedge pclk);
      cycles++;
    end while (apb_ready !== 1'b1 && cycles < 10);
    data = apb_rdata;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_addr = '0;
    $display("%0.1f ns: APB read of %03h returned %h after %0d access cycles", $realtime, address, data, cycles + 1);
  endtask

  // One short burst of defined samples
  task automatic send_burst();
    int sent = 0;
    bit ready = 1'b0;
    while (sent < BURST_LENGTH) begin
      @(negedge clk);
      if (s_axis_tvalid && ready) begin
        sent++;
      end
      ready = s_axis_tready === 1'b1;
      s_axis_tvalid = sent < BURST_LENGTH;
      s_axis_tdata = {2'b00, 6'(sent * 7 + 3), 2'b00, 6'(sent * 13 + 31)};
      s_axis_tlast = sent == BURST_LENGTH - 1;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    $display("%0.1f ns: %0d samples sent", $realtime, BURST_LENGTH);
  endtask

  initial begin
    logic [31:0] data;
    bit          failed = 1'b0;

    // Let the registers come up unknown, then reset both domains
    repeat (3) @(negedge clk);
    $display("%0.1f ns: asserting rst_n and presetn", $realtime);
    #1.7;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_seen = 1'b1;
    apb_reset_seen = 1'b1;
    repeat (10) @(negedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("%0.1f ns: both resets released", $realtime);

    // Read the ID and a setting, and let the configuration cross
    apb_read(12'h000, data);
    if (data !== 32'h4D48_0100 + NUM_BINS) begin
      $display("FAIL ID read %h, expected %h", data, 32'h4D48_0100 + NUM_BINS);
      failed = 1'b1;
    end
    apb_read(12'h00C, data);
    repeat (20) @(negedge clk);

    send_burst();
    repeat (300) @(negedge clk);
    apb_read(12'h014, data);
    repeat (20) @(negedge clk);

    $display("checked %0d clk cycles and %0d pclk cycles, %0d LLR records", core_cycles_checked, apb_cycles_checked, records);
    if (records != BURST_LENGTH) begin
      $display("FAIL %0d LLR records, expected %0d", records, BURST_LENGTH);
      failed = 1'b1;
    end
    if (unknowns != 0) begin
      $display("FAIL %0d unknown output values after reset", unknowns);
      failed = 1'b1;
    end
    if (failed) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
