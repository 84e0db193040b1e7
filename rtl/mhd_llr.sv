// LLR unit

module mhd_llr (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            record_valid,
  input  logic            record_last,
  input  logic            record_parity,
  input  logic [7:0]      record_index,
  input  logic [63:0]     read_data,
  input  logic [7:0][7:0] record_lag,
  input  logic [7:0][3:0] record_magnitude,
  input  logic [7:0]      record_negative,

  output logic            deficit_valid,
  output logic            deficit_last,
  output logic            deficit_parity,
  output logic [7:0]      deficit_index,
  output logic [5:0]      deficit0,
  output logic [5:0]      deficit1,
  output logic            busy
);

  // Word field of each state
  localparam logic [23:0] FIELD_OF_STATE = {3'd1, 3'd3, 3'd5, 3'd7, 3'd6, 3'd4, 3'd2, 3'd0};

  // Control pipeline
  logic       valid12;
  logic       valid13;
  logic       last12;
  logic       last13;
  logic       parity12;
  logic       parity13;
  logic [7:0] index12;
  logic [7:0] index13;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid12 <= 1'b0;
      valid13 <= 1'b0;
      deficit_valid <= 1'b0;
    end else begin
      valid12 <= record_valid;
      valid13 <= valid12;
      deficit_valid <= valid13;
    end
  end

  always_ff @(posedge clk) begin
    last12 <= record_last;
    last13 <= last12;
    deficit_last <= last13;
    parity12 <= record_parity;
    parity13 <= parity12;
    deficit_parity <= parity13;
    index12 <= record_index;
    index13 <= index12;
    deficit_index <= index13;
  end

  // Work with costs, the negated path scores, so that the backward distance below state 0 adds directly.
  // The preferred bit of a state pays its branch metric once and the other bit three times.
  logic signed [9:0] cost0 [8];
  logic signed [9:0] cost1 [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [7:0]        field;
      logic              preferred;
      logic signed [9:0] lag;
      logic signed [9:0] total;
      logic signed [9:0] single;
      logic signed [9:0] triple;

      field = read_data[8 * FIELD_OF_STATE[3 * s +: 3] +: 8];
      preferred = record_negative[s] ^ field[7];
      lag = (s == 0) ? 10'sd0 : 10'(signed'(record_lag[s]));
      total = lag + 10'(field[6:0]);
      single = 10'(record_magnitude[s]);
      triple = single + 10'({record_magnitude[s], 1'b0});
      cost0[s] = total + (preferred ? triple : single);
      cost1[s] = total + (preferred ? single : triple);
    end
  end

  logic signed [9:0] cost0_12 [8];
  logic signed [9:0] cost1_12 [8];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      cost0_12[s] <= cost0[s];
      cost1_12[s] <= cost1[s];
    end
  end

  // Minima over the states, two levels then one
  function automatic logic signed [9:0] minimum(input logic signed [9:0] a, input logic signed [9:0] b);
    return (b < a) ? b : a;
  endfunction

  logic signed [9:0] partial0 [2];
  logic signed [9:0] partial1 [2];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      partial0[h] <= minimum(minimum(cost0_12[4 * h], cost0_12[4 * h + 1]), minimum(cost0_12[4 * h + 2], cost0_12[4 * h + 3]));
      partial1[h] <= minimum(minimum(cost1_12[4 * h], cost1_12[4 * h + 1]), minimum(cost1_12[4 * h + 2], cost1_12[4 * h + 3]));
    end
  end

  logic signed [9:0] best0;
  logic signed [9:0] best1;

  always_ff @(posedge clk) begin
    best0 <= minimum(partial0[0], partial0[1]);
    best1 <= minimum(partial1[0], partial1[1]);
  end

  // Deficits below the better bit
  logic signed [10:0] excess;

  assign excess = 11'(best0) - 11'(best1);
  assign deficit0 = excess[10] ? 6'd0 : 6'(-excess);
  assign deficit1 = excess[10] ? excess[5:0] : 6'd0;

  assign busy = valid12 || valid13 || deficit_valid;

endmodule
