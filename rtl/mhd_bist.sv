// Memory BIST access

module mhd_bist #(
  parameter int NUM_BINS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // BIST port
  input  logic [NUM_BINS+1:0]      bist_en,
  input  logic [7:0]               bist_addr,
  input  logic [63:0]              bist_din,
  input  logic [63:0]              bist_bm,
  input  logic                     bist_men,
  input  logic                     bist_wen,
  input  logic                     bist_ren,
  output logic [63:0]              bist_dout,

  // Registered bus to the memories
  output logic [NUM_BINS+1:0]      select,
  output logic [7:0]               addr,
  output logic [63:0]              din,
  output logic [63:0]              bm,
  output logic                     men,
  output logic                     wen,
  output logic                     ren,
  output logic                     busy,

  // Read data from the capture registers
  input  logic [15:0]              sample_rdata0,
  input  logic [15:0]              sample_rdata1,
  input  logic [NUM_BINS-1:0][63:0] bin_rdata
);

  localparam int NUM_MEMORIES = NUM_BINS + 2;

  logic                    select_any_d1;
  logic                    select_any_d2;
  logic [NUM_MEMORIES-1:0] lowest;
  logic [NUM_MEMORIES-1:0] read_select1;
  logic [NUM_MEMORIES-1:0] read_select2;
  logic [NUM_MEMORIES-1:0] read_select3;
  logic                    read1;
  logic                    read2;
  logic                    read3;
  logic [63:0]             read_data;

  // Register the port controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      men    <= 1'b0;
      wen    <= 1'b0;
      ren    <= 1'b0;
    end else begin
      select <= bist_en;
      men    <= bist_men;
      wen    <= bist_wen;
      ren    <= bist_ren;
    end
  end

  // Register the port data
  always_ff @(posedge clk) begin
    addr <= bist_addr;
    din  <= bist_din;
    bm   <= bist_bm;
  end

  // Hold off bursts until every memory has left BIST for a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_any_d1 <= 1'b0;
      select_any_d2 <= 1'b0;
    end else begin
      select_any_d1 <= |select;
      select_any_d2 <= select_any_d1;
    end
  end

  assign busy = |select || select_any_d1 || select_any_d2;

  // Pick the lowest selected memory for reads
  assign lowest = select & (~select + 1'b1);

  // Track reads to the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1        <= 1'b0;
      read2        <= 1'b0;
      read3        <= 1'b0;
      read_select1 <= '0;
      read_select2 <= '0;
      read_select3 <= '0;
    end else begin
      read1        <= men && ren;
      read2        <= read1;
      read3        <= read2;
      read_select1 <= lowest;
      read_select2 <= read_select1;
      read_select3 <= read_select2;
    end
  end

  // Select the returning word
  always_comb begin
    read_data = '0;
    if (read_select3[0]) begin
      read_data = read_data | {48'd0, sample_rdata0};
    end
    if (read_select3[1]) begin
      read_data = read_data | {48'd0, sample_rdata1};
    end
    for (int b = 0; b < NUM_BINS; b++) begin
      if (read_select3[2+b]) begin
        read_data = read_data | bin_rdata[b];
      end
    end
  end

  // Hold the last read word on the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= '0;
    end else if (read3) begin
      bist_dout <= read_data;
    end
  end

endmodule
