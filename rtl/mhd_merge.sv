// Merge of the bins into one LLR

module mhd_merge #(
  parameter int NUM_BINS = 4,
  parameter int BW       = $clog2(NUM_BINS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      stop,

  // Scale of each burst, taken with its forward start
  input  logic                      bcast_valid,
  input  logic                      bcast_backward,
  input  logic                      bcast_first,
  input  logic                      bcast_parity,
  input  logic [3:0]                bcast_llr_scale,

  // Records of every bin, aligned
  input  logic                      in_valid,
  input  logic                      in_last,
  input  logic                      in_parity,
  input  logic [7:0]                in_index,
  input  logic [NUM_BINS-1:0][5:0]  in_deficit0,
  input  logic [NUM_BINS-1:0][5:0]  in_deficit1,
  input  logic [NUM_BINS-1:0][15:0] in_end_metric,

  output logic                      out_valid,
  output logic                      out_last,
  output logic [7:0]                out_index,
  output logic [5:0]                out_llr,
  output logic [BW-1:0]             out_bin
);

  localparam int NUM_PAIRS = (NUM_BINS + 1) / 2;

  logic [3:0] scale_copy [2];

  logic                              sum_valid;
  logic                              sum_last;
  logic                              sum_parity;
  logic [7:0]                        sum_index;
  logic signed [12:0]                sum0 [NUM_BINS];
  logic signed [12:0]                sum1 [NUM_BINS];
  logic [11:0]                       metric [NUM_BINS];

  logic                              pair_valid;
  logic                              pair_last;
  logic                              pair_parity;
  logic [7:0]                        pair_index;
  logic signed [12:0]                pair_sum0 [NUM_PAIRS];
  logic signed [12:0]                pair_sum1 [NUM_PAIRS];
  logic [11:0]                       pair_metric [NUM_PAIRS];
  logic [BW-1:0]                     pair_bin [NUM_PAIRS];

  logic                              best_valid;
  logic                              best_last;
  logic                              best_parity;
  logic [7:0]                        best_index;
  logic signed [12:0]                best0;
  logic signed [12:0]                best1;
  logic [BW-1:0]                     best_bin;

  logic signed [12:0]                reduce0;
  logic signed [12:0]                reduce1;
  logic [11:0]                       reduce_metric;
  logic [BW-1:0]                     reduce_bin;

  logic signed [12:0]                difference;
  logic signed [6:0]                 raw;
  logic signed [11:0]                product;
  logic signed [9:0]                 rounded;
  logic [5:0]                        llr;

  // Keep one scale for each burst parity
  always_ff @(posedge clk) begin
    if (!stop && bcast_valid && bcast_first && !bcast_backward) begin
      scale_copy[bcast_parity] <= bcast_llr_scale;
    end
  end

  // Advance the valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid  <= 1'b0;
      pair_valid <= 1'b0;
      best_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else if (!stop) begin
      sum_valid  <= in_valid;
      pair_valid <= sum_valid;
      best_valid <= pair_valid;
      out_valid  <= best_valid;
    end
  end

  // Add each end metric to its deficits
  // Keep 12 bits of the end metric, which never exceeds 3840 (256 symbols of
  // at most 15), so that the bins' upper bits drop out in synthesis.
  always_ff @(posedge clk) begin
    if (!stop) begin
      sum_last   <= in_last;
      sum_parity <= in_parity;
      sum_index  <= in_index;
      for (int b = 0; b < NUM_BINS; b++) begin
        sum0[b]   <= $signed({1'b0, in_end_metric[b][11:0]}) + 13'($signed(in_deficit0[b]));
        sum1[b]   <= $signed({1'b0, in_end_metric[b][11:0]}) + 13'($signed(in_deficit1[b]));
        metric[b] <= in_end_metric[b][11:0];
      end
    end
  end

  // Compare neighbouring bins
  always_ff @(posedge clk) begin
    if (!stop) begin
      pair_last   <= sum_last;
      pair_parity <= sum_parity;
      pair_index  <= sum_index;
      for (int p = 0; p < NUM_PAIRS; p++) begin
        if (2 * p + 1 < NUM_BINS) begin
          pair_sum0[p]   <= sum0[2*p+1] > sum0[2*p] ? sum0[2*p+1] : sum0[2*p];
          pair_sum1[p]   <= sum1[2*p+1] > sum1[2*p] ? sum1[2*p+1] : sum1[2*p];
          pair_metric[p] <= metric[2*p+1] > metric[2*p] ? metric[2*p+1] : metric[2*p];
          pair_bin[p]    <= metric[2*p+1] > metric[2*p] ? BW'(2 * p + 1) : BW'(2 * p);
        end else begin
          pair_sum0[p]   <= sum0[2*p];
          pair_sum1[p]   <= sum1[2*p];
          pair_metric[p] <= metric[2*p];
          pair_bin[p]    <= BW'(2 * p);
        end
      end
    end
  end

  // Reduce the pairs, the lower bin wins a tie
  always_comb begin
    reduce0       = pair_sum0[0];
    reduce1       = pair_sum1[0];
    reduce_metric = pair_metric[0];
    reduce_bin    = pair_bin[0];
    for (int p = 1; p < NUM_PAIRS; p++) begin
      if (pair_sum0[p] > reduce0) begin
        reduce0 = pair_sum0[p];
      end
      if (pair_sum1[p] > reduce1) begin
        reduce1 = pair_sum1[p];
      end
      if (pair_metric[p] > reduce_metric) begin
        reduce_metric = pair_metric[p];
        reduce_bin    = pair_bin[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stop) begin
      best_last   <= pair_last;
      best_parity <= pair_parity;
      best_index  <= pair_index;
      best0       <= reduce0;
      best1       <= reduce1;
      best_bin    <= reduce_bin;
    end
  end

  // Scale, round half up and saturate
  assign difference = best0 - best1;
  assign raw        = difference[6:0];
  assign product    = 12'(raw) * $signed({1'b0, scale_copy[best_parity]});
  assign rounded    = 10'((product + 12'sd2) >>> 2);

  always_comb begin
    if (rounded > 10'sd31) begin
      llr = 6'd31;
    end else if (rounded < -10'sd32) begin
      llr = 6'b100000;
    end else begin
      llr = rounded[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!stop) begin
      out_last  <= best_last;
      out_index <= best_index;
      out_llr   <= llr;
      out_bin   <= best_bin;
    end
  end

endmodule
