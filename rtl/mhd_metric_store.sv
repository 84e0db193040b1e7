// Forward-metric store

module mhd_metric_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            stop,

  // Symbol at the ACS input
  input  logic            step_valid,
  input  logic            step_backward,
  input  logic            step_first,
  input  logic            step_last,
  input  logic            step_parity,
  input  logic [7:0]      step_index,
  input  logic [7:0][3:0] step_magnitude,
  input  logic [7:0]      step_negative,

  // ACS registers, one cycle later
  input  logic [7:0][7:0] metric,
  input  logic [7:0]      polarity,

  // BIST stage
  input  logic            bist_hold,
  input  logic            bist_enable,
  input  logic [7:0]      bist_addr,
  input  logic [63:0]     bist_din,
  input  logic [63:0]     bist_bm,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  output logic            bist_read_pending,

  // Backward symbol aligned with its stored word
  output logic [63:0]     read_data,
  output logic            record_valid,
  output logic            record_last,
  output logic            record_parity,
  output logic [7:0]      record_index,
  output logic [7:0][7:0] record_lag,
  output logic [7:0][3:0] record_magnitude,
  output logic [7:0]      record_negative,

  output logic [15:0]     end_metric_even,
  output logic [15:0]     end_metric_odd,
  output logic            busy
);

  // Word fields in state order 0, 7, 1, 6, 2, 5, 3, 4
  localparam logic [23:0] STATE_ORDER = {3'd4, 3'd3, 3'd5, 3'd2, 3'd6, 3'd1, 3'd7, 3'd0};

  // Control pipeline
  logic       valid7;
  logic       valid8;
  logic       valid9;
  logic       record10;
  logic       backward7;
  logic       backward8;
  logic       backward9;
  logic       first7;
  logic       first8;
  logic       first9;
  logic       last7;
  logic       last8;
  logic       last9;
  logic       last10;
  logic       parity7;
  logic       parity8;
  logic       parity9;
  logic       parity10;
  logic [7:0] index7;
  logic [7:0] index8;
  logic [7:0] index9;
  logic [7:0] index10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid7 <= 1'b0;
      valid8 <= 1'b0;
      valid9 <= 1'b0;
      record10 <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      valid7 <= step_valid;
      valid8 <= valid7;
      valid9 <= valid8;
      record10 <= valid9 && backward9;
      record_valid <= record10;
    end
  end

  always_ff @(posedge clk) begin
    backward7 <= step_backward;
    backward8 <= backward7;
    backward9 <= backward8;
    first7 <= step_first;
    first8 <= first7;
    first9 <= first8;
    last7 <= step_last;
    last8 <= last7;
    last9 <= last8;
    last10 <= last9;
    record_last <= last10;
    parity7 <= step_parity;
    parity8 <= parity7;
    parity9 <= parity8;
    parity10 <= parity9;
    record_parity <= parity10;
    index7 <= step_index;
    index8 <= index7;
    index9 <= index8;
    index10 <= index9;
    record_index <= index10;
  end

  // Branch metrics wait for the stored word
  logic [7:0][3:0] magnitude7;
  logic [7:0][3:0] magnitude8;
  logic [7:0][3:0] magnitude9;
  logic [7:0][3:0] magnitude10;
  logic [7:0]      negative7;
  logic [7:0]      negative8;
  logic [7:0]      negative9;
  logic [7:0]      negative10;

  always_ff @(posedge clk) begin
    magnitude7 <= step_magnitude;
    magnitude8 <= magnitude7;
    magnitude9 <= magnitude8;
    magnitude10 <= magnitude9;
    record_magnitude <= magnitude10;
    negative7 <= step_negative;
    negative8 <= negative7;
    negative9 <= negative8;
    negative10 <= negative9;
    record_negative <= negative10;
  end

  // Best of each half of the ring
  function automatic logic [7:0] modular_max(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return difference[7] ? b : a;
  endfunction

  logic [7:0][7:0] metric8;
  logic [7:0]      polarity8;
  logic [7:0]      half_best_low;
  logic [7:0]      half_best_high;

  always_ff @(posedge clk) begin
    metric8 <= metric;
    polarity8 <= polarity;
    half_best_low <= modular_max(modular_max(metric[0], metric[1]), modular_max(metric[2], metric[3]));
    half_best_high <= modular_max(modular_max(metric[4], metric[5]), modular_max(metric[6], metric[7]));
  end

  // Distances below the best, or in the backward pass below state 0.
  // Both passes share one subtractor per state.
  logic [7:0]      best;
  logic [7:0]      reference;
  logic [7:0][7:0] difference;
  logic [63:0]     word;

  assign best = modular_max(half_best_low, half_best_high);
  assign reference = backward8 ? metric8[0] : best;

  for (genvar j = 0; j < 8; j++) begin : g_field
    assign difference[j] = reference - metric8[STATE_ORDER[3 * j +: 3]];
    assign word[8 * j +: 8] = backward8 ? difference[j] : {polarity8[STATE_ORDER[3 * j +: 3]], difference[j][6:0]};
  end

  logic [63:0] word9;
  logic [7:0]  best9;

  always_ff @(posedge clk) begin
    word9 <= word;
    best9 <= best;
  end

  // End-of-burst metric, one copy per burst parity
  logic [7:0]  best_previous;
  logic [7:0]  best_step;
  logic [15:0] end_metric_current;
  logic [15:0] end_metric_next;

  assign best_step = first9 ? best9 : best9 - best_previous;
  assign end_metric_current = parity9 ? end_metric_odd : end_metric_even;
  assign end_metric_next = (first9 ? 16'd0 : end_metric_current) + {8'd0, best_step};

  always_ff @(posedge clk) begin
    if (valid9 && !backward9) begin
      best_previous <= best9;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_metric_even <= '0;
      end_metric_odd <= '0;
    end else if (valid9 && !backward9) begin
      if (parity9) begin
        end_metric_odd <= end_metric_next;
      end else begin
        end_metric_even <= end_metric_next;
      end
    end
  end

  // Memory access, a write in the forward pass and a read in the backward pass
  logic        memory_enable;
  logic [63:0] memory_dout;
  logic        read_pending;

  assign memory_enable = valid9 && !stop && !bist_hold;

  mhd_sram_256x64 u_sram (
    .clk       (clk),
    .men       (memory_enable),
    .wen       (!backward9),
    .ren       (backward9),
    .addr      (index9),
    .din       (word9),
    .dout      (memory_dout),
    .bist_en   (bist_enable),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // Note which edges read the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      bist_read_pending <= 1'b0;
    end else begin
      read_pending <= (memory_enable && backward9) || (bist_enable && bist_men && bist_ren);
      bist_read_pending <= bist_enable && bist_men && bist_ren;
    end
  end

  // Capture the read data straight from the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_pending) begin
      read_data <= memory_dout;
    end
  end

  // Backward distances wait for the read data
  logic [63:0] lag10;

  always_ff @(posedge clk) begin
    lag10 <= word9;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      record_lag[STATE_ORDER[3 * j +: 3]] <= lag10[8 * j +: 8];
    end
  end

  assign busy = valid7 || valid8 || valid9 || record10 || record_valid;

endmodule
