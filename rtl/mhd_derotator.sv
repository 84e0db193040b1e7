// Bin derotator

module mhd_derotator #(
  parameter int BIN_INDEX = 0
) (
  input  logic              clk,
  input  logic              symbol_valid,
  input  logic              symbol_backward,
  input  logic              symbol_first,
  input  logic [15:0]       bin_base,
  input  logic [15:0]       bin_spacing,
  input  logic signed [5:0] sample_i,
  input  logic signed [5:0] sample_q,
  output logic signed [6:0] derotated_u,
  output logic signed [6:0] derotated_v
);

  localparam logic [15:0] QUARTER_TURN = 16'h4000;
  localparam logic [15:0] BIN_NUMBER = 16'(BIN_INDEX);

  logic [15:0]       increment;
  logic [15:0]       phase;
  logic signed [5:0] sample_i1;
  logic signed [5:0] sample_q1;

  // Take the phase step of a new burst
  always_ff @(posedge clk) begin
    if (symbol_valid && symbol_first && !symbol_backward) begin
      increment <= bin_base + BIN_NUMBER * bin_spacing + QUARTER_TURN;
    end
  end

  // Step the phase up in the forward pass and down in the backward pass.
  // The first backward symbol is the last forward one, so its phase is held.
  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      if (symbol_first) begin
        if (!symbol_backward) begin
          phase <= '0;
        end
      end else if (symbol_backward) begin
        phase <= phase - increment;
      end else begin
        phase <= phase + increment;
      end
    end
  end

  always_ff @(posedge clk) begin
    sample_i1 <= sample_i;
    sample_q1 <= sample_q;
  end

  // Table index
  logic [6:0] table_index;
  logic [1:0] quadrant;
  logic [4:0] offset;

  assign table_index = phase[15:9] + 7'(phase[8]);
  assign quadrant = table_index[6:5];
  assign offset = table_index[4:0];

  // Quarter-wave tables
  logic signed [6:0] sine_quarter;
  logic signed [6:0] cosine_quarter;

  always_comb begin
    case (offset)
      5'd0:  sine_quarter = 7'sd0;
      5'd1:  sine_quarter = 7'sd3;
      5'd2:  sine_quarter = 7'sd6;
      5'd3:  sine_quarter = 7'sd9;
      5'd4:  sine_quarter = 7'sd12;
      5'd5:  sine_quarter = 7'sd15;
      5'd6:  sine_quarter = 7'sd18;
      5'd7:  sine_quarter = 7'sd21;
      5'd8:  sine_quarter = 7'sd24;
      5'd9:  sine_quarter = 7'sd27;
      5'd10: sine_quarter = 7'sd30;
      5'd11: sine_quarter = 7'sd32;
      5'd12: sine_quarter = 7'sd35;
      5'd13: sine_quarter = 7'sd38;
      5'd14: sine_quarter = 7'sd40;
      5'd15: sine_quarter = 7'sd42;
      5'd16: sine_quarter = 7'sd45;
      5'd17: sine_quarter = 7'sd47;
      5'd18: sine_quarter = 7'sd49;
      5'd19: sine_quarter = 7'sd51;
      5'd20: sine_quarter = 7'sd52;
      5'd21: sine_quarter = 7'sd54;
      5'd22: sine_quarter = 7'sd56;
      5'd23: sine_quarter = 7'sd57;
      5'd24: sine_quarter = 7'sd58;
      5'd25: sine_quarter = 7'sd59;
      5'd26: sine_quarter = 7'sd60;
      5'd27: sine_quarter = 7'sd61;
      5'd28: sine_quarter = 7'sd62;
      5'd29: sine_quarter = 7'sd62;
      5'd30: sine_quarter = 7'sd63;
      default: sine_quarter = 7'sd63;
    endcase
  end

  always_comb begin
    case (offset)
      5'd0:  cosine_quarter = 7'sd63;
      5'd1:  cosine_quarter = 7'sd63;
      5'd2:  cosine_quarter = 7'sd63;
      5'd3:  cosine_quarter = 7'sd62;
      5'd4:  cosine_quarter = 7'sd62;
      5'd5:  cosine_quarter = 7'sd61;
      5'd6:  cosine_quarter = 7'sd60;
      5'd7:  cosine_quarter = 7'sd59;
      5'd8:  cosine_quarter = 7'sd58;
      5'd9:  cosine_quarter = 7'sd57;
      5'd10: cosine_quarter = 7'sd56;
      5'd11: cosine_quarter = 7'sd54;
      5'd12: cosine_quarter = 7'sd52;
      5'd13: cosine_quarter = 7'sd51;
      5'd14: cosine_quarter = 7'sd49;
      5'd15: cosine_quarter = 7'sd47;
      5'd16: cosine_quarter = 7'sd45;
      5'd17: cosine_quarter = 7'sd42;
      5'd18: cosine_quarter = 7'sd40;
      5'd19: cosine_quarter = 7'sd38;
      5'd20: cosine_quarter = 7'sd35;
      5'd21: cosine_quarter = 7'sd32;
      5'd22: cosine_quarter = 7'sd30;
      5'd23: cosine_quarter = 7'sd27;
      5'd24: cosine_quarter = 7'sd24;
      5'd25: cosine_quarter = 7'sd21;
      5'd26: cosine_quarter = 7'sd18;
      5'd27: cosine_quarter = 7'sd15;
      5'd28: cosine_quarter = 7'sd12;
      5'd29: cosine_quarter = 7'sd9;
      5'd30: cosine_quarter = 7'sd6;
      default: cosine_quarter = 7'sd3;
    endcase
  end

  // Unfold the quadrant
  logic signed [6:0] cosine;
  logic signed [6:0] sine;

  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = cosine_quarter;
        sine = sine_quarter;
      end
      2'd1: begin
        cosine = -sine_quarter;
        sine = cosine_quarter;
      end
      2'd2: begin
        cosine = -cosine_quarter;
        sine = -sine_quarter;
      end
      default: begin
        cosine = sine_quarter;
        sine = -cosine_quarter;
      end
    endcase
  end

  logic signed [6:0] cosine2;
  logic signed [6:0] sine2;
  logic signed [5:0] sample_i2;
  logic signed [5:0] sample_q2;

  always_ff @(posedge clk) begin
    cosine2 <= cosine;
    sine2 <= sine;
    sample_i2 <= sample_i1;
    sample_q2 <= sample_q1;
  end

  // Form the four products
  logic signed [12:0] product_ic;
  logic signed [12:0] product_qs;
  logic signed [12:0] product_qc;
  logic signed [12:0] product_is;

  always_ff @(posedge clk) begin
    product_ic <= 13'(sample_i2 * cosine2);
    product_qs <= 13'(sample_q2 * sine2);
    product_qc <= 13'(sample_q2 * cosine2);
    product_is <= 13'(sample_i2 * sine2);
  end

  // Sum and round half up
  logic signed [13:0] sum_u;
  logic signed [13:0] sum_v;

  assign sum_u = 14'(product_ic) + 14'(product_qs) + 14'sd32;
  assign sum_v = 14'(product_qc) - 14'(product_is) + 14'sd32;

  always_ff @(posedge clk) begin
    derotated_u <= sum_u[12:6];
    derotated_v <= sum_v[12:6];
  end

endmodule
