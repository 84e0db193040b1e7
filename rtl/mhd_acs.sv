// Add-compare-select array

module mhd_acs (
  input  logic            clk,
  input  logic            step_valid,
  input  logic            step_first,
  input  logic [3:0]      penalty,
  input  logic [7:0][3:0] magnitude,
  output logic [7:0][7:0] metric,
  output logic [7:0]      polarity
);

  logic [7:0]      penalty8;
  logic [7:0][7:0] gain_stay;
  logic [7:0][7:0] gain_step;

  // Prepare the branch gains outside the loop
  always_comb begin
    penalty8 = {4'b0, penalty};
    for (int s = 0; s < 8; s++) begin
      gain_stay[s] = {4'b0, magnitude[s]};
      gain_step[s] = {4'b0, magnitude[s]} - penalty8;
    end
  end

  logic [7:0][7:0] next_metric;
  logic [7:0]      next_polarity;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [7:0] diff_minus;
      logic [7:0] diff_plus;
      logic [7:0] diff_cross;
      logic [7:0] sum_stay;
      logic [7:0] sum_minus;
      logic [7:0] sum_plus;
      logic       take_minus;
      logic       take_plus;

      // Compare the neighbours by their signed distances
      diff_minus = metric[(s + 7) % 8] - metric[s];
      diff_plus = metric[(s + 1) % 8] - metric[s];
      diff_cross = metric[(s + 7) % 8] - metric[(s + 1) % 8];
      take_minus = $signed(diff_minus) > $signed(penalty8);
      take_plus = $signed(diff_plus) > $signed(penalty8);

      // Form all three candidates in parallel with the compare
      sum_stay = metric[s] + gain_stay[s];
      sum_minus = metric[(s + 7) % 8] + gain_step[s];
      sum_plus = metric[(s + 1) % 8] + gain_step[s];

      // Select, ties to stay and then to minus.
      // A step from state 7 to 0 or from 0 to 7 crosses the ring wrap and inverts the data.
      if (take_minus && (!take_plus || !diff_cross[7])) begin
        next_metric[s] = sum_minus;
        next_polarity[s] = polarity[(s + 7) % 8] ^ (s == 0);
      end else if (take_plus) begin
        next_metric[s] = sum_plus;
        next_polarity[s] = polarity[(s + 1) % 8] ^ (s == 7);
      end else begin
        next_metric[s] = sum_stay;
        next_polarity[s] = polarity[s];
      end
    end
  end

  // Start every pass from all-zero metrics.
  // States 4 to 7 start with inverted polarity, as the hypotheses nearest phase 0.
  localparam logic [7:0] START_POLARITY = 8'b1111_0000;

  always_ff @(posedge clk) begin
    if (step_valid) begin
      if (step_first) begin
        for (int s = 0; s < 8; s++) begin
          metric[s] <= {4'b0, magnitude[s]};
        end
        polarity <= START_POLARITY;
      end else begin
        metric <= next_metric;
        polarity <= next_polarity;
      end
    end
  end

endmodule
