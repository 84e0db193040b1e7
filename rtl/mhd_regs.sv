// APB register file and crossings

module mhd_regs #(
  parameter int NUM_BINS = 4
) (
  // APB side
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        config_valid,
  output logic [15:0] config_bin_base,
  output logic [15:0] config_bin_spacing,
  output logic [3:0]  config_penalty,
  output logic [3:0]  config_llr_scale,
  input  logic [15:0] burst_count,
  input  logic [7:0]  trunc_count
);

  localparam logic [31:0] ID_VALUE        = {16'h4D48, 8'h01, 8'(NUM_BINS)};
  localparam logic [15:0] BIN_BASE_RESET  = 16'(65536 - (NUM_BINS - 1) * 256);

  logic [15:0] bin_base;
  logic [15:0] bin_spacing;
  logic [3:0]  penalty;
  logic [3:0]  llr_scale;
  logic [15:0] status_burst_count;
  logic [7:0]  status_trunc_count;

  logic        access;
  logic [9:0]  word;
  logic        mapped;
  logic        read_only;
  logic        error;
  logic        write_enable;
  logic [31:0] read_value;

  logic        config_live;
  logic        config_request;
  logic        config_acknowledge;
  logic        config_request_seen;
  logic        config_acknowledge_seen;
  logic        config_flushed;
  logic [39:0] config_hold;

  logic [3:0]  status_wait;
  logic        status_request;
  logic        status_acknowledge;
  logic        status_request_seen;
  logic        status_acknowledge_seen;
  logic        status_flushed;
  logic [23:0] status_hold;

  // Decode the access
  assign access       = apb_sel && apb_enable && !apb_ready;
  assign word         = apb_addr[11:2];
  assign mapped       = word <= 10'd6;
  assign read_only    = word == 10'd0 || word == 10'd5 || word == 10'd6;
  assign error        = !mapped || (apb_write && read_only);
  assign write_enable = access && apb_write && !error;

  always_comb begin
    case (word)
      10'd0:   read_value = ID_VALUE;
      10'd1:   read_value = {16'd0, bin_base};
      10'd2:   read_value = {16'd0, bin_spacing};
      10'd3:   read_value = {28'd0, penalty};
      10'd4:   read_value = {28'd0, llr_scale};
      10'd5:   read_value = {16'd0, status_burst_count};
      10'd6:   read_value = {24'd0, status_trunc_count};
      default: read_value = 32'd0;
    endcase
  end

  // Answer in the second access cycle
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= 32'd0;
    end else begin
      apb_ready  <= access;
      apb_slverr <= access && error;
      apb_rdata  <= (access && !error && !apb_write) ? read_value : 32'd0;
    end
  end

  // Write the settings
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      bin_base    <= BIN_BASE_RESET;
      bin_spacing <= 16'h0200;
      penalty     <= 4'd6;
      llr_scale   <= 4'd4;
    end else if (write_enable) begin
      if (word == 10'd1) begin
        bin_base <= apb_wdata[15:0];
      end
      if (word == 10'd2) begin
        bin_spacing <= apb_wdata[15:0];
      end
      if (word == 10'd3) begin
        penalty <= apb_wdata[3:0];
      end
      if (word == 10'd4) begin
        llr_scale <= apb_wdata[3:0];
      end
    end
  end

  // Send the configuration word
  mhd_sync u_config_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_seen)
  );

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_live    <= 1'b0;
      config_request <= 1'b0;
    end else begin
      config_live <= 1'b1;
      if (config_live && !config_request && !config_acknowledge_seen) begin
        config_request <= 1'b1;
      end else if (config_request && config_acknowledge_seen) begin
        config_request <= 1'b0;
      end
    end
  end

  // Give the held word no reset, so that a reset can't change it while the core copies it
  always_ff @(posedge pclk) begin
    if (config_live && !config_request && !config_acknowledge_seen) begin
      config_hold <= {bin_base, bin_spacing, penalty, llr_scale};
    end
  end

  // Receive the configuration into the staging register
  mhd_sync u_config_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (config_request),
    .data_out (config_request_seen)
  );

  // Complete the first handshake after reset without the word, because its
  // request can have been raised, and its word loaded, before or during the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      config_flushed     <= 1'b0;
      config_valid       <= 1'b0;
    end else begin
      if (config_request_seen && !config_acknowledge) begin
        config_acknowledge <= 1'b1;
        config_flushed     <= 1'b1;
        config_valid       <= config_flushed;
      end else if (!config_request_seen && config_acknowledge) begin
        config_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_request_seen && !config_acknowledge && config_flushed) begin
      {config_bin_base, config_bin_spacing, config_penalty, config_llr_scale} <= config_hold;
    end
  end

  // Send the status counts
  mhd_sync u_status_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_seen)
  );

  // Wait 15 core cycles after reset before the first load, so that a request
  // cut short by the reset has left the APB side's synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_wait    <= 4'd0;
      status_request <= 1'b0;
    end else begin
      if (status_wait != 4'd15) begin
        status_wait <= status_wait + 4'd1;
      end
      if (status_wait == 4'd15 && !status_request && !status_acknowledge_seen) begin
        status_request <= 1'b1;
      end else if (status_request && status_acknowledge_seen) begin
        status_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_wait == 4'd15 && !status_request && !status_acknowledge_seen) begin
      status_hold <= {burst_count, trunc_count};
    end
  end

  // Receive the status counts
  mhd_sync u_status_request_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (status_request),
    .data_out (status_request_seen)
  );

  // Drop the first word after reset, as on the core side
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_acknowledge <= 1'b0;
      status_flushed     <= 1'b0;
      status_burst_count <= 16'd0;
      status_trunc_count <= 8'd0;
    end else begin
      if (status_request_seen && !status_acknowledge) begin
        status_acknowledge <= 1'b1;
        status_flushed     <= 1'b1;
        if (status_flushed) begin
          {status_burst_count, status_trunc_count} <= status_hold;
        end
      end else if (!status_request_seen && status_acknowledge) begin
        status_acknowledge <= 1'b0;
      end
    end
  end

  // Check that a held word never moves while the other side can copy it
  // A reset of either domain must not change it either, so the checks run
  // through resets.
  config_hold_stable : assert property (
    @(posedge pclk) (config_request || config_acknowledge_seen) |=> $stable(config_hold)
  );

  status_hold_stable : assert property (
    @(posedge clk) (status_request || status_acknowledge_seen) |=> $stable(status_hold)
  );

endmodule
