// Branch-metric unit

module mhd_branch_metric (
  input  logic              clk,
  input  logic signed [6:0] derotated_u,
  input  logic signed [6:0] derotated_v,
  output logic [7:0][3:0]   magnitude,
  output logic [7:0]        negative
);

  // Projection constants, 16 * cos and 16 * sin of s * pi / 8
  localparam logic [47:0] PROJECT_COS = {-6'sd15, -6'sd11, -6'sd6, 6'sd0, 6'sd6, 6'sd11, 6'sd15, 6'sd16};
  localparam logic [47:0] PROJECT_SIN = {6'sd6, 6'sd11, 6'sd15, 6'sd16, 6'sd15, 6'sd11, 6'sd6, 6'sd0};

  for (genvar s = 0; s < 8; s++) begin : g_state
    logic signed [11:0] projection;
    logic signed [6:0]  scaled;
    logic [4:0]         branch;
    logic [4:0]         branch5;

    // Project, round and clamp
    assign projection = 12'(derotated_u * $signed(PROJECT_COS[6 * s +: 6])) + 12'(derotated_v * $signed(PROJECT_SIN[6 * s +: 6])) + 12'sd16;
    assign scaled = projection[11:5];

    always_comb begin
      if (scaled > 7'sd15) begin
        branch = 5'd15;
      end else if (scaled < -7'sd15) begin
        branch = -5'sd15;
      end else begin
        branch = scaled[4:0];
      end
    end

    always_ff @(posedge clk) begin
      branch5 <= branch;
    end

    // Split into magnitude and sign
    always_ff @(posedge clk) begin
      negative[s] <= branch5[4];
      magnitude[s] <= branch5[4] ? 4'(-branch5) : branch5[3:0];
    end
  end

endmodule
