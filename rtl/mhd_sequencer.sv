// Burst sequencer and broadcast register

module mhd_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,

  // Configuration from the staging register
  input  logic        config_valid,
  input  logic [15:0] config_bin_base,
  input  logic [15:0] config_bin_spacing,
  input  logic [3:0]  config_penalty,
  input  logic [3:0]  config_llr_scale,
  input  logic        bist_busy,

  // Sample buffer side
  input  logic [1:0]  buffer_full,
  input  logic [7:0]  length0,
  input  logic [7:0]  length1,
  input  logic [15:0] sample_data0,
  input  logic [15:0] sample_data1,
  output logic [1:0]  read_enable,
  output logic [7:0]  read_address,
  output logic [1:0]  capture_enable,
  output logic        release_valid,
  output logic        release_buffer,

  // Broadcast register
  output logic        bcast_valid,
  output logic        bcast_backward,
  output logic        bcast_first,
  output logic        bcast_last,
  output logic        bcast_parity,
  output logic [7:0]  bcast_index,
  output logic [5:0]  bcast_i,
  output logic [5:0]  bcast_q,
  output logic [15:0] bcast_bin_base,
  output logic [15:0] bcast_bin_spacing,
  output logic [3:0]  bcast_penalty,
  output logic [3:0]  bcast_llr_scale
);

  logic        next_buffer;
  logic        next_parity;
  logic [4:0]  gap_count;
  logic [7:0]  next_length;
  logic        finishing;
  logic        turning;
  logic        start;

  logic        read_valid;
  logic        read_backward;
  logic        read_first;
  logic        read_last;
  logic        read_buffer;
  logic        read_parity;
  logic [7:0]  read_index;
  logic [7:0]  read_length;

  logic        fetch_valid;
  logic        fetch_backward;
  logic        fetch_first;
  logic        fetch_last;
  logic        fetch_buffer;
  logic        fetch_parity;
  logic [7:0]  fetch_index;

  logic        sample_valid;
  logic        sample_backward;
  logic        sample_first;
  logic        sample_last;
  logic        sample_buffer;
  logic        sample_parity;
  logic [7:0]  sample_index;
  logic [15:0] sample_word;

  // Decide the next read
  assign next_length = next_buffer ? length1 : length0;
  assign finishing   = read_valid && read_backward && read_last;
  assign turning     = read_valid && !read_backward && read_last;
  assign start       = (!read_valid || finishing) && buffer_full[next_buffer] && gap_count == 5'd31
                       && config_valid && !bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_backward <= 1'b0;
      read_first    <= 1'b0;
      read_last     <= 1'b0;
      read_buffer   <= 1'b0;
      read_parity   <= 1'b0;
      read_index    <= 8'd0;
      read_length   <= 8'd0;
      next_buffer   <= 1'b0;
      next_parity   <= 1'b0;
      gap_count     <= 5'd31;
    end else if (!stop) begin
      if (start) begin
        read_valid    <= 1'b1;
        read_backward <= 1'b0;
        read_first    <= 1'b1;
        read_last     <= next_length == 8'd0;
        read_buffer   <= next_buffer;
        read_parity   <= next_parity;
        read_index    <= 8'd0;
        read_length   <= next_length;
        next_buffer   <= ~next_buffer;
        next_parity   <= ~next_parity;
      end else if (turning) begin
        read_backward <= 1'b1;
        read_first    <= 1'b1;
        read_last     <= read_length == 8'd0;
      end else if (finishing) begin
        read_valid <= 1'b0;
        read_first <= 1'b0;
        read_last  <= 1'b0;
      end else if (read_valid && read_backward) begin
        read_first <= 1'b0;
        read_last  <= read_index == 8'd1;
        read_index <= read_index - 8'd1;
      end else if (read_valid) begin
        read_first <= 1'b0;
        read_last  <= read_index + 8'd1 == read_length;
        read_index <= read_index + 8'd1;
      end

      // Count broadcast cycles from the backward start, up to 31
      if (turning) begin
        gap_count <= 5'd0;
      end else if (gap_count != 5'd31) begin
        gap_count <= gap_count + 5'd1;
      end
    end
  end

  assign read_enable[0] = read_valid && !read_buffer;
  assign read_enable[1] = read_valid && read_buffer;
  assign read_address   = read_index;
  assign release_valid  = finishing && !stop;
  assign release_buffer = read_buffer;

  // Follow the SRAM read and the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      sample_valid <= 1'b0;
    end else if (!stop) begin
      fetch_valid  <= read_valid;
      sample_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stop) begin
      fetch_backward  <= read_backward;
      fetch_first     <= read_first;
      fetch_last      <= read_last;
      fetch_buffer    <= read_buffer;
      fetch_parity    <= read_parity;
      fetch_index     <= read_index;
      sample_backward <= fetch_backward;
      sample_first    <= fetch_first;
      sample_last     <= fetch_last;
      sample_buffer   <= fetch_buffer;
      sample_parity   <= fetch_parity;
      sample_index    <= fetch_index;
    end
  end

  assign capture_enable[0] = fetch_valid && !fetch_buffer;
  assign capture_enable[1] = fetch_valid && fetch_buffer;
  assign sample_word       = sample_buffer ? sample_data1 : sample_data0;

  // Load the broadcast register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_valid    <= 1'b0;
      bcast_backward <= 1'b0;
      bcast_first    <= 1'b0;
      bcast_last     <= 1'b0;
      bcast_parity   <= 1'b0;
    end else if (!stop) begin
      bcast_valid    <= sample_valid;
      bcast_backward <= sample_backward;
      bcast_first    <= sample_valid && sample_first;
      bcast_last     <= sample_valid && sample_last;
      bcast_parity   <= sample_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!stop) begin
      bcast_index <= sample_index;
      bcast_i     <= sample_word[5:0];
      bcast_q     <= sample_word[13:8];
    end
  end

  // Copy the configuration at each forward start
  always_ff @(posedge clk) begin
    if (!stop && sample_valid && sample_first && !sample_backward) begin
      bcast_bin_base    <= config_bin_base;
      bcast_bin_spacing <= config_bin_spacing;
      bcast_penalty     <= config_penalty;
      bcast_llr_scale   <= config_llr_scale;
    end
  end

endmodule
