// Sample input and ping-pong buffer

module mhd_sample_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stop,

  // Sample stream
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Sequencer side
  input  logic [1:0]  read_enable,
  input  logic [7:0]  read_address,
  input  logic [1:0]  capture_enable,
  input  logic        release_valid,
  input  logic        release_buffer,
  output logic [1:0]  buffer_full,
  output logic [7:0]  length0,
  output logic [7:0]  length1,
  output logic [15:0] sample_data0,
  output logic [15:0] sample_data1,
  output logic [7:0]  trunc_count,

  // BIST bus from the port register
  input  logic [1:0]  bist_select,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_din,
  input  logic [15:0] bist_bm,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren
);

  logic [11:0] entry_sample [2];
  logic        entry_last [2];
  logic        head;
  logic        tail;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic        write;
  logic        close;
  logic        truncate;
  logic        head_last;
  logic [11:0] head_sample;
  logic        write_target_free;

  logic        write_buffer;
  logic [7:0]  write_address;
  logic        discard;
  logic [1:0]  full_next;
  logic [7:0]  length [2];

  logic [1:0]  mem_select;
  logic [1:0]  mem_select_last;
  logic [7:0]  mem_addr;
  logic [15:0] mem_din;
  logic [15:0] mem_bm;
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [1:0]  bist_block;

  logic [1:0]  write_candidate;
  logic [1:0]  gate_enable;
  logic [1:0]  gated_clk;

  // Buffer two samples at the port
  assign push        = s_axis_tvalid && s_axis_tready;
  assign head_sample = entry_sample[head];
  assign head_last   = entry_last[head];

  always_ff @(posedge clk) begin
    if (push) begin
      entry_sample[tail] <= {s_axis_tdata[13:8], s_axis_tdata[5:0]};
      entry_last[tail]   <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= 1'b0;
      tail  <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        tail <= ~tail;
      end
      if (pop) begin
        head <= ~head;
      end
      count <= count_next;
    end
  end

  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // Drain into the fill buffer
  assign bist_block        = bist_select | mem_select | mem_select_last;
  assign write_target_free = !buffer_full[write_buffer] && !bist_block[write_buffer];
  assign pop               = (count != 2'd0) && !stop && (discard || write_target_free);
  assign write             = pop && !discard;
  assign close             = write && (head_last || write_address == 8'd255);
  assign truncate          = write && !head_last && write_address == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer  <= 1'b0;
      write_address <= 8'd0;
      discard       <= 1'b0;
      trunc_count   <= 8'd0;
    end else begin
      if (write) begin
        write_address <= close ? 8'd0 : write_address + 8'd1;
      end
      if (close) begin
        write_buffer <= ~write_buffer;
      end

      // Drop samples up to the next tlast after a truncated burst
      if (truncate) begin
        discard     <= 1'b1;
        trunc_count <= trunc_count + 8'd1;
      end else if (pop && discard && head_last) begin
        discard <= 1'b0;
      end
    end
  end

  // Record burst lengths as N-1
  always_ff @(posedge clk) begin
    if (close) begin
      length[write_buffer] <= write_address;
    end
  end

  assign length0 = length[0];
  assign length1 = length[1];

  // Track complete bursts
  always_comb begin
    full_next = buffer_full;
    if (close) begin
      full_next[write_buffer] = 1'b1;
    end
    if (release_valid) begin
      full_next[release_buffer] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
    end else begin
      buffer_full <= full_next;
    end
  end

  // Raise ready only with room for one sample more, because a sample can still
  // arrive in the cycle in which the stop rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !stop && count_next <= 2'd1 && !(full_next[0] && full_next[1]);
    end
  end

  // Register the BIST bus at the memories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_select      <= 2'b00;
      mem_select_last <= 2'b00;
      mem_men         <= 1'b0;
      mem_wen         <= 1'b0;
      mem_ren         <= 1'b0;
    end else begin
      mem_select      <= bist_select;
      mem_select_last <= mem_select;
      mem_men         <= bist_men;
      mem_wen         <= bist_wen;
      mem_ren         <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= bist_addr;
    mem_din  <= bist_din;
    mem_bm   <= bist_bm;
  end

  // Gate and access each memory
  for (genvar k = 0; k < 2; k++) begin : g_memory
    logic        functional_men;
    logic [15:0] sram_dout;
    logic [15:0] capture;

    assign write_candidate[k] = (count != 2'd0) && !discard && write_target_free && write_buffer == k;
    assign functional_men     = (write_candidate[k] || read_enable[k]) && !stop && !bist_block[k];

    // Keep the clock on for BIST whatever the stop does
    assign gate_enable[k] = (!stop && (write_candidate[k] || read_enable[k] || capture_enable[k])) || bist_block[k];

    mhd_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[k])
    );

    mhd_sram_256x16 u_sram (
      .clk       (gated_clk[k]),
      .men       (functional_men),
      .wen       (write_candidate[k]),
      .ren       (read_enable[k]),
      .addr      (write_candidate[k] ? write_address : read_address),
      .din       ({2'b00, head_sample[11:6], 2'b00, head_sample[5:0]}),
      .dout      (sram_dout),
      .bist_en   (mem_select[k]),
      .bist_men  (mem_men),
      .bist_wen  (mem_wen),
      .bist_ren  (mem_ren),
      .bist_addr (mem_addr),
      .bist_din  (mem_din),
      .bist_bm   (mem_bm)
    );

    always_ff @(posedge gated_clk[k]) begin
      capture <= sram_dout;
    end
  end

  assign sample_data0 = g_memory[0].capture;
  assign sample_data1 = g_memory[1].capture;

endmodule
