// Scan shift bench

`timescale 1ns/1ps

// Top module, mhd unless defined
`ifndef MHD_TOP
`define MHD_TOP mhd
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Hold every functional input, and keep both resets released so that the
  // reset ports (bypassed to the registers by test_mode) never clear a chain
  `MHD_TOP dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .llr_data      (),
    .llr_valid     (),
    .llr_last      (),
    .llr_stop      (1'b0),
    .pclk          (pclk),
    .presetn       (1'b1),
    .apb_addr      ('0),
    .apb_sel       (1'b0),
    .apb_enable    (1'b0),
    .apb_write     (1'b0),
    .apb_wdata     ('0),
    .apb_rdata     (),
    .apb_ready     (),
    .apb_slverr    (),
    .bist_en       ('0),
    .bist_addr     ('0),
    .bist_din      ('0),
    .bist_bm       ('0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_dout     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks, both at the shift period and in phase
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) pclk = ~pclk;

  // Shift lengths
  int flush_cycles = 2048;
  int pattern_cycles = 1024;
  int total_cycles;

  // Per-chain stimulus and observation
  bit in_bits[CHAINS][];
  bit out_bits[CHAINS][];
  bit out_known[CHAINS][];

  // Fill each chain's stimulus: zeros, one marker bit, a pseudo-random
  // sequence with its own seed, then zeros to shift it out
  function automatic void build_stimulus();
    logic [31:0] lfsr;
    total_cycles = 2 * flush_cycles + 1 + pattern_cycles;
    for (int c = 0; c < CHAINS; c++) begin
      in_bits[c] = new[total_cycles];
      out_bits[c] = new[total_cycles];
      out_known[c] = new[total_cycles];
      lfsr = 32'hACE1_0000 ^ (32'h9E37_79B9 * (c + 1));
      for (int t = 0; t < total_cycles; t++) begin
        if (t == flush_cycles) begin
          in_bits[c][t] = 1'b1;
        end else if (t > flush_cycles && t <= flush_cycles + pattern_cycles) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          in_bits[c][t] = lfsr[0];
        end else begin
          in_bits[c][t] = 1'b0;
        end
      end
    end
  endfunction

  int lengths[CHAINS];
  int failures = 0;

  initial begin
    void'($value$plusargs("flush=%d", flush_cycles));
    void'($value$plusargs("pattern=%d", pattern_cycles));
    build_stimulus();
    $display("scan shift: %0d chains, %0d flush cycles, %0d pattern bits, %0d cycles at %0.1f ns",
             CHAINS, flush_cycles, pattern_cycles, total_cycles, PERIOD_NS);

    // Drive bit t before rising edge t, and read scan_out after it
    for (int t = 0; t < total_cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = in_bits[c][t];
      end
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        out_bits[c][t] = scan_out[c] === 1'b1;
        out_known[c][t] = scan_out[c] === 1'b0 || scan_out[c] === 1'b1;
      end
      if (t % 1000 == 999) begin
        $display("scan shift: %0d of %0d cycles", t + 1, total_cycles);
      end
    end

    // Find each chain's length by the marker, then compare every later bit
    for (int c = 0; c < CHAINS; c++) begin
      int first;
      int errors;
      int checked;
      first = -1;
      errors = 0;
      checked = 0;
      for (int t = flush_cycles; t < total_cycles && first < 0; t++) begin
        if (out_bits[c][t]) first = t;
      end
      if (first < 0) begin
        $display("FAIL chain %0d: scan_out[%0d] never showed the marker", c, c);
        lengths[c] = -1;
        failures++;
        continue;
      end
      lengths[c] = first - flush_cycles + 1;
      for (int t = first; t < total_cycles; t++) begin
        checked++;
        if (!out_known[c][t] || out_bits[c][t] != in_bits[c][t - lengths[c] + 1]) begin
          if (errors < 5) begin
            $display("FAIL chain %0d: cycle %0d, scan_out %b, expected %b (bit %0d of the input)",
                     c, t, scan_out[c], in_bits[c][t - lengths[c] + 1], t - lengths[c] + 1);
          end
          errors++;
        end
      end
      if (errors == 0) begin
        $display("PASS chain %0d: %0d registers, %0d bits matched", c, lengths[c], checked);
      end else begin
        $display("FAIL chain %0d: %0d registers by the marker, %0d of %0d bits wrong", c, lengths[c], errors, checked);
        failures++;
      end
    end

    // Compare the lengths of the chains that showed the marker
    begin
      int shortest;
      int longest;
      shortest = 0;
      longest = 0;
      for (int c = 0; c < CHAINS; c++) begin
        if (lengths[c] < 0) continue;
        if (shortest == 0 || lengths[c] < shortest) shortest = lengths[c];
        if (lengths[c] > longest) longest = lengths[c];
      end
      if (longest == 0) begin
        $display("FAIL chain lengths: no chain showed the marker");
        failures++;
      end else if (longest - shortest > 1) begin
        $display("FAIL chain lengths: %0d to %0d registers, at most one apart allowed", shortest, longest);
        failures++;
      end else begin
        $display("PASS chain lengths: %0d to %0d registers", shortest, longest);
      end
      if (longest >= flush_cycles) begin
        $display("FAIL chain lengths: %0d registers need a flush longer than %0d cycles", longest, flush_cycles);
        failures++;
      end
    end

    if (failures != 0) begin
      $display("SCAN SHIFT FAIL, %0d failures", failures);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
