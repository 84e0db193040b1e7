// Limoges-MHD top-level testbench

// Bin count, top module and case folder, three bins unless defined
`ifndef MHD_NUM_BINS
`define MHD_NUM_BINS 3
`endif
`ifndef MHD_TOP
`define MHD_TOP mhd
`endif
`ifndef MHD_CASES
`define MHD_CASES "tests/cases/"
`endif

module mhd_tb;

  localparam int NUM_BINS = `MHD_NUM_BINS;
  localparam int BW = $clog2(NUM_BINS);
  localparam int NUM_MEMORIES = NUM_BINS + 2;
  localparam int BURST_LSB = 14 + BW;
  localparam int BURST_BITS = 24 - BURST_LSB;

  localparam logic [31:0] ID_VALUE = 32'h4D48_0100 | NUM_BINS;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_BIN_BASE    = 12'h004;
  localparam logic [11:0] ADDR_BIN_SPACING = 12'h008;
  localparam logic [11:0] ADDR_PENALTY     = 12'h00C;
  localparam logic [11:0] ADDR_LLR_SCALE   = 12'h010;
  localparam logic [11:0] ADDR_BURST_COUNT = 12'h014;
  localparam logic [11:0] ADDR_TRUNC_COUNT = 12'h018;

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_OFFSET_NS = 7.3891;

  typedef struct packed {
    logic [15:0] bin_base;
    logic [15:0] bin_spacing;
    logic [3:0]  penalty;
    logic [3:0]  llr_scale;
  } settings_t;

  localparam settings_t RESET_SETTINGS = '{
    bin_base:    16'((65536 - (NUM_BINS - 1) * 256) % 65536),
    bin_spacing: 16'h0200,
    penalty:     4'd6,
    llr_scale:   4'd4
  };

  localparam settings_t BOOT_SETTINGS = '{
    bin_base:    16'h0F11,
    bin_spacing: 16'h0323,
    penalty:     4'd11,
    llr_scale:   4'd9
  };

  // Ports
  logic                    clk = 1'b0;
  logic                    rst_n = 1'b1;
  logic [15:0]             s_axis_tdata = '0;
  logic                    s_axis_tvalid = 1'b0;
  logic                    s_axis_tlast = 1'b0;
  wire                     s_axis_tready;
  wire  [23:0]             llr_data;
  wire                     llr_valid;
  wire                     llr_last;
  logic                    llr_stop = 1'b0;
  logic                    pclk = 1'b0;
  logic                    presetn = 1'b1;
  logic [11:0]             apb_addr = '0;
  logic                    apb_sel = 1'b0;
  logic                    apb_enable = 1'b0;
  logic                    apb_write = 1'b0;
  logic [31:0]             apb_wdata = '0;
  wire  [31:0]             apb_rdata;
  wire                     apb_ready;
  wire                     apb_slverr;
  logic [NUM_MEMORIES-1:0] bist_en = '0;
  logic [7:0]              bist_addr = '0;
  logic [63:0]             bist_din = '0;
  logic [63:0]             bist_bm = '0;
  logic                    bist_men = 1'b0;
  logic                    bist_wen = 1'b0;
  logic                    bist_ren = 1'b0;
  wire  [63:0]             bist_dout;
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;
  logic [7:0]              scan_in = '0;
  wire  [7:0]              scan_out;

  `MHD_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .llr_data      (llr_data),
    .llr_valid     (llr_valid),
    .llr_last      (llr_last),
    .llr_stop      (llr_stop),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .bist_en       (bist_en),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_dout     (bist_dout),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run selection
  string       test_name = "";
  int unsigned seed = 1;
  real         period_ns = 7.2727;
  longint      watchdog_cycles = 300000;

  // Truncated bursts that the malformed run reaches, to set TRUNC_COUNT's bits 2 to 5
  localparam int TRUNC_TARGET = 40;

  // Failure report
  task automatic fail(input string message);
    $display("%0.3f ns, clk cycle %0d: FAIL in run %s: %s", $realtime, cycle, test_name, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_OFFSET_NS);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog, no end after %0d clk cycles (%0d records and %0d transfers outstanding)",
                     watchdog_cycles, expected_records.size(), sample_queue.size()));
    end
  end

  // Sample driver

  // Every process on the bench drives at the falling edge and samples there.
  // Outputs read at a falling edge belong to the current cycle, and values
  // assigned there are the inputs of the current cycle. The main sequence's
  // tasks therefore assign with = at that edge, since the design samples only
  // at the rising edge.
  logic [16:0] sample_queue[$];
  int          gap_rate = 0;
  bit          samples_paused = 1'b0;
  bit          tready_seen = 1'b0;
  longint      transfers_accepted = 0;
  longint      first_accept_cycle = -1;

  always @(negedge clk) begin
    bit accepted;
    bit holding;

    accepted = s_axis_tvalid && tready_seen;
    if (accepted) begin
      if (sample_queue.size() == 0) begin
        fail("sample accepted while the queue was empty");
      end
      void'(sample_queue.pop_front());
      transfers_accepted++;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
    end

    holding = s_axis_tvalid && !accepted && sample_queue.size() != 0;
    if (samples_paused) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= 16'($urandom);
      s_axis_tlast  <= 1'($urandom);
    end else if (holding) begin
      s_axis_tvalid <= 1'b1;
    end else if (sample_queue.size() != 0 && $urandom_range(999) >= gap_rate) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tlast, s_axis_tdata} <= sample_queue[0];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= 16'($urandom);
      s_axis_tlast  <= 1'($urandom);
    end

    tready_seen = s_axis_tready;
  end

  // LLR checker and stop driver

  logic [24:0] expected_records[$];
  longint      last_record_cycles[$];
  longint      records_received = 0;
  longint      bursts_received = 0;
  bit          report_bursts = 1'b1;

  bit          stop_hold = 1'b0;
  int          stop_random_rate = 0;
  int          stop_random_min = 1;
  int          stop_random_max = 1;
  int          stop_after_last = 0;
  int          stop_at_symbol = -1;
  int          stop_at_symbol_length = 0;
  int          stop_left = 0;
  longint      stop_cycles = 0;

  bit          stop_previous = 1'b0;
  bit          stop_registered = 1'b0;
  int          stop_valid_count = 0;
  logic [23:0] llr_data_previous = '0;
  bit          core_out_of_reset = 1'b0;
  bit          core_out_of_reset_previous = 1'b0;
  int          reset_low_cycles = 0;

  always @(negedge clk) begin
    bit          stop_now;
    logic [24:0] expected;

    // Check outputs under core reset
    if (rst_n) begin
      reset_low_cycles = 0;
    end else begin
      reset_low_cycles++;
    end
    if (reset_low_cycles >= 1) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready is 1 while rst_n is low");
      if (llr_valid !== 1'b0) fail("llr_valid is 1 while rst_n is low");
    end
    core_out_of_reset = rst_n && reset_low_cycles == 0;

    // Check the registered stop
    if (core_out_of_reset && core_out_of_reset_previous && stop_registered) begin
      if (llr_valid !== 1'b0) begin
        fail("llr_valid is 1 in the cycle after the registered stop was 1");
      end
      if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready is 1 in the cycle after the registered stop was 1");
      end
      if (llr_data !== llr_data_previous) begin
        fail($sformatf("llr_data changed under the registered stop, expected %06h seen %06h",
                       llr_data_previous, llr_data));
      end
    end

    // Compare the record
    if (llr_valid === 1'b1 && core_out_of_reset) begin
      if (expected_records.size() == 0) begin
        fail($sformatf("extra LLR record, seen last %0b data %06h", llr_last, llr_data));
      end
      expected = expected_records.pop_front();
      if ({llr_last, llr_data} !== expected) begin
        fail($sformatf("LLR record %0d: expected last %0b data %06h (llr %0d, k %0d, bin %0d, burst %0d), seen last %0b data %06h (llr %0d, k %0d, bin %0d, burst %0d)",
                       records_received, expected[24], expected[23:0],
                       $signed(expected[5:0]), expected[13:6], expected[BURST_LSB-1:14], expected[23:BURST_LSB],
                       llr_last, llr_data,
                       $signed(llr_data[5:0]), llr_data[13:6], llr_data[BURST_LSB-1:14], llr_data[23:BURST_LSB]));
      end
      records_received++;
      if (llr_last) begin
        bursts_received++;
        last_record_cycles.push_back(cycle);
        if (report_bursts) begin
          $display("%0.1f ns: burst %0d complete, bin %0d, %0d records received so far",
                   $realtime, llr_data[23:BURST_LSB], llr_data[BURST_LSB-1:14], records_received);
        end
      end
    end else if (llr_valid !== 1'b0 && core_out_of_reset) begin
      fail("llr_valid is unknown");
    end

    // Decide the stop for this cycle
    stop_now = stop_hold;
    if (stop_left > 0) begin
      stop_now = 1'b1;
      stop_left--;
    end

    // Count records under one stop
    if (stop_now) begin
      stop_cycles++;
      if (!stop_previous) begin
        stop_valid_count = 0;
      end
      if (llr_valid === 1'b1) begin
        stop_valid_count++;
      end
      if (stop_valid_count > 2) begin
        fail($sformatf("%0d records presented since llr_stop rose, at most 2 allowed", stop_valid_count));
      end
    end

    // Arm the next stop
    if (stop_left == 0) begin
      if (llr_valid === 1'b1 && llr_last === 1'b1 && stop_after_last > 0) begin
        stop_left = $urandom_range(stop_after_last, 1);
      end else if (llr_valid === 1'b1 && stop_at_symbol >= 0 && int'(llr_data[13:6]) == stop_at_symbol) begin
        stop_left = stop_at_symbol_length;
      end else if (stop_random_rate > 0 && $urandom_range(999) < stop_random_rate) begin
        stop_left = $urandom_range(stop_random_max, stop_random_min);
      end
    end

    llr_stop <= stop_now;
    stop_registered = stop_previous;
    stop_previous = stop_now;
    llr_data_previous = llr_data;
    core_out_of_reset_previous = core_out_of_reset;
  end

  // APB master and monitor

  bit apb_busy = 1'b0;
  bit apb_ready_previous = 1'b0;
  bit apb_access_at_edge = 1'b0;

  // Sample the master's phase at the rising edge, where it is stable
  always @(posedge pclk) apb_access_at_edge <= apb_sel && apb_enable;

  always @(negedge pclk) begin
    if (presetn === 1'b0 && apb_ready !== 1'b0) begin
      fail("apb_ready is 1 while presetn is low");
    end
    if (apb_ready !== 1'b1 && (apb_rdata !== 32'd0 || apb_slverr !== 1'b0)) begin
      fail($sformatf("apb_rdata %08h and apb_slverr %0b outside a ready cycle, expected 0", apb_rdata, apb_slverr));
    end
    if (apb_ready_previous && !apb_access_at_edge) begin
      fail("apb_ready was 1 outside an access phase");
    end
    apb_ready_previous = apb_ready;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr, input int max_cycles = 2);
    int access_cycles;

    wait (!apb_busy);
    apb_busy = 1'b1;

    // Setup phase
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = write ? data : $urandom;

    // Access phase
    @(negedge pclk);
    apb_enable = 1'b1;
    access_cycles = 1;
    if (apb_ready !== 1'b0) begin
      fail($sformatf("apb_ready is 1 in the first access cycle at address %03h", address));
    end
    do begin
      @(negedge pclk);
      access_cycles++;
      if (apb_ready !== 1'b1 && access_cycles >= max_cycles) begin
        fail($sformatf("apb_ready not 1 in access cycle %0d at address %03h", access_cycles, address));
      end
    end while (apb_ready !== 1'b1);
    rdata  = apb_rdata;
    slverr = apb_slverr;
    if (slverr && rdata !== 32'd0) begin
      fail($sformatf("error response at address %03h with data %08h, expected 0", address, rdata));
    end

    // Return to idle
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = 12'($urandom);
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit slverr);
    apb_access(1'b0, address, '0, rdata, slverr);
  endtask

  task automatic apb_write_data(input logic [11:0] address, input logic [31:0] data, output bit slverr);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, slverr);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit          slverr;
    apb_read(address, rdata, slverr);
    if (slverr) begin
      fail($sformatf("%s: read of %03h gave apb_slverr 1", what, address));
    end
    if (rdata !== expected) begin
      fail($sformatf("%s: read of %03h expected %08h seen %08h", what, address, expected, rdata));
    end
  endtask

  task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] data);
    bit slverr;
    apb_write_data(address, data, slverr);
    if (slverr) begin
      fail($sformatf("write of %08h to %03h gave apb_slverr 1", data, address));
    end
  endtask

  task automatic pclk_wait(input int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic clk_wait(input int count);
    repeat (count) @(negedge clk);
  endtask

  // BIST driver and monitor

  longint      bist_due[$];
  logic [63:0] bist_value[$];
  string       bist_label[$];
  string       bist_held_label = "";
  logic [63:0] bist_held = '0;
  bit          bist_holding = 1'b0;
  longint      bist_reads_checked = 0;

  logic [63:0] memory_model[NUM_MEMORIES][256];
  bit          memory_known[NUM_MEMORIES][256];

  always @(negedge clk) begin
    if (!rst_n) begin
      bist_holding = 1'b0;
      bist_due.delete();
      bist_value.delete();
      bist_label.delete();
    end else if (bist_due.size() != 0 && bist_due[0] == cycle) begin
      void'(bist_due.pop_front());
      bist_held = bist_value.pop_front();
      bist_held_label = bist_label.pop_front();
      bist_holding = 1'b1;
      bist_reads_checked++;
      if (bist_dout !== bist_held) begin
        fail($sformatf("bist_dout five cycles after the read of %s: expected %016h seen %016h",
                       bist_held_label, bist_held, bist_dout));
      end
    end else if (bist_holding && bist_dout !== bist_held) begin
      fail($sformatf("bist_dout did not hold the word read from %s: expected %016h seen %016h",
                     bist_held_label, bist_held, bist_dout));
    end
  end

  // Check the bench's own BIST stimulus against the select rule of the BIST port
  logic [NUM_MEMORIES-1:0] bist_en_history[3];
  logic                    bist_men_history[3];
  longint                  bist_select_changes = 0;

  always @(posedge clk) begin
    for (int i = 2; i > 0; i--) begin
      bist_en_history[i]  = bist_en_history[i-1];
      bist_men_history[i] = bist_men_history[i-1];
    end
    bist_en_history[0]  = bist_en;
    bist_men_history[0] = bist_men;
    if (cycle >= 2 && bist_en_history[1] !== bist_en_history[2]) begin
      bist_select_changes++;
      if (bist_men_history[0] !== 1'b0 || bist_men_history[1] !== 1'b0 || bist_men_history[2] !== 1'b0) begin
        fail($sformatf("bench error, bist_en changed from %b to %b with bist_men %b, %b, %b in the cycles before, of and after the change",
                       bist_en_history[2], bist_en_history[1],
                       bist_men_history[2], bist_men_history[1], bist_men_history[0]));
      end
    end
  end

  function automatic logic [63:0] memory_mask(input int memory);
    return memory < 2 ? 64'h0000_0000_0000_FFFF : '1;
  endfunction

  // Change the select with bist_men low in the cycle before, the cycle of the change and the cycle after
  task automatic bist_select(input logic [NUM_MEMORIES-1:0] select);
    @(negedge clk);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    @(negedge clk);
    bist_en = select;
    @(negedge clk);
  endtask

  task automatic bist_idle(input int count = 1);
    repeat (count) begin
      @(negedge clk);
      bist_men  = 1'b0;
      bist_wen  = 1'b0;
      bist_ren  = 1'b0;
      bist_addr = 8'($urandom);
      bist_din  = {$urandom, $urandom};
      bist_bm   = {$urandom, $urandom};
    end
  endtask

  task automatic bist_write(input logic [NUM_MEMORIES-1:0] select, input logic [7:0] address,
                            input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    bist_men  = 1'b1;
    bist_wen  = 1'b1;
    bist_ren  = 1'b0;
    bist_addr = address;
    bist_din  = data;
    bist_bm   = mask;
    for (int memory = 0; memory < NUM_MEMORIES; memory++) begin
      if (select[memory]) begin
        memory_model[memory][address] = ((memory_model[memory][address] & ~mask) | (data & mask)) & memory_mask(memory);
        if ((memory_mask(memory) & ~mask) == '0) begin
          memory_known[memory][address] = 1'b1;
        end
      end
    end
  endtask

  // Read a word and queue its expected value
  task automatic bist_read(input logic [7:0] address, input logic [63:0] expected, input string label = "");
    @(negedge clk);
    bist_men  = 1'b1;
    bist_wen  = 1'b0;
    bist_ren  = 1'b1;
    bist_addr = address;
    bist_din  = {$urandom, $urandom};
    bist_bm   = {$urandom, $urandom};
    bist_due.push_back(cycle + 5);
    bist_value.push_back(expected);
    bist_label.push_back(label == "" ? $sformatf("word %0d", address) : label);
  endtask

  function automatic int lowest_memory(input logic [NUM_MEMORIES-1:0] select);
    for (int memory = 0; memory < NUM_MEMORIES; memory++) begin
      if (select[memory]) return memory;
    end
    return -1;
  endfunction

  task automatic bist_read_model(input logic [NUM_MEMORIES-1:0] select, input logic [7:0] address);
    int memory = lowest_memory(select);
    if (!memory_known[memory][address]) begin
      fail($sformatf("bench error, memory %0d word %0d read before it was written", memory, address));
    end
    bist_read(address, memory_model[memory][address], $sformatf("memory %0d word %0d", memory, address));
  endtask

  task automatic bist_drain();
    bist_idle(1);
    wait (bist_due.size() == 0);
    @(negedge clk);
  endtask

  // Test vectors

  logic [31:0] case_config[0:1023];
  logic [16:0] case_input[0:32767];
  logic [24:0] case_output[0:32767];
  logic [63:0] case_store[0:2047];
  int          case_bursts;
  int          case_transfers;
  int          case_records;
  int          case_truncated;
  int          case_store_words;
  int          burst_first_transfer[256];
  int          burst_first_record[256];
  int          burst_records[256];

  settings_t   active_settings = RESET_SETTINGS;
  longint      bursts_since_reset = 0;
  longint      truncated_since_reset = 0;

  task automatic require_file(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("can't open %s", path));
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string prefix = {`MHD_CASES, name};
    int    transfer_sum = 0;
    int    record = 0;

    require_file({prefix, ".cfg"});
    require_file({prefix, ".in"});
    require_file({prefix, ".out"});
    foreach (case_config[i]) case_config[i] = '0;
    $readmemh({prefix, ".cfg"}, case_config);
    $readmemh({prefix, ".in"}, case_input);
    $readmemh({prefix, ".out"}, case_output);
    case_bursts      = int'(case_config[0]);
    case_transfers   = int'(case_config[1]);
    case_records     = int'(case_config[2]);
    case_truncated   = int'(case_config[3]);
    case_store_words = int'(case_config[4]);
    if (case_store_words != 0) begin
      require_file({prefix, ".store"});
      $readmemh({prefix, ".store"}, case_store);
    end

    // Check the file sizes against the header
    if (case_bursts < 1 || case_bursts > 200 || case_transfers > 32768 || case_records > 32768) begin
      fail($sformatf("case %s: header out of range (%0d bursts, %0d transfers, %0d records)",
                     name, case_bursts, case_transfers, case_records));
    end
    for (int burst = 0; burst < case_bursts; burst++) begin
      burst_first_transfer[burst] = transfer_sum;
      transfer_sum += int'(case_config[5 + 5 * burst + 4]);
      burst_first_record[burst] = record;
      while (record < case_records && !case_output[record][24]) record++;
      if (record >= case_records) begin
        fail($sformatf("case %s: burst %0d has no record with llr_last", name, burst));
      end
      record++;
      burst_records[burst] = record - burst_first_record[burst];
    end
    if (transfer_sum != case_transfers || record != case_records) begin
      fail($sformatf("case %s: bursts add up to %0d transfers and %0d records, header says %0d and %0d",
                     name, transfer_sum, record, case_transfers, case_records));
    end
    $display("%0.1f ns: loaded case %s, %0d bursts, %0d transfers, %0d records, %0d truncated",
             $realtime, name, case_bursts, case_transfers, case_records, case_truncated);
  endtask

  function automatic settings_t burst_settings(input int burst);
    settings_t settings;
    settings.bin_base    = case_config[5 + 5 * burst][15:0];
    settings.bin_spacing = case_config[5 + 5 * burst + 1][15:0];
    settings.penalty     = case_config[5 + 5 * burst + 2][3:0];
    settings.llr_scale   = case_config[5 + 5 * burst + 3][3:0];
    return settings;
  endfunction

  // Traffic

  task automatic wait_idle(input string what, input longint limit = 0);
    longint start = cycle;
    if (limit == 0) begin
      limit = 20000 + 8 * (expected_records.size() + sample_queue.size());
    end
    while (expected_records.size() != 0 || sample_queue.size() != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d records and %0d transfers still outstanding after %0d cycles, next record expected %07h",
                       what, expected_records.size(), sample_queue.size(), limit,
                       expected_records.size() != 0 ? expected_records[0] : 25'd0));
      end
    end
  endtask

  task automatic write_settings(input settings_t settings);
    $display("%0.1f ns: settings base %04h spacing %04h penalty %0d scale %0d",
             $realtime, settings.bin_base, settings.bin_spacing, settings.penalty, settings.llr_scale);
    if (settings.bin_base != active_settings.bin_base) apb_write_ok(ADDR_BIN_BASE, 32'(settings.bin_base));
    if (settings.bin_spacing != active_settings.bin_spacing) apb_write_ok(ADDR_BIN_SPACING, 32'(settings.bin_spacing));
    if (settings.penalty != active_settings.penalty) apb_write_ok(ADDR_PENALTY, 32'(settings.penalty));
    if (settings.llr_scale != active_settings.llr_scale) apb_write_ok(ADDR_LLR_SCALE, 32'(settings.llr_scale));
    active_settings = settings;

    // Wait out the crossing before the next burst's first sample
    pclk_wait(21);
  endtask

  // Write all four settings, whatever the register file holds
  task automatic write_every_setting(input settings_t settings);
    $display("%0.1f ns: writing base %04h spacing %04h penalty %0d scale %0d",
             $realtime, settings.bin_base, settings.bin_spacing, settings.penalty, settings.llr_scale);
    apb_write_ok(ADDR_BIN_BASE, 32'(settings.bin_base));
    apb_write_ok(ADDR_BIN_SPACING, 32'(settings.bin_spacing));
    apb_write_ok(ADDR_PENALTY, 32'(settings.penalty));
    apb_write_ok(ADDR_LLR_SCALE, 32'(settings.llr_scale));
    active_settings = settings;
  endtask

  task automatic queue_burst(input int burst, input int burst_offset);
    logic [24:0] record;
    for (int i = 0; i < int'(case_config[5 + 5 * burst + 4]); i++) begin
      sample_queue.push_back(case_input[burst_first_transfer[burst] + i]);
    end
    for (int i = 0; i < burst_records[burst]; i++) begin
      record = case_output[burst_first_record[burst] + i];
      record[23:BURST_LSB] = BURST_BITS'(record[23:BURST_LSB] + burst_offset);
      expected_records.push_back(record);
    end
  endtask

  // Queue every burst of a case, settling the settings between bursts that need new ones
  task automatic start_case(input string name, input int bursts = -1);
    int burst_offset;
    load_case(name);
    if (bursts < 0 || bursts > case_bursts) bursts = case_bursts;
    burst_offset = int'(bursts_since_reset % (1 << BURST_BITS));
    for (int burst = 0; burst < bursts; burst++) begin
      if (burst_settings(burst) != active_settings) begin
        wait_idle($sformatf("case %s before burst %0d", name, burst));
        write_settings(burst_settings(burst));
      end
      queue_burst(burst, burst_offset);
      bursts_since_reset++;
    end
    if (bursts == case_bursts) begin
      truncated_since_reset += case_truncated;
    end
  endtask

  task automatic run_case(input string name);
    longint records_before = records_received;
    start_case(name);
    wait_idle($sformatf("case %s", name));
    $display("%0.1f ns: case %s passed, %0d records matched", $realtime, name, records_received - records_before);
  endtask

  // Check that no record appears while nothing is expected
  task automatic check_quiet(input int count);
    longint records_before = records_received;
    clk_wait(count);
    if (records_received != records_before) begin
      fail("records appeared while none were expected");
    end
  endtask

  task automatic check_status(input string what);
    pclk_wait(22);
    apb_expect(ADDR_BURST_COUNT, 32'(bursts_since_reset % 65536), {what, ", BURST_COUNT"});
    apb_expect(ADDR_TRUNC_COUNT, 32'(truncated_since_reset % 256), {what, ", TRUNC_COUNT"});
    $display("%0.1f ns: %s, BURST_COUNT %0d and TRUNC_COUNT %0d as expected",
             $realtime, what, bursts_since_reset % 65536, truncated_since_reset % 256);
  endtask

  // Resets

  task automatic reset_all();
    $display("%0.1f ns: resetting both domains", $realtime);
    #1.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_wait(8);
    pclk_wait(4);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    bursts_since_reset = 0;
    truncated_since_reset = 0;
    active_settings = RESET_SETTINGS;
    pclk_wait(4);
  endtask

  // Reset both domains and change test_mode while both resets are low, as a
  // static input is changed. In test mode the resets bypass the synchronizers.
  task automatic reset_all_test_mode(input bit mode);
    $display("%0.1f ns: resetting both domains, test_mode %0b", $realtime, mode);
    #1.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_wait(2);
    test_mode = mode;
    clk_wait(6);
    pclk_wait(4);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    bursts_since_reset = 0;
    truncated_since_reset = 0;
    active_settings = RESET_SETTINGS;
    pclk_wait(4);
  endtask

  // Runs

  task automatic run_workload();
    longint first;
    longint final_last;
    int     burst_cycles;

    $display("workload: case workload with tvalid always 1 and no stop");
    run_case("workload");
    if (last_record_cycles.size() < 4) begin
      fail("too few bursts to measure the throughput");
    end
    first = last_record_cycles[1];
    final_last = last_record_cycles[last_record_cycles.size() - 1];
    burst_cycles = int'((final_last - first + last_record_cycles.size() - 3) / (last_record_cycles.size() - 2));
    $display("workload: %0d clk cycles from the end of burst 2 to the end of burst %0d",
             final_last - first, last_record_cycles.size());
    $display("FIGURE burst_cycles %0d", burst_cycles);
    if (burst_cycles > 540) begin
      fail($sformatf("throughput: %0d cycles a 256-symbol burst, at most 540 allowed", burst_cycles));
    end
    check_status("after workload");
  endtask

  task automatic run_lengths();
    $display("lengths: case lengths with random tvalid gaps and random stops");
    gap_rate = 250;
    stop_random_rate = 15;
    stop_random_min = 1;
    stop_random_max = 12;
    run_case("lengths");

    $display("lengths: case lengths again with tvalid always 1 and longer stops");
    gap_rate = 0;
    stop_random_rate = 4;
    stop_random_max = 80;
    run_case("lengths");
    check_status("after lengths");
  endtask

  task automatic run_penalty();
    $display("penalty: case penalty");
    gap_rate = 50;
    stop_random_rate = 3;
    stop_random_max = 5;
    run_case("penalty");
  endtask

  task automatic run_wrap();
    $display("wrap: case wrap, then case merge with the burst number running on");
    gap_rate = 100;
    stop_random_rate = 5;
    stop_random_max = 4;
    run_case("wrap");
    run_case("merge");
    check_status("after wrap and merge");
  endtask

  task automatic run_short();
    $display("short: case short with frequent short stops");
    stop_random_rate = 40;
    stop_random_max = 3;
    run_case("short");
    stop_random_rate = 0;
    $display("short: case short again, stopped after every burst");
    stop_after_last = 6;
    run_case("short");
    check_status("after short");
  endtask

  task automatic run_malformed();
    $display("malformed: case malformed");
    gap_rate = 100;
    run_case("malformed");
    check_status("after malformed");

    // Drive TRUNC_COUNT through bits 2 to 5, reading it after every replay
    $display("malformed: case malformed replayed with tvalid always 1 until %0d bursts were truncated", TRUNC_TARGET);
    gap_rate = 0;
    while (truncated_since_reset < TRUNC_TARGET) begin
      run_case("malformed");
      check_status($sformatf("after %0d truncated bursts", truncated_since_reset));
    end
  endtask

  task automatic run_scale();
    $display("scale: case scale");
    gap_rate = 100;
    stop_random_rate = 5;
    stop_random_max = 3;
    run_case("scale");
  endtask

  // Run one BIST sequence on the two sample buffers and one store
  task automatic bist_short_sequence(input int store);
    logic [NUM_MEMORIES-1:0] selects[3];
    logic [63:0]             data;
    selects[0] = NUM_MEMORIES'(1 << 0);
    selects[1] = NUM_MEMORIES'(1 << 1);
    selects[2] = NUM_MEMORIES'(1 << (2 + store));
    foreach (selects[i]) begin
      bist_select(selects[i]);
      for (int address = 0; address < 4; address++) begin
        data = {$urandom, $urandom};
        bist_write(selects[i], 8'(address * 37), data, '1);
      end
      for (int address = 0; address < 4; address++) begin
        bist_read_model(selects[i], 8'(address * 37));
      end
      bist_drain();
    end
    bist_select('0);
  endtask

  task automatic run_stop();
    longint      accepted_before;
    longint      cycles_before;
    longint      records_before;

    $display("stop: single-cycle stops");
    stop_random_rate = 30;
    stop_random_min = 1;
    stop_random_max = 1;
    run_case("reset");
    stop_random_rate = 0;

    $display("stop: a 300-cycle stop while samples fill");
    start_case("reset");
    accepted_before = transfers_accepted;
    wait (transfers_accepted >= accepted_before + 40);
    @(negedge clk);
    stop_left = 300;
    accepted_before = transfers_accepted;
    clk_wait(300);
    if (transfers_accepted > accepted_before + 3) begin
      fail($sformatf("%0d samples accepted during the long stop, at most 2 in flight allowed",
                     transfers_accepted - accepted_before));
    end
    $display("stop: %0d samples accepted during the long stop", transfers_accepted - accepted_before);
    wait_idle("long stop during fill");

    $display("stop: stops right after the last record of a burst");
    stop_after_last = 40;
    run_case("reset");
    stop_after_last = 0;

    $display("stop: stops in mid-burst and near the pass turn");
    stop_at_symbol = 128;
    stop_at_symbol_length = 3;
    start_case("reset");
    wait (bursts_received >= bursts_since_reset - 4);
    stop_at_symbol = 1;
    stop_at_symbol_length = 250;
    wait (bursts_received >= bursts_since_reset - 2);
    stop_at_symbol = 31;
    stop_at_symbol_length = 2;
    wait_idle("mid-burst stops");
    stop_at_symbol = -1;

    $display("stop: random stops of random length with input gaps");
    gap_rate = 200;
    stop_random_rate = 10;
    stop_random_min = 1;
    stop_random_max = 200;
    run_case("reset");
    stop_random_rate = 0;
    gap_rate = 0;

    $display("stop: APB read and write during a stop with traffic in flight");
    records_before = records_received;
    start_case("reset");
    wait (records_received > records_before + 100);
    @(negedge clk);
    stop_hold = 1'b1;
    cycles_before = cycle;
    apb_expect(ADDR_ID, ID_VALUE, "ID under stop");
    apb_write_ok(ADDR_BIN_SPACING, 32'(active_settings.bin_spacing));
    apb_expect(ADDR_BIN_SPACING, 32'(active_settings.bin_spacing), "BIN_SPACING under stop");
    $display("stop: APB accesses completed within %0d clk cycles of stop", cycle - cycles_before);
    clk_wait(20);
    stop_hold = 1'b0;
    wait_idle("APB under stop");

    $display("stop: BIST sequence during a stop with the detector idle");
    clk_wait(50);
    stop_hold = 1'b1;
    clk_wait(3);
    bist_short_sequence(1);
    stop_hold = 1'b0;
    $display("stop: %0d BIST reads checked under stop", bist_reads_checked);

    $display("stop: traffic after the BIST sequence");
    run_case("reset");
    $display("stop: %0d cycles of llr_stop in total", stop_cycles);
    check_status("after stop");
  endtask

  task automatic core_reset_pulse(input string what);
    $display("reset_core: asserting rst_n alone, %s", what);

    // Assert early in a cycle, so that the next falling edge shows whether the reset acted at once
    @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    samples_paused = 1'b1;
    clk_wait(3);
    sample_queue.delete();
    expected_records.delete();
    bursts_since_reset = 0;
    truncated_since_reset = 0;

    // Check the register file during the core reset
    apb_expect(ADDR_ID, ID_VALUE, "ID during the core reset");
    apb_expect(ADDR_PENALTY, 32'(active_settings.penalty), "PENALTY during the core reset");
    clk_wait(4);
  endtask

  // Release rst_n with a sample already waiting, then check when it is taken
  task automatic core_release_with_sample();
    longint release_cycle;
    load_case("reset");
    for (int burst = 0; burst < case_bursts; burst++) begin
      if (burst_settings(burst) != active_settings) fail("case reset must use the reset settings");
    end
    queue_burst(0, 0);
    @(negedge clk);
    samples_paused = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    first_accept_cycle = -1;
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      if (s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is 1 before rising edge %0d after rst_n rose", edge_number));
      end
      @(negedge clk);
    end
    wait (first_accept_cycle >= 0);
    $display("reset_core: first sample accepted at rising edge %0d after rst_n rose", first_accept_cycle - release_cycle);
    for (int burst = 1; burst < case_bursts; burst++) begin
      queue_burst(burst, 0);
    end
    bursts_since_reset = case_bursts;
    wait_idle("case reset after the core reset");
    $display("reset_core: case reset passed after the core reset");
  endtask

  task automatic run_reset_core();
    longint accepted_before;
    int     burst_in_fill;

    // Keep the input slower than the detector so that a fill is always in progress
    $display("reset_core: case reset with input gaps, interrupted in mid-output and mid-fill");
    gap_rate = 600;
    start_case("reset");
    wait (records_received >= burst_first_record[1] + burst_records[1] / 2);
    burst_in_fill = 0;
    while (burst_in_fill + 1 < case_bursts && burst_first_transfer[burst_in_fill + 1] <= transfers_accepted) begin
      burst_in_fill++;
    end
    if (transfers_accepted == burst_first_transfer[burst_in_fill] || sample_queue.size() == 0) begin
      fail("bench error, no burst in mid-fill at the core reset");
    end
    core_reset_pulse($sformatf("%0d records received, burst %0d filled up to sample %0d",
                               records_received, burst_in_fill, transfers_accepted - burst_first_transfer[burst_in_fill]));
    gap_rate = 0;
    core_release_with_sample();
    check_status("after the first core reset");

    $display("reset_core: case reset interrupted in the first fill");
    accepted_before = transfers_accepted;
    start_case("reset");
    wait (transfers_accepted >= accepted_before + 50);
    core_reset_pulse("during the first fill");
    core_release_with_sample();
    check_status("after the second core reset");

    $display("reset_core: case reset interrupted as the detection of its first burst starts");
    accepted_before = transfers_accepted;
    start_case("reset");
    wait (transfers_accepted >= accepted_before + burst_first_transfer[1]);
    clk_wait(2);
    core_reset_pulse("at the start of detection");
    core_release_with_sample();
    check_status("after the third core reset");

    run_test_mode_core();

    // Run the boot and core-reset settings checks in this run too, since
    // sign-off allows at most twelve runs
    run_reset_boot();
  endtask

  // In test mode the core reset follows rst_n: a pulse that no clk edge meets,
  // in mid-output, still discards the bursts and LLRs in the core
  task automatic run_test_mode_core();
    longint records_before;

    reset_all_test_mode(1'b1);
    $display("reset_core: test mode, case reset interrupted in mid-output by an rst_n pulse between two clk edges");
    gap_rate = 0;
    records_before = records_received;
    start_case("reset");
    wait (records_received >= records_before + burst_first_record[1] + burst_records[1] / 2);

    // The pulse lies between a rising and the next falling edge. The sample
    // taken at the rising edge before it is accepted, and none after it.
    @(posedge clk);
    #1.0;
    samples_paused = 1'b1;
    rst_n = 1'b0;
    #1.5;
    rst_n = 1'b1;
    @(posedge clk);
    $display("%0.1f ns: rst_n pulsed with %0d records received, %0d outstanding",
             $realtime, records_received, expected_records.size());
    sample_queue.delete();
    expected_records.delete();
    bursts_since_reset = 0;
    truncated_since_reset = 0;
    check_quiet(600);
    samples_paused = 1'b0;
    run_case("reset");
    check_status("test mode after the rst_n pulse");

    reset_all_test_mode(1'b0);
    $display("reset_core: test mode left, case reset");
    run_case("reset");
    check_status("after test mode");
  endtask

  task automatic run_reset_apb();
    logic [31:0] rdata;
    int          last_burst;
    int          access_cycles;

    $display("reset_apb: case penalty, presetn asserted during its last burst");
    start_case("penalty");
    last_burst = case_bursts - 1;
    if (active_settings == RESET_SETTINGS) begin
      fail("case penalty must end with settings other than the reset values");
    end
    wait (expected_records.size() < burst_records[last_burst] - 10);

    // Abandon an APB read in progress
    wait (!apb_busy);
    apb_busy = 1'b1;
    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = ADDR_PENALTY;
    @(negedge pclk);
    apb_enable = 1'b1;
    #3.7;
    presetn = 1'b0;
    $display("%0.1f ns: presetn asserted with %0d records outstanding", $realtime, expected_records.size());
    pclk_wait(3);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    pclk_wait(5);

    // Read in the first pclk cycle after release
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_addr   = ADDR_PENALTY;
    presetn    = 1'b1;
    @(negedge pclk);
    apb_enable = 1'b1;
    access_cycles = 1;
    do begin
      @(negedge pclk);
      access_cycles++;
      if (access_cycles > 8) fail("read after the APB reset gave no apb_ready in 8 access cycles");
    end while (apb_ready !== 1'b1);
    rdata = apb_rdata;
    if (apb_slverr !== 1'b0 || rdata !== 32'(RESET_SETTINGS.penalty)) begin
      fail($sformatf("read in the first cycle after presetn rose: expected PENALTY %0d with no error, seen %08h error %0b",
                     RESET_SETTINGS.penalty, rdata, apb_slverr));
    end
    $display("reset_apb: read in the first cycle after release returned PENALTY %0d in %0d access cycles",
             rdata, access_cycles);
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_busy = 1'b0;
    active_settings = RESET_SETTINGS;

    wait_idle("case penalty across the APB reset");
    $display("reset_apb: case penalty completed across the APB reset");
    apb_expect(ADDR_BIN_BASE, 32'(RESET_SETTINGS.bin_base), "BIN_BASE after the APB reset");
    apb_expect(ADDR_BIN_SPACING, 32'(RESET_SETTINGS.bin_spacing), "BIN_SPACING after the APB reset");
    apb_expect(ADDR_LLR_SCALE, 32'(RESET_SETTINGS.llr_scale), "LLR_SCALE after the APB reset");

    pclk_wait(20);
    $display("reset_apb: case reset with the reset settings");
    run_case("reset");
    check_status("after the APB reset");

    run_test_mode_apb();

    // Run the status checks after presetn in this run too, since sign-off
    // allows at most twelve runs
    run_reset_status();
  endtask

  // In test mode the APB reset follows presetn: the register file works while
  // presetn is high and returns to its reset values under a presetn pulse that
  // no pclk edge meets
  task automatic run_test_mode_apb();
    settings_t settings;

    reset_all_test_mode(1'b1);
    $display("reset_apb: test mode, APB accesses with presetn high");
    check_all_registers(RESET_SETTINGS, "test mode after reset");
    settings = '{bin_base: 16'h2468, bin_spacing: 16'h0300, penalty: 4'd5, llr_scale: 4'd7};
    write_settings(settings);
    check_all_registers(settings, "test mode after writes");
    $display("reset_apb: test mode, case reset with the written settings");
    start_case("reset");
    wait_idle("case reset in test mode");
    check_status("test mode after case reset");

    $display("reset_apb: test mode, presetn pulsed between two pclk edges");
    @(negedge pclk);
    #3.0;
    presetn = 1'b0;
    #4.0;
    presetn = 1'b1;
    active_settings = RESET_SETTINGS;
    pclk_wait(2);
    check_all_registers(RESET_SETTINGS, "test mode after a presetn pulse between pclk edges");
    pclk_wait(20);
    run_case("reset");
    check_status("test mode after the presetn pulse");

    reset_all_test_mode(1'b0);
    $display("reset_apb: test mode left, case reset");
    run_case("reset");
    check_status("after test mode");
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] mask, input string name);
    logic [31:0] patterns[$];
    patterns = {32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      patterns.push_back(32'd1 << bit_index);
      patterns.push_back(~(32'd1 << bit_index));
    end
    foreach (patterns[i]) begin
      apb_write_ok(address, patterns[i]);
      apb_expect(address, patterns[i] & mask, $sformatf("%s after writing %08h", name, patterns[i]));
    end
    $display("apb: %s write and read-back of %0d patterns", name, patterns.size());
  endtask

  task automatic check_all_registers(input settings_t settings, input string what);
    apb_expect(ADDR_ID, ID_VALUE, {what, ", ID"});
    apb_expect(ADDR_BIN_BASE, 32'(settings.bin_base), {what, ", BIN_BASE"});
    apb_expect(ADDR_BIN_SPACING, 32'(settings.bin_spacing), {what, ", BIN_SPACING"});
    apb_expect(ADDR_PENALTY, 32'(settings.penalty), {what, ", PENALTY"});
    apb_expect(ADDR_LLR_SCALE, 32'(settings.llr_scale), {what, ", LLR_SCALE"});
    apb_expect(ADDR_BURST_COUNT, 32'(bursts_since_reset % 65536), {what, ", BURST_COUNT"});
    apb_expect(ADDR_TRUNC_COUNT, 32'(truncated_since_reset % 256), {what, ", TRUNC_COUNT"});
  endtask

  task automatic run_apb();
    logic [31:0] rdata;
    bit          slverr;
    logic [11:0] unmapped[$];
    settings_t   settings;

    $display("apb: reset values");
    check_all_registers(RESET_SETTINGS, "reset value");

    check_register(ADDR_BIN_BASE, 32'h0000_FFFF, "BIN_BASE");
    check_register(ADDR_BIN_SPACING, 32'h0000_FFFF, "BIN_SPACING");
    check_register(ADDR_PENALTY, 32'h0000_000F, "PENALTY");
    check_register(ADDR_LLR_SCALE, 32'h0000_000F, "LLR_SCALE");

    // Leave distinct values in every RW register
    settings = '{bin_base: 16'h1234, bin_spacing: 16'h0357, penalty: 4'd9, llr_scale: 4'd13};
    apb_write_ok(ADDR_BIN_BASE, 32'hDEAD_1234);
    apb_write_ok(ADDR_BIN_SPACING, 32'h0000_0357);
    apb_write_ok(ADDR_PENALTY, 32'hFFFF_FFF9);
    apb_write_ok(ADDR_LLR_SCALE, 32'h0000_000D);
    check_all_registers(settings, "after the RW patterns");

    $display("apb: address bits 1..0 ignored");
    apb_expect(ADDR_PENALTY | 12'h3, 32'd9, "PENALTY at byte offset 3");
    apb_write_ok(ADDR_PENALTY | 12'h2, 32'd7);
    apb_expect(ADDR_PENALTY | 12'h1, 32'd7, "PENALTY written at byte offset 2");
    apb_write_ok(ADDR_PENALTY, 32'd9);

    $display("apb: writes to read-only registers");
    begin
      logic [11:0] read_only[3] = '{ADDR_ID, ADDR_BURST_COUNT, ADDR_TRUNC_COUNT};
      foreach (read_only[i]) begin
        apb_write_data(read_only[i], 32'hFFFF_FFFF, slverr);
        if (!slverr) fail($sformatf("write to read-only register %03h gave no apb_slverr", read_only[i]));
        apb_write_data(read_only[i], 32'h0000_0001, slverr);
        if (!slverr) fail($sformatf("write to read-only register %03h gave no apb_slverr", read_only[i]));
      end
    end
    check_all_registers(settings, "after writes to read-only registers");

    $display("apb: unmapped addresses");
    unmapped = {12'h01C, 12'h020, 12'h024, 12'h040, 12'h0FC, 12'h100, 12'h104, 12'h400, 12'h800, 12'hFFC};
    repeat (6) unmapped.push_back(12'h01C + 12'($urandom_range(1000)) * 4);
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], rdata, slverr);
      if (!slverr || rdata !== 32'd0) begin
        fail($sformatf("read of unmapped address %03h: expected apb_slverr 1 and data 0, seen %0b and %08h",
                       unmapped[i], slverr, rdata));
      end
      apb_write_data(unmapped[i], {$urandom}, slverr);
      if (!slverr) fail($sformatf("write to unmapped address %03h gave no apb_slverr", unmapped[i]));
    end
    check_all_registers(settings, "after unmapped accesses");
    active_settings = settings;

    $display("apb: status counts after traffic");
    run_case("malformed");
    check_status("after malformed");
    run_case("short");
    check_status("after malformed and short");

    // Poll BURST_COUNT while bursts complete
    $display("apb: BURST_COUNT polled during case reset");
    start_case("reset");
    while (expected_records.size() != 0) begin
      longint lower;
      longint upper;
      longint low_cycle;
      apb_read(ADDR_BURST_COUNT, rdata, slverr);
      upper = bursts_received;
      low_cycle = cycle - longint'(23.0 * PCLK_PERIOD_NS / period_ns);
      lower = 0;
      foreach (last_record_cycles[i]) if (last_record_cycles[i] < low_cycle) lower++;
      if (slverr || rdata < 32'(lower) || rdata > 32'(upper)) begin
        fail($sformatf("BURST_COUNT read %0d during traffic, expected %0d to %0d", rdata, lower, upper));
      end
      pclk_wait(int'($urandom_range(40, 5)));
    end
    wait_idle("case reset");
    check_all_registers(active_settings, "after traffic");
  endtask

  // Boot with the settings written while rst_n is held, and present a burst
  // of case boot a given number of clk cycles after rst_n rises, or waiting
  // at the release for a delay of 0
  task automatic boot_with_burst(input int burst, input int delay);
    longint release_cycle;

    // Hold both resets, then release presetn alone
    @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    samples_paused = 1'b1;
    clk_wait(8);
    pclk_wait(4);
    @(negedge pclk);
    presetn = 1'b1;
    bursts_since_reset = 0;
    truncated_since_reset = 0;
    active_settings = RESET_SETTINGS;

    // Write all four settings from the fifth pclk cycle after the release
    pclk_wait(4);
    write_every_setting(BOOT_SETTINGS);
    if (burst_settings(burst) != BOOT_SETTINGS) begin
      fail($sformatf("case boot burst %0d must use the boot settings", burst));
    end

    // Release rst_n 40 pclk cycles after the last write's apb_ready cycle
    queue_burst(burst, -burst);
    pclk_wait(39);
    if (delay == 0) begin
      samples_paused = 1'b0;
    end
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    first_accept_cycle = -1;

    // Present the first sample for acceptance at rising edge delay
    if (delay != 0) begin
      wait (cycle == release_cycle + delay - 1);
      #1.0;
      samples_paused = 1'b0;
    end
    wait (first_accept_cycle >= 0);
    bursts_since_reset = 1;
    wait_idle($sformatf("case boot burst %0d after the boot", burst));
    $display("reset_boot: burst %0d of %0d symbols, first sample accepted at rising edge %0d after rst_n rose, detected with the written settings",
             burst, burst_records[burst], first_accept_cycle - release_cycle);
  endtask

  // Assert rst_n alone with one configuration in force, write all four
  // settings while it is low and release it with the next burst waiting
  task automatic core_reset_with_writes(input int burst);
    int write_delay;
    int release_delay;

    write_delay = $urandom_range(10, 2);
    release_delay = $urandom_range(60, 25);
    $display("reset_boot: rst_n asserted, settings of burst %0d written %0d pclk cycles later, rst_n released %0d pclk cycles after the last write with a %0d-symbol burst waiting",
             burst, write_delay, release_delay, burst_records[burst]);

    // Assert rst_n early in a cycle
    @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    bursts_since_reset = 0;
    truncated_since_reset = 0;

    // Write while the core is held
    pclk_wait(write_delay - 1);
    write_every_setting(burst_settings(burst));
    queue_burst(burst, -burst);

    // Release with the burst waiting
    pclk_wait(release_delay - 1);
    @(negedge clk);
    rst_n = 1'b1;
    bursts_since_reset = 1;
    wait_idle($sformatf("case settings burst %0d after the core reset", burst));
  endtask

  task automatic run_reset_boot();
    $display("reset_boot: boot with the settings written while rst_n is held, case boot burst 0 waiting at the release");
    load_case("boot");
    boot_with_burst(0, 0);

    $display("reset_boot: the same boot with the first sample presented for rising edges 4 to %0d after rst_n rises", case_bursts + 2);
    for (int burst = 1; burst < case_bursts; burst++) begin
      boot_with_burst(burst, burst + 3);
    end
    check_status("after the boots");

    $display("reset_boot: case settings, burst 0 with its settings in force before any core reset");
    load_case("settings");
    write_every_setting(burst_settings(0));
    pclk_wait(21);
    queue_burst(0, int'(bursts_since_reset));
    bursts_since_reset++;
    wait_idle("case settings burst 0");

    $display("reset_boot: case settings, all four settings changed while rst_n is low before each later burst");
    for (int burst = 1; burst < case_bursts; burst++) begin
      core_reset_with_writes(burst);
    end
    $display("reset_boot: %0d bursts of case settings detected with the settings written during the core reset", case_bursts - 1);
    check_status("after case settings");

    check_back_to_back("boot", 10);
  endtask

  // Replay a case of equal bursts back to back and check the schedule. Each
  // forward pass follows the previous backward pass without a gap, and no
  // earlier than 32 cycles after that pass started, so the last records of
  // two bursts of N symbols lie N + max(N, 32) cycles apart.
  task automatic check_back_to_back(input string name, input int replays);
    int first;
    int length;
    int interval;

    $display("reset_boot: case %s replayed %0d times back to back, with tvalid always 1 and no stop", name, replays);
    load_case(name);
    length = burst_records[0];
    for (int burst = 1; burst < case_bursts; burst++) begin
      if (burst_records[burst] != length) fail($sformatf("case %s must hold bursts of one length", name));
    end
    interval = length + (length > 32 ? length : 32);
    gap_rate = 0;
    first = last_record_cycles.size();
    repeat (replays) start_case(name);
    wait_idle($sformatf("case %s back to back", name));

    // Check from the third burst on, when the next burst is always complete in time
    for (int burst = first + 2; burst < last_record_cycles.size(); burst++) begin
      if (last_record_cycles[burst] - last_record_cycles[burst - 1] != interval) begin
        fail($sformatf("burst %0d of the stream ended %0d cycles after the one before, expected %0d with no gap between the passes",
                       burst - first, last_record_cycles[burst] - last_record_cycles[burst - 1], interval));
        break;
      end
    end
    $display("reset_boot: %0d bursts back to back, each ended %0d cycles after the one before",
             last_record_cycles.size() - first, interval);
  endtask

  // Read a status register back to back from the release of presetn on. It
  // reads 0 until the crossing refills it, within 23 pclk cycles after
  // presetn rises, and then the current count, which the core reached more
  // than 20 pclk cycles before.
  task automatic presetn_status_reads(input logic [11:0] address, input string name);
    localparam int READS = 12;
    longint      count;
    logic [31:0] rdata;
    int          since_release;
    int          setup_cycle;
    int          access_cycles;
    bit          refilled;

    $display("reset_status: presetn asserted alone, case status, %s read back to back after the release", name);

    // Assert presetn between two pclk edges with no access in progress
    wait (!apb_busy);
    apb_busy = 1'b1;
    @(negedge pclk);
    #3.7;
    presetn = 1'b0;
    active_settings = RESET_SETTINGS;

    // Complete three more bursts, then wait 50 pclk cycles
    run_case("status");
    count = address == ADDR_BURST_COUNT ? bursts_since_reset : truncated_since_reset;
    pclk_wait(50);

    // Set up the first read in the release cycle
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = address;
    presetn    = 1'b1;
    since_release = 0;
    refilled = 1'b0;
    for (int read = 0; read < READS; read++) begin
      setup_cycle = since_release;

      // Access phase
      @(negedge pclk);
      since_release++;
      apb_enable = 1'b1;
      access_cycles = 1;
      if (apb_ready !== 1'b0) begin
        fail($sformatf("%s read %0d: apb_ready is 1 in the first access cycle", name, read));
      end
      do begin
        @(negedge pclk);
        since_release++;
        access_cycles++;
        if (access_cycles > 8) fail($sformatf("%s read %0d gave no apb_ready in 8 access cycles", name, read));
      end while (apb_ready !== 1'b1);
      rdata = apb_rdata;

      // Check 0 before the refill, the current count from then on
      if (apb_slverr !== 1'b0) begin
        fail($sformatf("%s read %0d gave apb_slverr 1", name, read));
      end
      if (rdata === 32'(count)) begin
        refilled = 1'b1;
      end else if (rdata !== 32'd0 || refilled || since_release >= 23) begin
        fail($sformatf("%s read %0d, set up %0d pclk cycles after presetn rose, apb_ready %0d cycles after: expected %s%0d, seen %0d",
                       name, read, setup_cycle, since_release,
                       (refilled || since_release >= 23) ? "" : "0 or ", count, rdata));
      end
      $display("reset_status: %s read set up %0d pclk cycles after presetn rose returned %0d",
               name, setup_cycle, rdata);

      // Set up the next read in the cycle after apb_ready
      @(negedge pclk);
      since_release++;
      apb_enable = 1'b0;
      if (read == READS - 1) begin
        apb_sel = 1'b0;
      end
    end
    apb_busy = 1'b0;
  endtask

  task automatic run_reset_status();
    $display("reset_status: case status, then BURST_COUNT and TRUNC_COUNT");
    run_case("status");
    check_status("after case status");
    presetn_status_reads(ADDR_BURST_COUNT, "BURST_COUNT");
    presetn_status_reads(ADDR_TRUNC_COUNT, "TRUNC_COUNT");
    check_status("after both APB resets");
  endtask

  // Write and read back every memory
  task automatic bist_memory_test();
    logic [7:0]  addresses[$];
    logic [63:0] data;
    logic [63:0] mask;

    addresses = {8'h00, 8'h01, 8'h02, 8'h55, 8'hAA, 8'h7F, 8'h80, 8'hFE, 8'hFF};
    repeat (4) addresses.push_back(8'($urandom));
    for (int memory = 0; memory < NUM_MEMORIES; memory++) begin
      logic [NUM_MEMORIES-1:0] select = NUM_MEMORIES'(1 << memory);
      bist_select(select);

      // Fill with all ones, all zeros and random words
      foreach (addresses[i]) bist_write(select, addresses[i], '1, '1);
      foreach (addresses[i]) bist_read_model(select, addresses[i]);
      foreach (addresses[i]) bist_write(select, addresses[i], '0, '1);
      foreach (addresses[i]) bist_read_model(select, addresses[i]);
      foreach (addresses[i]) bist_write(select, addresses[i], {$urandom, $urandom}, '1);
      foreach (addresses[i]) bist_read_model(select, addresses[i]);

      // Write through random and walking bit masks
      foreach (addresses[i]) begin
        data = {$urandom, $urandom};
        mask = i < 64 ? 64'd1 << (i * 5 % 64) : {$urandom, $urandom};
        bist_write(select, addresses[i], data, mask);
        bist_write(select, addresses[i], ~data, {$urandom, $urandom});
      end
      bist_idle(2);
      foreach (addresses[i]) bist_read_model(select, addresses[i]);

      // Read back to back in reverse order
      for (int i = addresses.size() - 1; i >= 0; i--) bist_read_model(select, addresses[i]);
      bist_drain();
      bist_idle(6);
      $display("bist: memory %0d passed, %0d reads checked so far", memory, bist_reads_checked);
    end

    // Write two memories at once, then read the lower one with both selected
    begin
      logic [NUM_MEMORIES-1:0] pair = NUM_MEMORIES'((1 << 2) | (1 << 4));
      logic [NUM_MEMORIES-1:0] pair16 = NUM_MEMORIES'(3);
      bist_select(pair);
      bist_write(pair, 8'h33, 64'h0123_4567_89AB_CDEF, '1);
      bist_select(NUM_MEMORIES'(1 << 4));
      bist_write(NUM_MEMORIES'(1 << 4), 8'h34, 64'hFEDC_BA98_7654_3210, '1);
      bist_read_model(NUM_MEMORIES'(1 << 4), 8'h33);
      bist_select(NUM_MEMORIES'(1 << 2));
      bist_write(NUM_MEMORIES'(1 << 2), 8'h34, 64'h0F0F_0F0F_F0F0_F0F0, '1);
      bist_read_model(NUM_MEMORIES'(1 << 2), 8'h33);
      bist_select(pair);
      bist_read_model(pair, 8'h34);
      bist_select(pair16);
      bist_write(pair16, 8'h10, 64'hFFFF_FFFF_FFFF_5AA5, '1);
      bist_read_model(pair16, 8'h10);
      bist_select(NUM_MEMORIES'(2));
      bist_read_model(NUM_MEMORIES'(2), 8'h10);
      bist_drain();
      bist_select('0);
      $display("bist: two selects at once passed");
    end
  endtask

  // Fill every memory, leave all of them deselected with the detector idle, then read every word back
  task automatic bist_retention_test();
    for (int memory = 0; memory < NUM_MEMORIES; memory++) begin
      logic [NUM_MEMORIES-1:0] select = NUM_MEMORIES'(1 << memory);
      bist_select(select);
      for (int address = 0; address < 256; address++) begin
        bist_write(select, 8'(address), {$urandom, $urandom}, '1);
      end
    end
    bist_select('0);
    bist_idle(100);

    for (int memory = 0; memory < NUM_MEMORIES; memory++) begin
      logic [NUM_MEMORIES-1:0] select = NUM_MEMORIES'(1 << memory);
      bist_select(select);
      for (int address = 0; address < 256; address++) begin
        bist_read_model(select, 8'(address));
      end
      bist_drain();
      $display("bist: memory %0d kept all 256 words while deselected, %0d reads checked so far",
               memory, bist_reads_checked);
    end
    bist_select('0);
  endtask

  task automatic bist_check_stores();
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      logic [NUM_MEMORIES-1:0] select = NUM_MEMORIES'(1 << (2 + bin));
      bist_select(select);
      for (int word = 0; word < case_store_words; word++) begin
        bist_read(8'(word), case_store[bin * case_store_words + word], $sformatf("store of bin %0d word %0d", bin, word));
        if ($urandom_range(3) == 0) bist_idle(1);
      end
      bist_drain();
      $display("bist: store of bin %0d matches, %0d words", bin, case_store_words);
    end
    bist_select('0);
  endtask

  task automatic run_bist();
    longint records_before;

    $display("bist: write and read-back of all memories");
    bist_memory_test();

    $display("bist: every word of every memory kept across select changes and idle cycles");
    bist_retention_test();

    $display("bist: case store, then its forward-metric stores read through BIST");
    run_case("store");
    if (case_store_words == 0) fail("case store has no store file");
    clk_wait(10);
    bist_check_stores();

    $display("bist: a stop held during a BIST sequence");
    stop_hold = 1'b1;
    clk_wait(2);
    bist_short_sequence(NUM_BINS - 1);
    stop_hold = 1'b0;

    $display("bist: case wrap after BIST");
    run_case("wrap");

    $display("bist: a burst arriving during BIST waits for bist_en to clear");
    bist_select(NUM_MEMORIES'(1 << 2));
    start_case("store");
    records_before = records_received;
    clk_wait(600);
    if (records_received != records_before) begin
      fail("records appeared while bist_en was set");
    end
    for (int address = 0; address < 16; address++) begin
      bist_write(NUM_MEMORIES'(1 << 2), 8'(address), {$urandom, $urandom}, '1);
    end
    for (int address = 0; address < 16; address++) begin
      bist_read_model(NUM_MEMORIES'(1 << 2), 8'(address));
    end
    bist_drain();
    bist_select('0);
    wait_idle("case store after BIST");
    $display("bist: the burst held during BIST was detected correctly");
    check_status("after BIST");
  endtask

  task automatic run_test();
    case (test_name)
      "workload":     run_workload();
      "lengths":      run_lengths();
      "penalty":      run_penalty();
      "wrap":         run_wrap();
      "short":        run_short();
      "stop":         run_stop();
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      "apb":          run_apb();
      "bist":         run_bist();
      "malformed":    run_malformed();
      "scale":        run_scale();
      "reset_boot":   run_reset_boot();
      "reset_status": run_reset_status();
      default:        fail($sformatf("unknown run '%s'", test_name));
    endcase
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("run %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);

    reset_all();
    run_test();

    // Check that nothing more arrives
    stop_random_rate = 0;
    stop_after_last = 0;
    stop_at_symbol = -1;
    stop_hold = 1'b0;
    check_quiet(1000);
    $display("run %s: %0d records and %0d bursts matched, %0d BIST reads checked, %0d bist_en changes, %0d stop cycles",
             test_name, records_received, bursts_received, bist_reads_checked, bist_select_changes, stop_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
