// LLR output and stop register

module mhd_output #(
  parameter int NUM_BINS = 4,
  parameter int BW       = $clog2(NUM_BINS)
) (
  input  logic          clk,
  input  logic          rst_n,

  // East port
  input  logic          llr_stop,
  output logic [23:0]   llr_data,
  output logic          llr_valid,
  output logic          llr_last,

  // Registered stop for the whole detection path
  output logic          stop,

  // Records from the merge
  input  logic          in_valid,
  input  logic          in_last,
  input  logic [7:0]    in_index,
  input  logic [5:0]    in_llr,
  input  logic [BW-1:0] in_bin,

  output logic [15:0]   burst_count
);

  logic load;

  // Register the stop once at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop <= 1'b0;
    end else begin
      stop <= llr_stop;
    end
  end

  assign load = !stop && in_valid;

  // Clear the valid for a stopped cycle so that no record is sent twice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid   <= 1'b0;
      llr_last    <= 1'b0;
      burst_count <= 16'd0;
    end else begin
      llr_valid <= load;
      llr_last  <= load && in_last;
      if (load && in_last) begin
        burst_count <= burst_count + 16'd1;
      end
    end
  end

  // Pack the record with the number of its burst
  always_ff @(posedge clk) begin
    if (load) begin
      llr_data <= {burst_count[9-BW:0], in_bin, in_index, in_llr};
    end
  end

endmodule
