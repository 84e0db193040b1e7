// Frequency bin

module mhd_bin #(
  parameter int BIN_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stop,
  input  logic        bcast_valid,
  input  logic        bcast_backward,
  input  logic        bcast_first,
  input  logic        bcast_last,
  input  logic        bcast_parity,
  input  logic [7:0]  bcast_index,
  input  logic [5:0]  bcast_i,
  input  logic [5:0]  bcast_q,
  input  logic [15:0] bcast_bin_base,
  input  logic [15:0] bcast_bin_spacing,
  input  logic [3:0]  bcast_penalty,
  input  logic        bist_select,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [63:0] bist_rdata,
  output logic        out_valid,
  output logic        out_last,
  output logic        out_parity,
  output logic [7:0]  out_index,
  output logic [5:0]  out_deficit0,
  output logic [5:0]  out_deficit1,
  output logic [15:0] out_end_metric
);

  // Cycles from a broadcast symbol to its record on out_*
  localparam int LATENCY = 16;

  // Pipeline stage of the ACS input
  localparam int ACS_STAGE = 6;

  logic gated_clk;
  logic gate_enable;
  logic bist_active;
  logic busy;
  logic store_busy;
  logic llr_busy;
  logic bist_read_pending;

  // Clock gate.
  // Every term is a register output, so the enable is stable while the gate latch is open.
  // BIST keeps the bin clocked through a stop.
  assign gate_enable = (!stop && (bcast_valid || busy)) || bist_active || bist_read_pending;

  mhd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Broadcast input registers
  logic              valid0;
  logic              backward0;
  logic              first0;
  logic              last0;
  logic              parity0;
  logic [7:0]        index0;
  logic signed [5:0] sample_i0;
  logic signed [5:0] sample_q0;
  logic [15:0]       bin_base0;
  logic [15:0]       bin_spacing0;
  logic [3:0]        penalty0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
    end else begin
      valid0 <= bcast_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    backward0 <= bcast_backward;
    first0 <= bcast_first;
    last0 <= bcast_last;
    parity0 <= bcast_parity;
    index0 <= bcast_index;
    sample_i0 <= bcast_i;
    sample_q0 <= bcast_q;
    bin_base0 <= bcast_bin_base;
    bin_spacing0 <= bcast_bin_spacing;
    penalty0 <= bcast_penalty;
  end

  // BIST stage registers
  logic        bist_enable_stage;
  logic        bist_guard;
  logic        bist_men_stage;
  logic        bist_wen_stage;
  logic        bist_ren_stage;
  logic [7:0]  bist_addr_stage;
  logic [63:0] bist_din_stage;
  logic [63:0] bist_bm_stage;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_stage <= 1'b0;
      bist_guard <= 1'b0;
      bist_men_stage <= 1'b0;
      bist_wen_stage <= 1'b0;
      bist_ren_stage <= 1'b0;
    end else begin
      bist_enable_stage <= bist_select;
      bist_guard <= bist_enable_stage;
      bist_men_stage <= bist_men;
      bist_wen_stage <= bist_wen;
      bist_ren_stage <= bist_ren;
    end
  end

  always_ff @(posedge gated_clk) begin
    bist_addr_stage <= bist_addr;
    bist_din_stage <= bist_din;
    bist_bm_stage <= bist_bm;
  end

  // Keep functional accesses off the macro for one cycle either side of an A_BIST_EN change
  assign bist_active = bist_select || bist_enable_stage || bist_guard;

  // Control pipeline up to the ACS input
  logic [ACS_STAGE:1]      valid_pipe;
  logic [ACS_STAGE:1]      backward_pipe;
  logic [ACS_STAGE:1]      first_pipe;
  logic [ACS_STAGE:1]      last_pipe;
  logic [ACS_STAGE:1]      parity_pipe;
  logic [ACS_STAGE:1][7:0] index_pipe;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[ACS_STAGE-1:1], valid0};
    end
  end

  always_ff @(posedge gated_clk) begin
    backward_pipe <= {backward_pipe[ACS_STAGE-1:1], backward0};
    first_pipe <= {first_pipe[ACS_STAGE-1:1], first0};
    last_pipe <= {last_pipe[ACS_STAGE-1:1], last0};
    parity_pipe <= {parity_pipe[ACS_STAGE-1:1], parity0};
    index_pipe <= {index_pipe[ACS_STAGE-1:1], index0};
  end

  // Derotator and branch metrics
  logic signed [6:0] derotated_u;
  logic signed [6:0] derotated_v;
  logic [7:0][3:0]   magnitude;
  logic [7:0]        negative;

  mhd_derotator #(
    .BIN_INDEX (BIN_INDEX)
  ) u_derotator (
    .clk             (gated_clk),
    .symbol_valid    (valid0),
    .symbol_backward (backward0),
    .symbol_first    (first0),
    .bin_base        (bin_base0),
    .bin_spacing     (bin_spacing0),
    .sample_i        (sample_i0),
    .sample_q        (sample_q0),
    .derotated_u     (derotated_u),
    .derotated_v     (derotated_v)
  );

  mhd_branch_metric u_branch_metric (
    .clk         (gated_clk),
    .derotated_u (derotated_u),
    .derotated_v (derotated_v),
    .magnitude   (magnitude),
    .negative    (negative)
  );

  // Penalty of each burst parity.
  // The ACS still runs the previous burst when the next one starts, so a copy per parity is kept.
  logic [3:0] penalty_even;
  logic [3:0] penalty_odd;
  logic [3:0] penalty_step;

  always_ff @(posedge gated_clk) begin
    if (valid0 && first0 && !backward0) begin
      if (parity0) begin
        penalty_odd <= penalty0;
      end else begin
        penalty_even <= penalty0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    penalty_step <= parity_pipe[ACS_STAGE-1] ? penalty_odd : penalty_even;
  end

  // Add-compare-select array
  logic [7:0][7:0] metric;
  logic [7:0]      polarity;

  mhd_acs u_acs (
    .clk        (gated_clk),
    .step_valid (valid_pipe[ACS_STAGE]),
    .step_first (first_pipe[ACS_STAGE]),
    .penalty    (penalty_step),
    .magnitude  (magnitude),
    .metric     (metric),
    .polarity   (polarity)
  );

  // Forward-metric store
  logic            record_valid;
  logic            record_last;
  logic            record_parity;
  logic [7:0]      record_index;
  logic [7:0][7:0] record_lag;
  logic [7:0][3:0] record_magnitude;
  logic [7:0]      record_negative;
  logic [15:0]     end_metric_even;
  logic [15:0]     end_metric_odd;

  mhd_metric_store u_metric_store (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .stop              (stop),
    .step_valid        (valid_pipe[ACS_STAGE]),
    .step_backward     (backward_pipe[ACS_STAGE]),
    .step_first        (first_pipe[ACS_STAGE]),
    .step_last         (last_pipe[ACS_STAGE]),
    .step_parity       (parity_pipe[ACS_STAGE]),
    .step_index        (index_pipe[ACS_STAGE]),
    .step_magnitude    (magnitude),
    .step_negative     (negative),
    .metric            (metric),
    .polarity          (polarity),
    .bist_hold         (bist_active),
    .bist_enable       (bist_enable_stage),
    .bist_addr         (bist_addr_stage),
    .bist_din          (bist_din_stage),
    .bist_bm           (bist_bm_stage),
    .bist_men          (bist_men_stage),
    .bist_wen          (bist_wen_stage),
    .bist_ren          (bist_ren_stage),
    .bist_read_pending (bist_read_pending),
    .read_data         (bist_rdata),
    .record_valid      (record_valid),
    .record_last       (record_last),
    .record_parity     (record_parity),
    .record_index      (record_index),
    .record_lag        (record_lag),
    .record_magnitude  (record_magnitude),
    .record_negative   (record_negative),
    .end_metric_even   (end_metric_even),
    .end_metric_odd    (end_metric_odd),
    .busy              (store_busy)
  );

  // LLR unit
  logic       deficit_valid;
  logic       deficit_last;
  logic       deficit_parity;
  logic [7:0] deficit_index;
  logic [5:0] deficit0;
  logic [5:0] deficit1;

  mhd_llr u_llr (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .record_valid     (record_valid),
    .record_last      (record_last),
    .record_parity    (record_parity),
    .record_index     (record_index),
    .read_data        (bist_rdata),
    .record_lag       (record_lag),
    .record_magnitude (record_magnitude),
    .record_negative  (record_negative),
    .deficit_valid    (deficit_valid),
    .deficit_last     (deficit_last),
    .deficit_parity   (deficit_parity),
    .deficit_index    (deficit_index),
    .deficit0         (deficit0),
    .deficit1         (deficit1),
    .busy             (llr_busy)
  );

  // Output register, loaded only with a record
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_parity <= 1'b0;
      out_index <= '0;
      out_deficit0 <= '0;
      out_deficit1 <= '0;
      out_end_metric <= '0;
    end else begin
      out_valid <= deficit_valid;
      if (deficit_valid) begin
        out_last <= deficit_last;
        out_parity <= deficit_parity;
        out_index <= deficit_index;
        out_deficit0 <= deficit0;
        out_deficit1 <= deficit1;
        out_end_metric <= deficit_parity ? end_metric_odd : end_metric_even;
      end
    end
  end

  assign busy = valid0 || (|valid_pipe) || store_busy || llr_busy || out_valid;

endmodule
