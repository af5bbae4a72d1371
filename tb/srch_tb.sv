// ============================================================================
// srch_tb.sv : Self-checking testbench of the pilot searcher top
// ============================================================================
module srch_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int STREAM_MAX   = 65536;
  localparam int COMMAND_MAX  = 512;
  localparam int SEARCH_MAX   = 16384;
  localparam int TRACK_MAX    = 1024;
  localparam int DWELL_MAX    = 64;
  localparam int FINGERS      = 8;

  // A sweep starts within 160 cycles of its segment's end and takes
  // ceil(512 / floor(LANES / 2)) passes of 544 cycles. A dwell's reports are
  // all due REPORT_SLOTS samples after it ends, at any lane count.
  localparam int SWEEP_PASSES = (512 + srch_pkg::LANES / 2 - 1) / (srch_pkg::LANES / 2);
  localparam int SWEEP_CYCLES = SWEEP_PASSES * 544 + 160;
  localparam int SWEEP_SLOTS  = (SWEEP_CYCLES + 11) / 12;
  localparam int REPORT_SLOTS = SWEEP_SLOTS + 80;

  localparam int OP_WRITE        = 1;
  localparam int OP_READ         = 2;
  localparam int OP_WRITE_STRB   = 3;
  localparam int OP_READY        = 4;
  localparam int OP_CORE_RESET   = 5;
  localparam int OP_CFG_RESET    = 6;
  localparam int OP_TRST         = 7;
  localparam int OP_TAP_IR       = 8;
  localparam int OP_MBIST_STAT   = 9;
  localparam int OP_GAIN         = 10;
  localparam int OP_DROPS        = 11;
  localparam int OP_FPOS         = 12;
  localparam int OP_SWEEP        = 13;
  localparam int OP_SEQUENCE     = 14;
  localparam int OP_IDCODE       = 15;
  localparam int OP_NOSYNC_VALID = 16;
  localparam int OP_STATUS_RESET = 17;
  localparam int OP_REALIGN      = 18;
  localparam int OP_TRACK_START  = 19;
  localparam int OP_MBIST_SWEEP  = 20;

  localparam int SEQ_AXI_CASES    = 1;
  localparam int SEQ_RESET_CYCLES = 2;
  localparam int SEQ_BOUNDARY     = 3;
  localparam int SEQ_MBIST_CUTS   = 4;

  // Cycles that a sequence adds to the watchdog
  localparam longint SEQ_BOUNDARY_CYCLES = 1200000;
  localparam longint STATUS_RESET_CYCLES = 40000;
  localparam longint REALIGN_CYCLES      = 150000;
  localparam longint MBIST_SWEEP_CYCLES  = 110000;

  // The sequencer's dwell boundary falls BOUNDARY_LEAD cycles before the last
  // sample of its segment is driven: four register stages after the odd
  // sample of chip 511, which comes three samples before the last. Each
  // sweep around it must see both of its outcomes, so a boundary that moved
  // would fail the sweep rather than pass unseen.
  localparam int BOUNDARY_LEAD = 32;
  localparam int SWEEP_POINTS  = 12;
  localparam int MBIST_CYCLES  = 10000;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_DWELL   = 12'h008;
  localparam logic [11:0] REG_THRESH  = 12'h00C;
  localparam logic [11:0] REG_AGC     = 12'h010;
  localparam logic [11:0] REG_TRACK   = 12'h014;
  localparam logic [11:0] REG_LOCK    = 12'h018;
  localparam logic [11:0] REG_COMMIT  = 12'h01C;
  localparam logic [11:0] REG_FINGER  = 12'h020;
  localparam logic [11:0] REG_STATUS  = 12'h100;
  localparam logic [11:0] REG_IO      = 12'h104;
  localparam logic [11:0] REG_DROPS   = 12'h108;
  localparam logic [11:0] REG_GAIN    = 12'h10C;
  localparam logic [11:0] REG_OVERRUN = 12'h110;
  localparam logic [11:0] REG_FPOS    = 12'h120;

  localparam logic [31:0] ID_VALUE     = 32'h5352_4348;
  localparam logic [31:0] IDCODE_VALUE = 32'h1053_4C4B;

  localparam logic [3:0] IR_IDCODE     = 4'b0001;
  localparam logic [3:0] IR_MBIST      = 4'b0100;
  localparam logic [3:0] IR_MBIST_STAT = 4'b0101;
  localparam logic [3:0] IR_BYPASS     = 4'b1111;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  real         period_ns;
  string       test_name;
  int unsigned seed;
  int          errors;
  int          max_errors;
  string       case_dir;

  initial begin
    test_name = "workload";
    seed = 1;
    errors = 0;
    max_errors = 20;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case_dir = {"tests/cases/", test_name};
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t ns slot %0d: %s", $time / 1000.0, slot, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk_core;
  logic clk_cfg;
  logic clk_test;

  // clk_cfg toggles on every rising edge of clk_core in the same time step,
  // so both domains sample the values from before the shared edge.
  initial begin
    clk_core = 1'b0;
    clk_cfg  = 1'b0;
    period_ns = 8.477;
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns * 1000.0 / 2.0 * 1ps);
    forever begin
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(period_ns * 1000.0 / 2.0 * 1ps);
      clk_core = 1'b0;
      #(period_ns * 1000.0 / 2.0 * 1ps);
    end
  end

  initial begin
    clk_test = 1'b0;
    #3.3ns;
    forever begin
      clk_test = ~clk_test;
      #10ns;
    end
  end

  longint core_cycle;
  longint cfg_cycle;

  initial begin
    core_cycle = 0;
    cfg_cycle = 0;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_cfg) cfg_cycle <= cfg_cycle + 1;

  // Inputs change on the clk_core falling edge after a rising edge of their
  // own clock, clear of the delta cycles that the design's clock muxes add.
  task automatic core_edge();
    @(negedge clk_core);
  endtask

  task automatic cfg_edge();
    @(posedge clk_cfg);
    @(negedge clk_core);
  endtask

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        rst_core_n;
  logic        rst_cfg_n;
  logic [3:0]  fe_i;
  logic [3:0]  fe_q;
  logic        fe_valid;
  logic        fe_sync;
  logic [5:0]  fe_agc_gain;
  logic [63:0] rpt_data;
  logic        rpt_valid;
  logic        rpt_ready;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic        tap_trst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  srch_top dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .clk_test    (clk_test),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .fe_i        (fe_i),
    .fe_q        (fe_q),
    .fe_valid    (fe_valid),
    .fe_sync     (fe_sync),
    .fe_agc_gain (fe_agc_gain),
    .rpt_data    (rpt_data),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .tap_trst_n  (tap_trst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [11:0] stream      [STREAM_MAX];
  logic [31:0] command_mem [COMMAND_MAX * 5];
  logic [63:0] search_mem  [SEARCH_MAX * 4];
  logic [63:0] track_mem   [TRACK_MAX * 3];

  int     stream_length;
  int     command_count;
  longint sequence_budget;

  // Expected dwells, by index in the order in which they end
  int     dwell_count;
  int     dwell_epoch    [DWELL_MAX];
  int     dwell_number   [DWELL_MAX];
  int     dwell_expected [DWELL_MAX];
  int     dwell_end      [DWELL_MAX];
  bit     dwell_partial  [DWELL_MAX];
  bit     dwell_drops    [DWELL_MAX];
  int     dwell_received [DWELL_MAX];
  int     dwell_seen_number [DWELL_MAX];

  logic [63:0] expect_search [int][3];
  bit          seen_search   [int];

  // Expected tracker reports, keyed by finger, candidate and sequence
  logic [63:0] expect_track   [int][2];
  bit          required_track [int];
  int          track_candidate [FINGERS];
  int          track_sequence  [FINGERS];
  int          track_received  [FINGERS];
  logic [63:0] track_last      [FINGERS];
  int          track_first     [FINGERS];

  task automatic load_case();
    int index;
    int line;
    logic [63:0] key;

    for (int i = 0; i < STREAM_MAX; i++) stream[i] = '0;
    for (int i = 0; i < COMMAND_MAX * 5; i++) command_mem[i] = '1;
    for (int i = 0; i < SEARCH_MAX * 4; i++) search_mem[i] = '1;
    for (int i = 0; i < TRACK_MAX * 3; i++) track_mem[i] = '1;
    $readmemh({case_dir, "/stream.hex"}, stream);
    $readmemh({case_dir, "/commands.hex"}, command_mem);
    $readmemh({case_dir, "/search.hex"}, search_mem);
    $readmemh({case_dir, "/track.hex"}, track_mem);

    stream_length = 0;
    while (stream_length < STREAM_MAX && stream[stream_length][11]) stream_length++;

    command_count = 0;
    sequence_budget = 0;
    while (command_mem[5 * command_count] != 32'hFFFF_FFFF) begin
      if (command_mem[5 * command_count + 1] == 32'(OP_SEQUENCE) && command_mem[5 * command_count + 3] == 32'(SEQ_BOUNDARY))
        sequence_budget += SEQ_BOUNDARY_CYCLES;
      if (command_mem[5 * command_count + 1] == 32'(OP_STATUS_RESET))
        sequence_budget += STATUS_RESET_CYCLES * longint'(command_mem[5 * command_count + 3]);
      if (command_mem[5 * command_count + 1] == 32'(OP_REALIGN))
        sequence_budget += REALIGN_CYCLES;
      if (command_mem[5 * command_count + 1] == 32'(OP_MBIST_SWEEP))
        sequence_budget += MBIST_SWEEP_CYCLES;
      command_count++;
    end

    dwell_count = 0;
    line = 0;
    while (search_mem[4 * line] != 64'hFFFF_FFFF_FFFF_FFFF) begin
      key = search_mem[4 * line];
      if (key[63:60] == 4'hD) begin
        index = int'(key[59:40]);
        dwell_epoch[index]    = int'(key[39:24]);
        dwell_number[index]   = int'(key[23:16]);
        dwell_expected[index] = int'(key[15:0]);
        dwell_partial[index]  = search_mem[4 * line + 1][0];
        dwell_drops[index]    = search_mem[4 * line + 1][1];
        dwell_end[index]      = int'(search_mem[4 * line + 2][31:0]);
        dwell_received[index] = 0;
        dwell_seen_number[index] = -1;
        dwell_count = index + 1;
      end else begin
        index = int'(key[59:40]) * 1024 + int'(key[39:0]);
        expect_search[index][0] = search_mem[4 * line + 1];
        expect_search[index][1] = search_mem[4 * line + 2];
        expect_search[index][2] = search_mem[4 * line + 3];
      end
      line++;
    end

    line = 0;
    while (track_mem[3 * line] != 64'hFFFF_FFFF_FFFF_FFFF) begin
      key = track_mem[3 * line];
      index = int'(key[31:1]);
      expect_track[index][0] = track_mem[3 * line + 1];
      expect_track[index][1] = track_mem[3 * line + 2];
      required_track[index]  = key[0];
      line++;
    end

    for (int f = 0; f < FINGERS; f++) begin
      track_candidate[f] = -1;
      track_sequence[f]  = 0;
      track_received[f]  = 0;
      track_last[f]      = '0;
      track_first[f]     = 0;
    end

    $display("case %s: %0d samples, %0d commands, %0d dwells, %0d search and %0d tracker reports expected",
             test_name, stream_length, command_count, dwell_count, expect_search.num(), expect_track.num());
  endtask

  // ==========================================================================
  // Front end
  // ==========================================================================
  int  slot;
  bit  streaming;
  bit  stream_done;
  int  sample_phase;
  int  sample_last;
  bit  sync_without_valid;

  // Zero samples driven by a sequence, counted from their own sync
  bit     zero_stream;
  bit     zero_sync_due;
  int     zero_sample;
  longint zero_sync_cycle;

  initial begin
    slot = 0;
    streaming = 1'b0;
    stream_done = 1'b0;
    sample_phase = 0;
    sample_last = 11;
    sync_without_valid = 1'b0;
    zero_stream = 1'b0;
    zero_sync_due = 1'b0;
    zero_sample = 0;
    zero_sync_cycle = 0;
    fe_i = '0;
    fe_q = '0;
    fe_valid = 1'b0;
    fe_sync = 1'b0;
  end

  // One sample every 12 cycles: the 8x rate of 1.2288 Mcps at 96 cycles a
  // chip. A stream sample with bit 9 set is followed by the next one after 11
  // cycles, as from a front end that runs fast.
  initial begin
    forever begin
      core_edge();
      if (fe_override) begin
        sample_phase = 0;
      end else if (zero_stream) begin
        if (sample_phase == 0) begin
          fe_valid = 1'b1;
          fe_sync  = zero_sync_due;
          fe_i     = '0;
          fe_q     = '0;
          if (zero_sync_due) begin
            zero_sample     = 0;
            zero_sync_cycle = core_cycle;
          end else begin
            zero_sample++;
          end
          zero_sync_due = 1'b0;
        end else begin
          fe_valid = 1'b0;
          fe_sync  = 1'b0;
        end
        sample_phase = (sample_phase == 11) ? 0 : sample_phase + 1;
      end else if (streaming && slot < stream_length) begin
        if (sample_phase == 0) begin
          fe_valid = 1'b1;
          fe_sync  = stream[slot][8];
          fe_q     = stream[slot][7:4];
          fe_i     = stream[slot][3:0];
          sample_last = stream[slot][9] ? 10 : 11;
          slot     = slot + 1;
        end else begin
          fe_valid = 1'b0;
          fe_sync  = sync_without_valid && sample_phase == 6;
        end
        sample_phase = (sample_phase == sample_last) ? 0 : sample_phase + 1;
      end else begin
        fe_valid = 1'b0;
        fe_sync  = 1'b0;
      end
    end
  end

  task automatic wait_slot(int target);
    if (target > stream_length) fail($sformatf("slot %0d is past the stream", target));
    while (slot < target && slot < stream_length) core_edge();
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  bit     axi_busy;
  bit     axi_abort;
  longint write_accepted_at;
  longint read_accepted_at;

  initial begin
    write_accepted_at = -1;
    read_accepted_at = -1;
    axi_busy = 1'b0;
    axi_abort = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
  end

  // Outputs of either domain are read at the clk_core falling edge just
  // before the next clk_cfg rising edge, where neither clock moves them.
  task automatic cfg_sample();
    @(negedge clk_cfg);
    @(negedge clk_core);
  endtask

  task automatic axi_acquire();
    while (axi_busy) @(posedge clk_cfg);
    axi_busy = 1'b1;
  endtask

  task automatic axi_release();
    axi_busy = 1'b0;
  endtask

  // A handshake seen at cfg_sample completes on the next clk_cfg rising edge
  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, input int b_delay,
                               output logic [1:0] response, output longint accepted, output bit done);
    int wait_cycles;

    done = 1'b0;
    response = 2'bxx;
    accepted = -1;
    write_accepted_at = -1;
    cfg_edge();
    axi_awaddr  <= address;
    axi_awvalid <= 1'b1;
    axi_wdata   <= data;
    axi_wstrb   <= strobe;
    axi_wvalid  <= 1'b1;
    wait_cycles = 0;
    forever begin
      cfg_sample();
      if (axi_abort) break;
      if (axi_awready !== axi_wready) fail($sformatf("AWREADY %b and WREADY %b differ", axi_awready, axi_wready));
      if (axi_awready === 1'b1 && axi_wready === 1'b1) break;
      if (++wait_cycles > 2000) begin
        fail($sformatf("write to %03h not accepted", address));
        break;
      end
    end
    accepted = cfg_cycle + 1;
    write_accepted_at = accepted;
    cfg_edge();
    axi_awvalid <= 1'b0;
    axi_wvalid  <= 1'b0;
    if (axi_abort) return;
    repeat (b_delay) cfg_edge();
    axi_bready <= 1'b1;
    wait_cycles = 0;
    forever begin
      cfg_sample();
      if (axi_abort) break;
      if (axi_bvalid === 1'b1) break;
      if (++wait_cycles > 2000) begin
        fail($sformatf("no write response from %03h", address));
        break;
      end
    end
    response = axi_bresp;
    cfg_edge();
    axi_bready <= 1'b0;
    done = !axi_abort;
  endtask

  task automatic axi_read_raw(input logic [11:0] address, input int r_delay,
                              output logic [31:0] data, output logic [1:0] response,
                              output longint accepted, output bit done);
    int wait_cycles;

    done = 1'b0;
    data = 'x;
    response = 2'bxx;
    accepted = -1;
    read_accepted_at = -1;
    cfg_edge();
    axi_araddr  <= address;
    axi_arvalid <= 1'b1;
    wait_cycles = 0;
    forever begin
      cfg_sample();
      if (axi_abort) break;
      if (axi_arready === 1'b1) break;
      if (++wait_cycles > 2000) begin
        fail($sformatf("read of %03h not accepted", address));
        break;
      end
    end
    accepted = cfg_cycle + 1;
    read_accepted_at = accepted;
    cfg_edge();
    axi_arvalid <= 1'b0;
    if (axi_abort) return;
    repeat (r_delay) cfg_edge();
    axi_rready <= 1'b1;
    wait_cycles = 0;
    forever begin
      cfg_sample();
      if (axi_abort) break;
      if (axi_rvalid === 1'b1) break;
      if (++wait_cycles > 2000) begin
        fail($sformatf("no read data from %03h", address));
        break;
      end
    end
    data = axi_rdata;
    response = axi_rresp;
    cfg_edge();
    axi_rready <= 1'b0;
    done = !axi_abort;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    longint accepted;
    bit done;
    axi_acquire();
    axi_write_raw(address, data, 4'hF, 0, response, accepted, done);
    axi_release();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    longint accepted;
    bit done;
    axi_acquire();
    axi_read_raw(address, 0, data, response, accepted, done);
    axi_release();
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== expected)
      fail($sformatf("write %08h to %03h: response %b, expected %b", data, address, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected_response || ((data ^ expected) & mask) !== 0)
      fail($sformatf("read of %03h: %08h %b, expected %08h (mask %08h) %b",
                     address, data, response, expected, mask, expected_response));
  endtask

  // ==========================================================================
  // TAP master
  // ==========================================================================
  initial begin
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
  end

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge clk_test);
    tap_tms <= tms;
    tap_tdi <= tdi;
    @(posedge clk_test);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(int count);
    bit tdo;
    repeat (count) tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset_by_tms();
    bit tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    bit tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_check_idcode();
    logic [63:0] value;
    tap_dr(32, '0, value);
    if (value[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h, expected %08h", value[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_check_mbist_status();
    logic [63:0] value;
    tap_dr(21, '0, value);
    if (value[20:0] !== 21'h000001)
      fail($sformatf("MBIST_STAT %06h, expected done and no fail (000001)", value[20:0]));
  endtask

  task automatic tap_trst(int cycles);
    @(negedge clk_test);
    tap_trst_n = 1'b0;
    repeat (cycles) @(negedge clk_test);
    tap_trst_n = 1'b1;
    tap_idle(2);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset_pulse(int cycles);
    core_edge();
    rst_core_n = 1'b0;
    repeat (cycles) core_edge();
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(int cycles);
    cfg_edge();
    rst_cfg_n = 1'b0;
    repeat (cycles) cfg_edge();
    rst_cfg_n = 1'b1;
  endtask

  // A reset counts from the first falling edge that finds it already low
  bit core_reset_held;
  bit cfg_reset_held;

  initial begin
    core_reset_held = 1'b0;
    cfg_reset_held = 1'b0;
  end

  // No port accepts a transfer while the logic behind it is in reset
  always @(negedge clk_core) begin
    if (clk_cfg === 1'b0 && rst_cfg_n === 1'b0 && cfg_reset_held &&
        (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
      fail($sformatf("AXI ready high in a configuration reset (aw %b w %b ar %b)", axi_awready, axi_wready, axi_arready));
    cfg_reset_held = rst_cfg_n === 1'b0;
  end

  // ==========================================================================
  // Report stream
  // ==========================================================================
  bit          ready_random;
  int          frame_words;
  int          frame_length;
  logic [63:0] frame [3];
  bit          last_valid;
  bit          last_ready;
  logic [63:0] last_data;
  int          search_received;
  int          track_total;

  // Pass and sweep figures
  longint      pass_arrival [64];
  longint      pass_longest;
  longint      sweep_longest;
  bit          sweep_polling;
  int          pass_dwell;

  initial begin
    pass_dwell = -1;
    rpt_ready = 1'b1;
    ready_random = 1'b0;
    frame_words = 0;
    frame_length = 0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_data = '0;
    search_received = 0;
    track_total = 0;
    pass_longest = 0;
    sweep_longest = 0;
    sweep_polling = 1'b0;
    for (int i = 0; i < 64; i++) pass_arrival[i] = -1;
  end

  initial begin
    wait (test_name != "");
    void'($urandom(seed));
    forever begin
      core_edge();
      if (ready_random) rpt_ready = $urandom_range(0, 3) != 0;
    end
  end

  function automatic int dwell_at_slot(int now);
    int found;
    found = -1;
    for (int i = 0; i < dwell_count; i++)
      if (dwell_end[i] <= now) found = i;
    return found;
  endfunction

  task automatic check_search(logic [63:0] w0, logic [63:0] w1, logic [63:0] w2);
    int dwell;
    int offset;
    int key;
    int slice_half;
    int local_offset;

    dwell = dwell_at_slot(slot);
    offset = int'(w0[56:48]);
    if (dwell < 0) begin
      fail($sformatf("search report of offset %0d before any dwell ended: %016h", offset, w0));
      return;
    end
    key = dwell * 1024 + offset;
    if (!expect_search.exists(key)) begin
      fail($sformatf("unexpected search report, dwell %0d offset %0d: %016h %016h %016h", dwell, offset, w0, w1, w2));
      return;
    end
    if (seen_search.exists(key)) fail($sformatf("second search report of dwell %0d offset %0d", dwell, offset));
    seen_search[key] = 1'b1;
    dwell_received[dwell]++;
    search_received++;

    // Dwell number: one per dwell, steps as the model's within an epoch
    if (dwell_seen_number[dwell] < 0) begin
      dwell_seen_number[dwell] = int'(w0[59:57]);
      for (int i = dwell - 1; i >= 0; i--) begin
        if (dwell_epoch[i] != dwell_epoch[dwell]) break;
        if (dwell_seen_number[i] >= 0) begin
          if (((dwell_seen_number[dwell] - dwell_seen_number[i]) & 7) != ((dwell_number[dwell] - dwell_number[i]) & 7))
            fail($sformatf("dwell number %0d follows %0d, expected a step of %0d", dwell_seen_number[dwell],
                           dwell_seen_number[i], (dwell_number[dwell] - dwell_number[i]) & 7));
          break;
        end
      end
    end else if (int'(w0[59:57]) != dwell_seen_number[dwell]) begin
      fail($sformatf("dwell number %0d in a dwell numbered %0d", w0[59:57], dwell_seen_number[dwell]));
    end

    // The dwell number is checked above, the rest against the model
    if (w0[56:0] !== expect_search[key][0][56:0] || w0[63:60] !== 4'h1 ||
        w1 !== expect_search[key][1] || w2 !== expect_search[key][2])
      fail($sformatf("search report dwell %0d offset %0d: %016h %016h %016h, expected %016h %016h %016h",
                     dwell, offset, w0, w1, w2, expect_search[key][0], expect_search[key][1], expect_search[key][2]));

    // Earliest report of each pass, for the pass figure
    local_offset = offset % 64;
    if (dwell != pass_dwell) begin
      close_pass_figure();
      pass_dwell = dwell;
    end
    if (dwell_expected[dwell] == 512 && !dwell_drops[dwell]) begin
      if (pass_arrival[local_offset] < 0 || pass_arrival[local_offset] > core_cycle)
        pass_arrival[local_offset] = core_cycle;
    end
  endtask

  // Offsets k apart, with 8k a multiple of the n lanes of a half, end at the
  // same job of passes exactly 8k / n apart, so their spacing gives the pass
  // length free of the job's place in the pass
  task automatic close_pass_figure();
    longint interval;
    int     span;
    int     passes;
    span = srch_pkg::LANES_SOUTH;
    while ((8 * span) % srch_pkg::LANES_SOUTH == 0 && span % 2 == 0) span = span / 2;
    if ((8 * span) % srch_pkg::LANES_SOUTH != 0) span = span * 2;
    passes = 8 * span / srch_pkg::LANES_SOUTH;
    for (int i = span; i < 64; i++) begin
      if (pass_arrival[i] >= 0 && pass_arrival[i - span] >= 0) begin
        interval = (pass_arrival[i] - pass_arrival[i - span]) / passes;
        if (interval > pass_longest) pass_longest = interval;
      end
    end
    for (int i = 0; i < 64; i++) pass_arrival[i] = -1;
  endtask

  task automatic check_track(logic [63:0] w0, logic [63:0] w1);
    int finger;
    int key;
    finger = int'(w0[59:57]);
    track_total++;
    if (track_candidate[finger] < 0) begin
      for (int c = track_first[finger]; c < track_first[finger] + 16; c++) begin
        key = (finger << 23) | (c << 15);
        if (expect_track.exists(key) && expect_track[key][0][27:23] == w0[27:23]) begin
          track_candidate[finger] = c;
          break;
        end
      end
      if (track_candidate[finger] < 0) begin
        fail($sformatf("tracker report of finger %0d for half-slot %0d, which no start allows: %016h %016h",
                       finger, w0[27:23], w0, w1));
        return;
      end
    end
    key = (finger << 23) | (track_candidate[finger] << 15) | track_sequence[finger];
    if (!expect_track.exists(key)) begin
      fail($sformatf("tracker report %0d of finger %0d is beyond the case: %016h %016h",
                     track_sequence[finger], finger, w0, w1));
      return;
    end
    if (w0 !== expect_track[key][0] || w1 !== expect_track[key][1])
      fail($sformatf("tracker report %0d of finger %0d: %016h %016h, expected %016h %016h",
                     track_sequence[finger], finger, w0, w1, expect_track[key][0], expect_track[key][1]));
    track_sequence[finger]++;
    track_received[finger]++;
    track_last[finger] = w0;
  endtask

  // Reports of zero input: every bin has energy 0, so a search report is
  // known from its offset and dwell number, and a tracker report from its
  // finger's position and half-slot. All slices finish an offset together,
  // so their reports of one offset leave in slice order, north half first.
  bit          zero_reports;
  int          zero_dwell;
  int          zero_dwell_count;
  bit          zero_seen [512];
  int          zero_dwells_done;
  int          zero_last_count;
  int          zero_last_key;
  int          zero_last_slice;
  bit          zero_track_since;
  longint      zero_last_end;
  bit          zero_stalled;
  int          zero_search_total;
  int          zero_track_total;
  longint      zero_search_at;
  int          zero_retired;
  logic [17:0] zero_position [FINGERS][2];
  bit          zero_finger_on [FINGERS];

  initial begin
    zero_reports = 1'b0;
    zero_search_total = 0;
    zero_track_total = 0;
    zero_search_at = -1;
    zero_retired = -1;
    zero_dwells_done = 0;
    zero_last_count = 0;
    for (int f = 0; f < FINGERS; f++) begin
      zero_finger_on[f] = 1'b0;
      zero_position[f][0] = '0;
      zero_position[f][1] = '0;
    end
    zero_order_restart();
  end

  function automatic void zero_order_restart();
    zero_dwell = -1;
    zero_dwell_count = 0;
    zero_last_key = -1;
    zero_last_slice = -1;
    zero_track_since = 1'b0;
    zero_last_end = -1;
    zero_stalled = 1'b0;
  endfunction

  task automatic check_zero_search(logic [63:0] w0, logic [63:0] w1, logic [63:0] w2);
    int offset;
    int slice_number;
    int local_offset;
    int key;

    offset = int'(w0[56:48]);
    slice_number = offset / 128;
    local_offset = offset % 128;
    key = 2 * (local_offset % 64) + local_offset / 64;
    zero_search_total++;
    zero_search_at = core_cycle;
    if (w0[63:60] !== 4'h1 || w0[47:0] !== '0 || w1 !== '0 || w2 !== '0)
      fail($sformatf("search report of zero input: %016h %016h %016h", w0, w1, w2));
    // One error for the first such report, the case counts the rest
    if (int'(w0[59:57]) == zero_retired) begin
      fail($sformatf("search report of offset %0d from dwell %0d, which an MBIST stop abandoned", offset,
                     zero_retired));
      zero_retired = -1;
    end

    if (int'(w0[59:57]) != zero_dwell) begin
      if (zero_dwell >= 0) begin
        zero_dwells_done++;
        zero_last_count = zero_dwell_count;
      end
      zero_dwell = int'(w0[59:57]);
      zero_dwell_count = 0;
      zero_last_key = -1;
      zero_last_slice = -1;
      for (int o = 0; o < 512; o++) zero_seen[o] = 1'b0;
    end else if (key < zero_last_key) begin
      fail($sformatf("offset %0d of slice %0d reported after local offset key %0d", local_offset, slice_number,
                     zero_last_key));
    end else if (key == zero_last_key && slice_number <= zero_last_slice) begin
      fail($sformatf("slice %0d reported after slice %0d for one offset", slice_number, zero_last_slice));
    end else if (key == zero_last_key && zero_track_since) begin
      fail("tracker report between the slices' reports of one offset");
    end else if (key == zero_last_key && !zero_stalled && core_cycle != zero_last_end + 3) begin
      fail($sformatf("report of slice %0d ended %0d cycles after the one before it for the same offset",
                     slice_number, core_cycle - zero_last_end));
    end
    if (zero_seen[offset]) fail($sformatf("second report of offset %0d in dwell %0d", offset, zero_dwell));
    zero_seen[offset] = 1'b1;
    zero_dwell_count++;
    zero_last_key = key;
    zero_last_slice = slice_number;
    zero_track_since = 1'b0;
    zero_last_end = core_cycle;
    zero_stalled = 1'b0;
  endtask

  task automatic check_zero_track(logic [63:0] w0, logic [63:0] w1);
    int finger;
    finger = int'(w0[59:57]);
    zero_track_total++;
    zero_track_since = 1'b1;
    if (!zero_finger_on[finger]) fail($sformatf("tracker report of finger %0d, which is off", finger));
    if (w0[54:37] !== zero_position[finger][0] && w0[54:37] !== zero_position[finger][1])
      fail($sformatf("tracker report of finger %0d at position %05h", finger, w0[54:37]));
    if (w0[63:60] !== 4'h2 || w0[56:55] !== 2'b00 || w0[36:28] !== '0 || w0[22:0] !== '0 || w1 !== '0)
      fail($sformatf("tracker report of zero input: %016h %016h", w0, w1));
  endtask

  task automatic take_word(logic [63:0] word);
    if (reports_ignored) return;
    if (frame_words == 0) begin
      case (word[63:60])
        4'h1: frame_length = 3;
        4'h2: frame_length = 2;
        default: begin
          fail($sformatf("report word %016h does not start a report", word));
          return;
        end
      endcase
    end
    frame[frame_words] = word;
    frame_words++;
    if (frame_words == frame_length) begin
      if (zero_reports && frame_length == 3) check_zero_search(frame[0], frame[1], frame[2]);
      else if (zero_reports) check_zero_track(frame[0], frame[1]);
      else if (frame_length == 3) check_search(frame[0], frame[1], frame[2]);
      else check_track(frame[0], frame[1]);
      frame_words = 0;
    end
  endtask

  // Outputs mean nothing before the first reset, from a random start
  bit first_reset_seen = 1'b0;

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      if (core_reset_held && rpt_valid !== 1'b0) fail("rpt_valid high in a core reset");
      core_reset_held = 1'b1;
      first_reset_seen = 1'b1;
      frame_words = 0;
      zero_order_restart();
      last_valid = 1'b0;
    end else if (first_reset_seen) begin
      core_reset_held = 1'b0;
      if (last_valid && !last_ready && (rpt_valid !== 1'b1 || rpt_data !== last_data))
        fail("report word changed or withdrawn before it was taken");
      if (rpt_ready !== 1'b1) zero_stalled = 1'b1;
      if (rpt_valid === 1'b1 && rpt_ready === 1'b1) take_word(rpt_data);
      last_valid = rpt_valid === 1'b1;
      last_ready = rpt_ready === 1'b1;
      last_data  = rpt_data;
    end
  end

  // ==========================================================================
  // Sweep figure from STATUS
  // ==========================================================================
  task automatic poll_sweep();
    logic [31:0] data;
    logic [1:0]  response;
    longint      rise;
    bit          active;
    active = 1'b0;
    rise = 0;
    while (sweep_polling) begin
      // Two idle cycles let the command player take the bus between polls
      cfg_edge();
      cfg_edge();
      axi_read(REG_STATUS, data, response);
      if (response === OKAY && data[2] === 1'b1 && !active) begin
        active = 1'b1;
        rise = core_cycle;
      end else if (response === OKAY && data[2] === 1'b0 && active) begin
        active = 1'b0;
        if (core_cycle - rise > sweep_longest) sweep_longest = core_cycle - rise;
      end
    end
  endtask

  // ==========================================================================
  // Final checks
  // ==========================================================================
  int missing_total;

  function automatic int missing_reports(int before_slot);
    int missing;
    missing = 0;
    for (int i = 0; i < dwell_count; i++)
      if (dwell_end[i] + REPORT_SLOTS < before_slot) missing += dwell_expected[i] - dwell_received[i];
    return missing;
  endfunction

  function automatic bit all_reports_in();
    int key;
    for (int i = 0; i < dwell_count; i++) begin
      if (dwell_partial[i] || dwell_drops[i]) begin
        if (slot < dwell_end[i] + REPORT_SLOTS && !stream_done) return 1'b0;
      end else if (dwell_received[i] < dwell_expected[i]) begin
        return 1'b0;
      end
    end
    for (int f = 0; f < FINGERS; f++) begin
      for (int c = track_first[f]; c < track_first[f] + 16; c++) begin
        if (track_candidate[f] >= 0 && c != track_candidate[f]) continue;
        for (int s = 0; s < 64; s++) begin
          key = (f << 23) | (c << 15) | s;
          if (!expect_track.exists(key)) break;
          if (required_track[key] && (track_candidate[f] < 0 || s >= track_received[f])) return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic final_checks();
    int key;
    for (int i = 0; i < dwell_count; i++) begin
      if (dwell_received[i] != dwell_expected[i] && !dwell_partial[i] && !dwell_drops[i])
        fail($sformatf("dwell %0d gave %0d of %0d search reports", i, dwell_received[i], dwell_expected[i]));
    end
    for (int f = 0; f < FINGERS; f++) begin
      int candidates;
      candidates = 0;
      for (int c = track_first[f]; c < track_first[f] + 16; c++) begin
        key = (f << 23) | (c << 15);
        if (expect_track.exists(key)) candidates++;
      end
      if (candidates == 0) continue;
      if (track_candidate[f] < 0) begin
        fail($sformatf("finger %0d sent no report", f));
        continue;
      end
      for (int s = 0; s < 256; s++) begin
        key = (f << 23) | (track_candidate[f] << 15) | s;
        if (expect_track.exists(key) && required_track[key] && s >= track_received[f])
          fail($sformatf("finger %0d: report %0d missing", f, s));
      end
    end
    if (frame_words != 0) fail("the stream stopped inside a report");
  endtask

  // ==========================================================================
  // Register map and response cases
  // ==========================================================================
  logic [11:0] CORE_BACKED [13] = '{REG_STATUS, REG_IO, REG_DROPS, REG_GAIN, REG_OVERRUN,
                                    12'h120, 12'h124, 12'h128, 12'h12C, 12'h130, 12'h134, 12'h138, 12'h13C};
  logic [11:0] RW_ADDRESS  [15] = '{REG_CTRL, REG_DWELL, REG_THRESH, REG_AGC, REG_TRACK, REG_LOCK, REG_COMMIT,
                                    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C};

  function automatic logic [31:0] rw_reset(logic [11:0] address);
    return (address == REG_TRACK) ? 32'h20 : 32'h0;
  endfunction

  // ==========================================================================
  // Reset sequences in traffic
  // ==========================================================================
  bit reports_ignored;
  bit fe_override;

  initial begin
    reports_ignored = 1'b0;
    fe_override = 1'b0;
  end

  task automatic check_idle_axi_in_reset();
    if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      fail($sformatf("AXI response valid in a configuration reset (b %b r %b)", axi_bvalid, axi_rvalid));
  endtask

  // Core reset with a core-backed read in flight, reads inside it, and a read
  // presented on the first clk_cfg edge after it ends
  task automatic core_reset_in_traffic(int cycles);
    logic [31:0] data;
    logic [1:0]  response;
    longint      accepted;
    longint      asserted;
    bit          done;

    if (cycles < 48) begin
      core_reset_pulse(cycles);
      return;
    end

    axi_acquire();
    fork
      axi_read_raw(REG_GAIN, 2, data, response, accepted, done);
      begin
        cfg_edge();
        core_edge();
        rst_core_n = 1'b0;
        asserted = core_cycle;
      end
    join
    if (!(response === OKAY || (response === SLVERR && data === 32'h0)))
      fail($sformatf("GAIN read across a core reset: %08h %b", data, response));

    while (core_cycle < asserted + 6) core_edge();
    foreach (CORE_BACKED[i]) begin
      axi_read_raw(CORE_BACKED[i], 0, data, response, accepted, done);
      if (response !== SLVERR || data !== 32'h0)
        fail($sformatf("read of %03h in a core reset: %08h %b, expected 0 and SLVERR", CORE_BACKED[i], data, response));
      if (core_cycle > asserted + cycles - 8) break;
    end
    axi_read_raw(REG_ID, 0, data, response, accepted, done);
    if (response !== OKAY || data !== ID_VALUE) fail($sformatf("ID in a core reset: %08h %b", data, response));

    while (core_cycle < asserted + cycles) core_edge();
    rst_core_n = 1'b1;
    axi_read_raw(REG_GAIN, 0, data, response, accepted, done);
    if (!((response === OKAY && data === 32'd32) || (response === SLVERR && data === 32'h0)))
      fail($sformatf("GAIN read just after a core reset: %08h %b, expected 32 or SLVERR", data, response));
    axi_release();
  endtask

  // Configuration reset in the middle of a write, then a write on the
  // first clk_cfg edge after it ends
  task automatic cfg_reset_in_traffic(int cycles);
    logic [31:0] data;
    logic [1:0]  response;
    longint      accepted;
    bit          done;

    axi_acquire();
    fork
      axi_write_raw(REG_LOCK, 32'h0000_5A5A, 4'hF, 4, response, accepted, done);
      begin
        repeat (3) cfg_edge();
        rst_cfg_n = 1'b0;
        axi_abort = 1'b1;
      end
    join
    axi_awvalid <= 1'b0;
    axi_wvalid  <= 1'b0;
    axi_bready  <= 1'b0;
    axi_arvalid <= 1'b0;
    axi_rready  <= 1'b0;
    repeat (cycles - 3) begin
      cfg_sample();
      check_idle_axi_in_reset();
    end
    cfg_edge();
    rst_cfg_n = 1'b1;
    axi_abort = 1'b0;

    axi_write_raw(REG_LOCK, 32'h0000_1234, 4'hF, 0, response, accepted, done);
    if (response !== OKAY) fail($sformatf("write just after a configuration reset: %b", response));
    axi_read_raw(REG_LOCK, 0, data, response, accepted, done);
    if (response !== OKAY || data !== 32'h0000_1234) fail($sformatf("LOCK reads %08h %b after its write", data, response));
    axi_write_raw(REG_LOCK, 32'h0, 4'hF, 0, response, accepted, done);
    axi_release();
  endtask

  task automatic check_rw_reset();
    foreach (RW_ADDRESS[i]) read_expect(RW_ADDRESS[i], rw_reset(RW_ADDRESS[i]), 32'hFFFF_FFFF, OKAY);
  endtask

  task automatic check_core_reset_values();
    read_expect(REG_GAIN, 32'd32, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_DROPS, 32'd0, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_OVERRUN, 32'd0, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_IO, 32'd0, 32'hFFFF_FFFF, OKAY);
    for (int f = 0; f < FINGERS; f++) read_expect(REG_FPOS + 12'(4 * f), 32'd0, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_STATUS, 32'h2, 32'hF, OKAY);
    if (fe_agc_gain !== 6'd32) fail($sformatf("fe_agc_gain %0d after a core reset", fe_agc_gain));
  endtask

  task automatic axi_response_cases();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  response;
    logic [1:0]  read_response;
    longint      write_accepted;
    longint      read_accepted;
    bit          done;
    bit          read_done;
    int          waited;

    // Reset values, once the PN table is full
    repeat (1500) core_edge();
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
    check_rw_reset();
    check_core_reset_values();

    // RO and unmapped addresses
    write_expect(REG_ID, 32'h0, SLVERR);
    write_expect(REG_STATUS, 32'hFFFF_FFFF, SLVERR);
    write_expect(REG_GAIN, 32'd5, SLVERR);
    write_expect(12'h040, 32'h1, SLVERR);
    write_expect(12'h200, 32'h1, SLVERR);
    write_expect(12'hFFC, 32'h1, SLVERR);
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_GAIN, 32'd32, 32'hFFFF_FFFF, OKAY);
    read_expect(12'h040, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(12'h114, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(12'h200, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, SLVERR);

    // Unaligned addresses
    write_expect(REG_THRESH + 12'h1, 32'h1, SLVERR);
    write_expect(REG_COMMIT + 12'h2, 32'h1, SLVERR);
    read_expect(REG_ID + 12'h2, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(REG_GAIN + 12'h1, 32'h0, 32'hFFFF_FFFF, SLVERR);
    read_expect(REG_THRESH, 32'h0, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, OKAY);

    // COMMIT with bit 0 clear, then set while the search is stopped
    write_expect(REG_THRESH, 32'h0000_0777, OKAY);
    write_expect(REG_COMMIT, 32'hFFFF_FFFE, OKAY);
    read_expect(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_COMMIT, 32'h1, OKAY);
    waited = 0;
    do begin
      axi_read(REG_COMMIT, data, response);
      waited++;
    end while (data[0] === 1'b1 && waited < 20);
    if (data !== 32'h0 || response !== OKAY) fail($sformatf("COMMIT %08h %b while the search is stopped", data, response));

    // Unused bits read 0
    write_expect(REG_THRESH, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_THRESH, 32'h0FFF_FFFF, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_CTRL, 32'hFFFF_FFF0, OKAY);
    read_expect(REG_CTRL, 32'h0000_0030, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_DWELL, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_DWELL, 32'h0000_7FFF, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_AGC, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_AGC, 32'h0003_FFFF, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_TRACK, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_TRACK, 32'h0000_00F7, 32'hFFFF_FFFF, OKAY);
    write_expect(REG_LOCK, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_LOCK, 32'h007F_FFFF, 32'hFFFF_FFFF, OKAY);
    write_expect(12'h02C, 32'hFFFF_FFFF, OKAY);
    read_expect(12'h02C, 32'h8003_FFFF, 32'hFFFF_FFFF, OKAY);

    // Partial strobes
    for (int strobe = 0; strobe < 15; strobe++) begin
      axi_acquire();
      axi_write_raw(REG_THRESH, 32'h0000_0011, 4'(strobe), 0, response, write_accepted, done);
      axi_release();
      if (response !== SLVERR) fail($sformatf("write with strobes %h: %b, expected SLVERR", strobe, response));
    end
    read_expect(REG_THRESH, 32'h0FFF_FFFF, 32'hFFFF_FFFF, OKAY);

    // Read and write of one register accepted together
    for (int skew = 0; skew < 3; skew++) begin
      axi_acquire();
      data = 32'h0000_1000 + skew;
      fork
        axi_write_raw(REG_LOCK, data, 4'hF, 0, response, write_accepted, done);
        begin
          repeat (skew) cfg_edge();
          axi_read_raw(REG_LOCK, 0, read_data, read_response, read_accepted, read_done);
        end
      join
      axi_release();
      if (response !== OKAY || read_response !== OKAY) fail("read and write together: error response");
      if (read_accepted <= write_accepted && read_data !== (skew == 0 ? 32'h007F_FFFF : data - 1))
        fail($sformatf("read accepted with or before the write returned %08h", read_data));
      if (read_accepted > write_accepted && read_data !== data)
        fail($sformatf("read accepted after the write returned %08h, expected %08h", read_data, data));
    end

    // AW alone and W alone are not accepted
    axi_acquire();
    cfg_edge();
    axi_awaddr  <= REG_AGC;
    axi_awvalid <= 1'b1;
    axi_wdata   <= 32'h0000_0A0A;
    axi_wstrb   <= 4'hF;
    repeat (6) begin
      cfg_sample();
      if (axi_awready === 1'b1 || axi_wready === 1'b1) fail("write address accepted without its data");
    end
    cfg_edge();
    axi_awvalid <= 1'b0;
    axi_wvalid  <= 1'b1;
    repeat (6) begin
      cfg_sample();
      if (axi_awready === 1'b1 || axi_wready === 1'b1) fail("write data accepted without its address");
    end
    cfg_edge();
    axi_wvalid <= 1'b0;
    axi_release();
    write_expect(REG_AGC, 32'h0000_0B0B, OKAY);
    read_expect(REG_AGC, 32'h0000_0B0B, 32'hFFFF_FFFF, OKAY);

    // One write and one read at a time
    axi_acquire();
    fork
      axi_write_raw(REG_LOCK, 32'h0000_2222, 4'hF, 12, response, write_accepted, done);
      begin
        cfg_edge();
        wait (write_accepted_at >= 0);
        cfg_edge();
        cfg_edge();
        axi_awaddr  <= REG_AGC;
        axi_wdata   <= 32'h0000_3333;
        axi_awvalid <= 1'b1;
        axi_wvalid  <= 1'b1;
        while (axi_bready !== 1'b1) begin
          cfg_sample();
          if (axi_awready === 1'b1 || axi_wready === 1'b1) fail("second write accepted before the first response");
        end
      end
    join
    waited = 0;
    forever begin
      cfg_sample();
      if (axi_awready === 1'b1 && axi_wready === 1'b1) break;
      if (++waited > 100) begin
        fail("second write never accepted");
        break;
      end
    end
    cfg_edge();
    axi_awvalid <= 1'b0;
    axi_wvalid  <= 1'b0;
    axi_bready  <= 1'b1;
    do cfg_sample(); while (axi_bvalid !== 1'b1);
    if (axi_bresp !== OKAY) fail("second write not OKAY");
    cfg_edge();
    axi_bready <= 1'b0;

    fork
      axi_read_raw(REG_LOCK, 12, read_data, read_response, read_accepted, read_done);
      begin
        cfg_edge();
        wait (read_accepted_at >= 0);
        cfg_edge();
        cfg_edge();
        axi_araddr  <= REG_AGC;
        axi_arvalid <= 1'b1;
        while (axi_rready !== 1'b1) begin
          cfg_sample();
          if (axi_arready === 1'b1) fail("second read accepted before the first data was taken");
        end
      end
    join
    if (read_data !== 32'h0000_2222) fail($sformatf("LOCK reads %08h", read_data));
    do cfg_sample(); while (axi_arready !== 1'b1);
    cfg_edge();
    axi_arvalid <= 1'b0;
    axi_rready  <= 1'b1;
    do cfg_sample(); while (axi_rvalid !== 1'b1);
    if (axi_rdata !== 32'h0000_3333 || axi_rresp !== OKAY) fail($sformatf("second read gave %08h", axi_rdata));
    cfg_edge();
    axi_rready <= 1'b0;
    axi_release();

    // Leave the registers at their reset values
    cfg_reset_pulse(8);
    repeat (4) cfg_edge();
    check_rw_reset();
  endtask

  // ==========================================================================
  // Resets at their minimum length, from a random start
  // ==========================================================================
  task automatic random_traffic(int steps);
    logic [31:0] data;
    logic [1:0]  response;
    logic [11:0] address;

    reports_ignored = 1'b1;
    fe_override = 1'b1;
    for (int step = 0; step < steps; step++) begin
      case ($urandom_range(0, 5))
        0: begin
          address = 12'($urandom_range(0, 20) * 4);
          if ($urandom_range(0, 3) == 0) address = 12'($urandom_range(0, 1023) * 4);
          axi_write(address, $urandom, response);
        end
        1: axi_read(12'($urandom_range(0, 1023) * 4), data, response);
        2: begin
          repeat ($urandom_range(1, 40)) begin
            core_edge();
            fe_valid <= $urandom_range(0, 1);
            fe_sync  <= $urandom_range(0, 30) == 0;
            fe_i     <= 4'($urandom);
            fe_q     <= 4'($urandom);
          end
        end
        3: begin
          bit tdo;
          repeat ($urandom_range(1, 12)) tap_step($urandom_range(0, 1), $urandom_range(0, 1), tdo);
        end
        4: begin
          core_edge();
          rpt_ready <= $urandom_range(0, 1);
        end
        default: repeat ($urandom_range(1, 100)) core_edge();
      endcase
    end
    core_edge();
    fe_valid <= 1'b0;
    fe_sync  <= 1'b0;
    rpt_ready <= 1'b1;
    fe_override = 1'b0;
  endtask

  task automatic all_resets_together();
    fork
      begin
        #($urandom_range(0, 20000) * 1ps);
        rst_core_n = 1'b0;
        repeat (16) core_edge();
        rst_core_n = 1'b1;
      end
      begin
        #($urandom_range(0, 20000) * 1ps);
        rst_cfg_n = 1'b0;
        repeat (8) cfg_edge();
        rst_cfg_n = 1'b1;
      end
      begin
        #($urandom_range(0, 20000) * 1ps);
        tap_trst_n = 1'b0;
        repeat (2) @(posedge clk_test);
        #1ns;
        tap_trst_n = 1'b1;
      end
    join
    tap_idle(2);
  endtask

  task automatic load_probe(logic [17:0] position0, logic [17:0] position1);
    write_expect(REG_FINGER + 12'h0, 32'h8000_0000 | position0, OKAY);
    write_expect(REG_FINGER + 12'h4, 32'h8000_0000 | position1, OKAY);
    write_expect(REG_CTRL, 32'h2, OKAY);
  endtask

  task automatic read_probe(output logic [17:0] position0, output logic [17:0] position1);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(REG_FPOS + 12'h0, data, response);
    position0 = data[17:0];
    if (response !== OKAY) fail("FPOS0 read failed");
    axi_read(REG_FPOS + 12'h4, data, response);
    position1 = data[17:0];
    if (response !== OKAY) fail("FPOS1 read failed");
  endtask

  task automatic reset_cycle_cases();
    logic [31:0] data;
    logic [1:0]  response;
    logic [17:0] old0;
    logic [17:0] old1;
    logic [17:0] new0;
    logic [17:0] new1;
    logic [17:0] got0;
    logic [17:0] got1;
    longint      accepted;
    longint      target;
    bit          done;

    // Random start, then all three resets at minimum length
    void'($urandom(seed));
    random_traffic($urandom_range(20, 120));
    all_resets_together();
    repeat (3000) core_edge();
    reports_ignored = 1'b0;
    check_rw_reset();
    check_core_reset_values();
    tap_check_idcode();

    // Configuration reset alone: the core keeps its shadows
    load_probe(18'h01111, 18'h02222);
    write_expect(REG_COMMIT, 32'h1, OKAY);
    repeat (40) core_edge();
    read_probe(got0, got1);
    if (got0 !== 18'h01111 || got1 !== 18'h02222) fail($sformatf("probe load gave %05h %05h", got0, got1));
    cfg_reset_pulse(8);
    repeat (8) cfg_edge();
    check_rw_reset();
    read_probe(got0, got1);
    if (got0 !== 18'h01111 || got1 !== 18'h02222) fail($sformatf("shadows lost in a configuration reset: %05h %05h", got0, got1));

    // Core reset alone: registers kept, core values cleared
    write_expect(REG_LOCK, 32'h0000_4321, OKAY);
    core_reset_pulse(16);
    repeat (3000) core_edge();
    read_expect(REG_LOCK, 32'h0000_4321, 32'hFFFF_FFFF, OKAY);
    check_core_reset_values();
    write_expect(REG_LOCK, 32'h0, OKAY);

    // TAP reset alone selects IDCODE, also in the middle of a scan
    tap_ir(IR_BYPASS);
    tap_trst(2);
    tap_check_idcode();
    begin
      bit tdo;
      tap_ir(IR_BYPASS);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      repeat (7) tap_step(1'b0, 1'b1, tdo);
      tap_trst(2);
      tap_check_idcode();
    end

    // TAP reset with TMS moving inside it, then TMS 0, 1, 1, 0 from the first
    // clk_test cycle after it. tap_trst_n is released through a two-stage
    // synchronizer, so the TAP stays in Test-Logic-Reset over the first two
    // rising edges whatever TMS is. A TAP that moved on them would be in
    // Capture-IR after the pattern instead of Run-Test/Idle.
    begin
      bit tdo;
      tap_ir(IR_BYPASS);
      @(negedge clk_test);
      tap_trst_n = 1'b0;
      tap_tms <= 1'b0;
      @(negedge clk_test);
      tap_tms <= 1'b1;
      @(negedge clk_test);
      tap_trst_n = 1'b1;
      tap_tms <= 1'b0;
      tap_tdi <= 1'b0;
      @(posedge clk_test);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_check_idcode();
    end

    // Core reset in each clk_core cycle of a COMMIT load. Until the load
    // clears COMMIT, COMMIT stays set and the set loads when the core leaves
    // its reset. After that the reset clears the shadows and COMMIT is 0.
    begin
      int outcome [8];
      int changes;
      for (int k = 0; k < 8; k++) begin
        load_probe(18'h00300 + 18'(k), 18'h00400 + 18'(k));
        axi_acquire();
        fork
          axi_write_raw(REG_COMMIT, 32'h1, 4'hF, 0, response, accepted, done);
          begin
            cfg_edge();
            wait (write_accepted_at >= 0);
            target = core_cycle + 2 * (write_accepted_at - cfg_cycle) + k;
            while (core_cycle < target) core_edge();
            rst_core_n = 1'b0;
            repeat (16) core_edge();
            rst_core_n = 1'b1;
          end
        join
        axi_release();
        repeat (3000) core_edge();
        read_expect(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, OKAY);
        read_probe(got0, got1);
        if (got0 === 18'h00300 + 18'(k) && got1 === 18'h00400 + 18'(k)) begin
          outcome[k] = 0;
        end else if (got0 === 18'h0 && got1 === 18'h0) begin
          outcome[k] = 1;
        end else begin
          outcome[k] = -1;
          fail($sformatf("core reset %0d cycles into a COMMIT load left FPOS %05h %05h", k, got0, got1));
        end
        cfg_reset_pulse(8);
        repeat (8) cfg_edge();
      end
      changes = 0;
      for (int k = 1; k < 8; k++) if (outcome[k] != outcome[k - 1]) changes++;
      if (outcome[0] != 0 || outcome[7] != 1 || changes != 1)
        fail($sformatf("core reset across a COMMIT load: outcomes %p (0 loaded after, 1 cleared)", outcome));
    end

    // Configuration reset in each clk_core cycle of a COMMIT load
    old0 = 18'h0;
    old1 = 18'h0;
    for (int k = 0; k < 16; k++) begin
      new0 = 18'h00100 + 18'(k);
      new1 = 18'h20000 + 18'(k);
      load_probe(new0, new1);
      axi_acquire();
      fork
        axi_write_raw(REG_COMMIT, 32'h1, 4'hF, 0, response, accepted, done);
        begin
          cfg_edge();
          wait (write_accepted_at >= 0);
          target = core_cycle + 2 * (write_accepted_at - cfg_cycle) + k;
          while (core_cycle < target) core_edge();
          rst_cfg_n = 1'b0;
        end
      join
      axi_release();
      repeat (8) cfg_edge();
      rst_cfg_n = 1'b1;
      repeat (8) cfg_edge();
      read_probe(got0, got1);
      if (!((got0 === old0 && got1 === old1) || (got0 === new0 && got1 === new1)))
        fail($sformatf("configuration reset %0d cycles into a COMMIT load gave a mixed set: %05h %05h (old %05h %05h, new %05h %05h)",
                       k, got0, got1, old0, old1, new0, new1));
      read_expect(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, OKAY);
      read_expect(REG_FINGER, 32'h0, 32'hFFFF_FFFF, OKAY);
      old0 = got0;
      old1 = got1;
    end

    // Core reset in each clk_core cycle of a core-backed read
    for (int k = 0; k < 12; k++) begin
      load_probe(18'h00ABC, 18'h00DEF);
      write_expect(REG_COMMIT, 32'h1, OKAY);
      repeat (40) core_edge();
      axi_acquire();
      accepted = -1;
      fork
        axi_read_raw(REG_FPOS, 0, data, response, accepted, done);
        begin
          target = core_cycle + k;
          while (core_cycle < target) core_edge();
          rst_core_n = 1'b0;
          repeat (16) core_edge();
          rst_core_n = 1'b1;
        end
      join
      axi_release();
      if (!((response === OKAY && data === 32'h8000_0ABC) || (response === OKAY && data[17:0] === 18'h00ABC)
            || (response === SLVERR && data === 32'h0)))
        fail($sformatf("FPOS0 read with a core reset %0d cycles in: %08h %b", k, data, response));
      repeat (3000) core_edge();
      read_expect(REG_FPOS, 32'h0, 32'hFFFF_FFFF, OKAY);
    end

    // Configuration reset in each clk_cfg cycle of a write and of a read
    for (int k = 0; k < 8; k++) begin
      axi_acquire();
      fork
        axi_write_raw(REG_LOCK, 32'h0000_0055, 4'hF, 2, response, accepted, done);
        begin
          repeat (k + 1) cfg_edge();
          rst_cfg_n = 1'b0;
          axi_abort = 1'b1;
        end
      join
      axi_awvalid <= 1'b0;
      axi_wvalid  <= 1'b0;
      axi_bready  <= 1'b0;
      repeat (7) begin
        cfg_sample();
        check_idle_axi_in_reset();
      end
      cfg_edge();
      rst_cfg_n = 1'b1;
      axi_abort = 1'b0;
      axi_release();
      read_expect(REG_LOCK, 32'h0, 32'hFFFF_FFFF, OKAY);

      axi_acquire();
      fork
        axi_read_raw(REG_ID, 2, data, response, accepted, done);
        begin
          repeat (k + 1) cfg_edge();
          rst_cfg_n = 1'b0;
          axi_abort = 1'b1;
        end
      join
      axi_arvalid <= 1'b0;
      axi_rready  <= 1'b0;
      repeat (7) begin
        cfg_sample();
        check_idle_axi_in_reset();
      end
      cfg_edge();
      rst_cfg_n = 1'b1;
      axi_abort = 1'b0;
      axi_release();
      read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, OKAY);

      axi_acquire();
      fork
        axi_read_raw(REG_GAIN, 2, data, response, accepted, done);
        begin
          repeat (k + 1) cfg_edge();
          rst_cfg_n = 1'b0;
          axi_abort = 1'b1;
        end
      join
      axi_arvalid <= 1'b0;
      axi_rready  <= 1'b0;
      repeat (7) begin
        cfg_sample();
        check_idle_axi_in_reset();
      end
      cfg_edge();
      rst_cfg_n = 1'b1;
      axi_abort = 1'b0;
      axi_release();
      read_expect(REG_GAIN, 32'd32, 32'hFFFF_FFFF, OKAY);
    end

    // Configuration reset at minimum length, with a write and a read of one
    // register presented in the first cycle after it. Both are taken on one
    // edge once the clear has passed, so the read gives the cleared value.
    begin
      longint write_edge;
      longint read_edge;
      int     waited;
      cfg_edge();
      rst_cfg_n = 1'b0;
      repeat (8) cfg_edge();
      axi_acquire();
      rst_cfg_n = 1'b1;
      axi_awaddr  <= REG_LOCK;
      axi_wdata   <= 32'h0000_0ACE;
      axi_wstrb   <= 4'hF;
      axi_awvalid <= 1'b1;
      axi_wvalid  <= 1'b1;
      axi_araddr  <= REG_LOCK;
      axi_arvalid <= 1'b1;
      axi_bready  <= 1'b1;
      axi_rready  <= 1'b1;
      write_edge = -1;
      read_edge = -1;
      waited = 0;
      while ((write_edge < 0 || read_edge < 0) && waited < 40) begin
        cfg_sample();
        if (axi_awready === 1'b1 && write_edge < 0) write_edge = cfg_cycle + 1;
        if (axi_arready === 1'b1 && read_edge < 0) read_edge = cfg_cycle + 1;
        cfg_edge();
        if (write_edge >= 0) begin
          axi_awvalid <= 1'b0;
          axi_wvalid  <= 1'b0;
        end
        if (read_edge >= 0) axi_arvalid <= 1'b0;
        waited++;
      end
      if (write_edge < 0 || read_edge < 0) fail("write or read from the first cycle after a configuration reset not taken");
      if (axi_rvalid !== 1'b1 || axi_bvalid !== 1'b1) cfg_sample();
      if (axi_bresp !== OKAY) fail($sformatf("write from the first cycle after a configuration reset: %b", axi_bresp));
      if (axi_rresp !== OKAY || axi_rdata !== ((read_edge <= write_edge) ? 32'h0 : 32'h0000_0ACE))
        fail($sformatf("read from the first cycle after a configuration reset: %08h %b (read edge %0d, write edge %0d)",
                       axi_rdata, axi_rresp, read_edge, write_edge));
      cfg_edge();
      axi_bready <= 1'b0;
      axi_rready <= 1'b0;
      axi_release();
      read_expect(REG_LOCK, 32'h0000_0ACE, 32'hFFFF_FFFF, OKAY);
      write_expect(REG_LOCK, 32'h0, OKAY);
    end

    // COMMIT written in a core reset loads once the core runs
    core_edge();
    rst_core_n = 1'b0;
    repeat (4) cfg_edge();
    load_probe(18'h03333, 18'h04444);
    write_expect(REG_COMMIT, 32'h1, OKAY);
    repeat (16) core_edge();
    rst_core_n = 1'b1;
    repeat (200) core_edge();
    read_probe(got0, got1);
    if (got0 !== 18'h03333 || got1 !== 18'h04444)
      fail($sformatf("COMMIT from a core reset loaded %05h %05h, expected 03333 04444", got0, got1));
    read_expect(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, OKAY);

    // The same with the configuration reset asserted before the core leaves
    // its reset. COMMIT and the registers hold until the fifth clk_cfg edge,
    // and the core must not load them in that window.
    core_edge();
    rst_core_n = 1'b0;
    repeat (4) cfg_edge();
    load_probe(18'h05555, 18'h06666);
    write_expect(REG_COMMIT, 32'h1, OKAY);
    repeat (16) core_edge();
    rst_cfg_n = 1'b0;
    repeat (4) core_edge();
    rst_core_n = 1'b1;
    repeat (16) core_edge();
    rst_cfg_n = 1'b1;
    repeat (200) core_edge();
    read_probe(got0, got1);
    if (got0 !== 18'h0 || got1 !== 18'h0)
      fail($sformatf("core left its reset during a configuration reset and loaded %05h %05h", got0, got1));
    check_rw_reset();

    // Leave everything at reset
    core_reset_pulse(16);
    cfg_reset_pulse(8);
    repeat (3000) core_edge();
    check_rw_reset();
    check_core_reset_values();
  endtask

  // ==========================================================================
  // Dwell boundaries of a running search, zero input
  // ==========================================================================
  localparam logic [17:0] PROBE_POSITION [2][2] = '{'{18'h01234, 18'h05678}, '{18'h0ABCD, 18'h0EF01}};

  // Two complete sets that differ in THRESH and in the positions of fingers
  // 0 and 1. Set 0 reports every offset of zero input and set 1 none.
  task automatic write_set(int which);
    write_expect(REG_DWELL, 32'h0, OKAY);
    write_expect(REG_THRESH, (which == 0) ? 32'h0 : 32'h1, OKAY);
    write_expect(REG_TRACK, 32'h27, OKAY);
    write_expect(REG_LOCK, 32'h007F_FFFF, OKAY);
    write_expect(REG_FINGER + 12'h0, 32'h8000_0000 | 32'(PROBE_POSITION[which][0]), OKAY);
    write_expect(REG_FINGER + 12'h4, 32'h8000_0000 | 32'(PROBE_POSITION[which][1]), OKAY);
    write_expect(REG_CTRL, 32'h3, OKAY);
  endtask

  // Which set the shadows hold, from the fingers' positions, or -1 for a mix
  task automatic shadow_set(output int which);
    logic [17:0] position0;
    logic [17:0] position1;
    read_probe(position0, position1);
    which = -1;
    for (int k = 0; k < 2; k++)
      if (position0 === PROBE_POSITION[k][0] && position1 === PROBE_POSITION[k][1]) which = k;
  endtask

  function automatic longint segment_end(int segment);
    return zero_sync_cycle + 12 * (4096 * longint'(segment) + 4095);
  endfunction

  task automatic wait_core_cycle(longint target);
    if (core_cycle > target) fail($sformatf("cycle %0d has passed (now %0d)", target, core_cycle));
    while (core_cycle < target) core_edge();
  endtask

  // A clk_core cycle number names its rising edge. cfg_reference is one
  // that is also a rising edge of clk_cfg.
  longint cfg_reference;

  function automatic bit cfg_rise(longint number);
    return ((number - cfg_reference) % 2) == 0;
  endfunction

  // Two writes whose handshakes complete on rising edges accept_edge and
  // accept_edge + 4, the next edge that the slave allows. accept_edge must be
  // a clk_cfg edge; ready rises on the clk_cfg edge before each.
  task automatic write_pair_on_edge(input logic [11:0] address0, input logic [31:0] data0,
                                    input logic [11:0] address1, input logic [31:0] data1,
                                    input longint accept_edge, output logic [1:0] response0,
                                    output logic [1:0] response1);
    if (!cfg_rise(accept_edge)) fail($sformatf("edge %0d is not a clk_cfg edge", accept_edge));
    wait_core_cycle(accept_edge - 3);
    if (axi_awready !== 1'b0 || axi_bvalid !== 1'b0) fail("write port busy before a timed write");
    axi_awaddr  <= address0;
    axi_wdata   <= data0;
    axi_wstrb   <= 4'hF;
    axi_awvalid <= 1'b1;
    axi_wvalid  <= 1'b1;
    axi_bready  <= 1'b1;
    for (int k = 0; k < 2; k++) begin
      wait_core_cycle(accept_edge + 4 * k - 1);
      if (axi_awready !== 1'b1 || axi_wready !== 1'b1)
        fail($sformatf("write %0d not ready for edge %0d", k, accept_edge + 4 * k));
      wait_core_cycle(accept_edge + 4 * k);
      axi_awaddr <= address1;
      axi_wdata  <= data1;
      if (k == 1) begin
        axi_awvalid <= 1'b0;
        axi_wvalid  <= 1'b0;
      end
      wait_core_cycle(accept_edge + 4 * k + 1);
      if (axi_bvalid !== 1'b1) fail($sformatf("no response to write %0d", k));
      if (k == 0) response0 = axi_bresp;
      else response1 = axi_bresp;
    end
    cfg_edge();
    axi_bready <= 1'b0;
  endtask

  // Search reports received and reports dropped since a mark
  int          mark_reports;
  logic [31:0] mark_drops;

  task automatic set_mark();
    logic [1:0] response;
    mark_reports = zero_search_total;
    axi_read(REG_DROPS, mark_drops, response);
  endtask

  // Every offset of a set 0 dwell is reported or dropped, and none of a set 1 dwell
  task automatic check_since_mark(int held, string what);
    logic [31:0] drops;
    logic [1:0]  response;
    int          received;
    int          dropped;
    axi_read(REG_DROPS, drops, response);
    received = zero_search_total - mark_reports;
    dropped = int'(drops - mark_drops);
    if (response !== OKAY || received + dropped != ((held == 0) ? 512 : 0))
      fail($sformatf("%s: %0d search reports and %0d drops under set %0d", what, received, dropped, held));
  endtask

  task automatic check_sweep_running();
    read_expect(REG_STATUS, 32'h7, 32'h7, OKAY);
  endtask

  // Mid-traffic resets in a set 0 dwell with the stream stalled: a
  // configuration reset with a write in flight and a TAP scan across it, a
  // TAP reset with a core-backed read in flight, and writes to DROPS while
  // the core counts drops. The tracker reports of set 0 fall outside.
  task automatic stalled_resets(longint boundary);
    logic [31:0] data;
    logic [31:0] last_drops;
    logic [1:0]  response;
    longint      accepted;
    bit          done;

    wait_core_cycle(boundary + 21000);
    rpt_ready <= 1'b0;
    wait_core_cycle(boundary + 23000);
    last_drops = mark_drops;
    for (int k = 0; k < 6; k++) begin
      write_expect(REG_DROPS, 32'h0, SLVERR);
      axi_read(REG_DROPS, data, response);
      if (response !== OKAY || data < last_drops)
        fail($sformatf("DROPS read %0d (%b) after %0d", data, response, last_drops));
      last_drops = data;
    end
    if (last_drops == mark_drops) fail("no report dropped while the stream was stalled");

    fork
      tap_check_idcode();
      cfg_reset_in_traffic(8);
    join

    axi_acquire();
    fork
      axi_read_raw(REG_FPOS, 6, data, response, accepted, done);
      tap_trst(2);
    join
    axi_release();
    if (response !== OKAY || data !== {14'd0, PROBE_POSITION[0][0]})
      fail($sformatf("FPOS0 read across a TAP reset: %08h %b", data, response));
    tap_check_idcode();

    wait_core_cycle(boundary + 26000);
    rpt_ready <= 1'b1;
  endtask

  // MBIST in a running search with the stream stalled, then a core reset
  // with words still held in the stream's FIFO
  task automatic mbist_and_core_reset(longint boundary, int held);
    logic [31:0] data;
    logic [31:0] drops;
    logic [31:0] drops_after;
    logic [1:0]  response;
    int          loaded;
    int          waited;
    bit          word_seen;

    wait_core_cycle(boundary + 3000);
    rpt_ready <= 1'b0;
    wait_core_cycle(boundary + 5000);

    // From STATUS bit 3 on, reports are discarded without being counted
    tap_ir(IR_MBIST);
    waited = 0;
    do begin
      axi_read(REG_STATUS, data, response);
      waited++;
    end while (data[3] !== 1'b1 && waited < 40);
    if (data[3] !== 1'b1) fail("STATUS never showed MBIST active");
    axi_read(REG_DROPS, drops, response);

    // AXI works as usual, and COMMIT loads at once as the search is stopped
    write_expect(REG_LOCK, 32'h0000_0321, OKAY);
    read_expect(REG_LOCK, 32'h0000_0321, 32'hFFFF_FFFF, OKAY);
    write_set(1 - held);
    write_expect(REG_COMMIT, 32'h1, OKAY);
    waited = 0;
    do begin
      axi_read(REG_COMMIT, data, response);
      waited++;
    end while (data[0] === 1'b1 && waited < 20);
    if (data !== 32'h0) fail("COMMIT during MBIST did not load at once");
    shadow_set(loaded);
    if (loaded != 1 - held) fail($sformatf("set %0d in the shadows after a load during MBIST", loaded));

    // A configuration reset during the test changes nothing in it
    cfg_reset_pulse(8);
    repeat (8) cfg_edge();
    check_rw_reset();
    wait_core_cycle(boundary + 5000 + MBIST_CYCLES);
    axi_read(REG_DROPS, drops_after, response);
    if (drops_after !== drops) fail($sformatf("DROPS went from %0d to %0d during MBIST", drops, drops_after));
    read_expect(REG_STATUS, 32'h8, 32'h8, OKAY);
    tap_ir(IR_MBIST_STAT);
    tap_check_mbist_status();
    tap_ir(IR_IDCODE);

    // Core reset at minimum length: the FIFO still holds words, a TAP scan
    // shifts, and a sync sample comes inside. In the first cycle after it the
    // stream is ready, a read is presented and a sync sample arrives.
    fe_override = 1'b1;
    word_seen = 1'b0;
    fork
      tap_check_idcode();
      begin
        core_edge();
        rst_core_n = 1'b0;
        for (int c = 0; c < 16; c++) begin
          fe_valid <= (c % 12) == 1;
          fe_sync  <= (c % 12) == 1;
          fe_i     <= '0;
          fe_q     <= '0;
          core_edge();
        end
        rst_core_n = 1'b1;
        fe_valid <= 1'b1;
        fe_sync  <= 1'b1;
        rpt_ready <= 1'b1;
        if (clk_cfg === 1'b1) core_edge();
        axi_acquire();
        axi_araddr  <= REG_GAIN;
        axi_arvalid <= 1'b1;
        core_edge();
        fe_valid <= 1'b0;
        fe_sync  <= 1'b0;
        do cfg_sample(); while (axi_arready !== 1'b1);
        cfg_edge();
        axi_arvalid <= 1'b0;
        axi_rready  <= 1'b1;
        do cfg_sample(); while (axi_rvalid !== 1'b1);
        if (!((axi_rresp === OKAY && axi_rdata === 32'd32) || (axi_rresp === SLVERR && axi_rdata === 32'h0)))
          fail($sformatf("GAIN read from the first cycle after a core reset: %08h %b", axi_rdata, axi_rresp));
        cfg_edge();
        axi_rready <= 1'b0;
        axi_release();
      end
      begin
        wait (rst_core_n === 1'b0);
        wait (rst_core_n === 1'b1);
        repeat (300) begin
          core_edge();
          if (rpt_valid !== 1'b0) word_seen = 1'b1;
        end
      end
    join
    if (word_seen) fail("a report word left after a core reset that empties the FIFO");

    // Samples without a sync follow; both syncs were ignored
    for (int c = 0; c < 3000; c++) begin
      fe_valid <= (c % 12) == 0;
      fe_sync  <= 1'b0;
      core_edge();
    end
    read_expect(REG_STATUS, 32'h2, 32'h3, OKAY);
    fe_override = 1'b0;
  endtask

  task automatic boundary_cases();
    int          held;
    int          loaded;
    int          outcome [SWEEP_POINTS];
    int          changes;
    longint      boundary;
    longint      clear_edge;
    logic [31:0] data;
    logic [31:0] drops;
    logic [1:0]  response;
    logic [1:0]  second_response;

    zero_reports = 1'b1;
    for (int f = 0; f < 2; f++) begin
      zero_finger_on[f] = 1'b1;
      zero_position[f][0] = PROBE_POSITION[0][f];
      zero_position[f][1] = PROBE_POSITION[1][f];
    end
    core_edge();
    cfg_reference = (clk_cfg === 1'b1) ? core_cycle : core_cycle + 1;

    // Set 0 loads at once, then zero input from a sync; segment 0 starts the search
    repeat (1500) core_edge();
    write_set(0);
    write_expect(REG_COMMIT, 32'h1, OKAY);
    zero_sync_due = 1'b1;
    zero_stream = 1'b1;
    wait (zero_sample > 100);
    shadow_set(held);
    if (held != 0) fail($sformatf("set %0d loaded while the search was stopped", held));
    set_mark();

    // SR-5: rst_cfg_n at minimum length, falling in each cycle from ten
    // before to one after a dwell boundary with COMMIT set. The shadows keep
    // the old set or take the whole new one, and the search runs on.
    for (int i = 0; i < SWEEP_POINTS; i++) begin
      boundary = segment_end(i + 1) - BOUNDARY_LEAD;
      wait_core_cycle(boundary - 20000);
      write_set(1 - held);
      write_expect(REG_COMMIT, 32'h1, OKAY);
      wait_core_cycle(boundary - 1000);
      check_since_mark(held, $sformatf("dwell before boundary %0d", i + 1));
      set_mark();

      wait_core_cycle(boundary + i - 10);
      rst_cfg_n = 1'b0;
      repeat (8) cfg_edge();
      rst_cfg_n = 1'b1;
      repeat (8) cfg_edge();
      shadow_set(loaded);
      if (loaded < 0) begin
        fail($sformatf("configuration reset %0d cycles from a dwell boundary left a mixed set", i - 10));
        outcome[i] = -1;
      end else begin
        outcome[i] = (loaded == held) ? 0 : 1;
        held = loaded;
      end
      read_expect(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, OKAY);
      check_rw_reset();
      wait_core_cycle(boundary + 10000);
      check_sweep_running();

      // Mid-traffic resets in one set 0 dwell, clear of the tracker reports
      if (i == 3) stalled_resets(boundary);
    end

    changes = 0;
    for (int i = 1; i < SWEEP_POINTS; i++) if (outcome[i] != outcome[i - 1]) changes++;
    if (outcome[0] != 0 || outcome[SWEEP_POINTS - 1] != 1 || changes != 1) begin
      string pattern;
      pattern = "";
      foreach (outcome[i]) pattern = {pattern, $sformatf(" %0d", outcome[i])};
      fail($sformatf("loads over the reset sweep (0 old, 1 new):%s", pattern));
    end
    for (int i = 0; i < SWEEP_POINTS; i++)
      if (outcome[i] == 1) begin
        $display("configuration reset sweep: the new set loads from %0d cycles before the boundary", 10 - i);
        break;
      end

    // COMMIT written on the clk_cfg edge on which the load clears it: COMMIT
    // stays set, the next write is refused, and the set loads again at the
    // next boundary. FPOS reads across the load give the old or new position.
    boundary = segment_end(SWEEP_POINTS + 1) - BOUNDARY_LEAD;
    clear_edge = cfg_rise(boundary + 2) ? boundary + 2 : boundary + 3;
    wait_core_cycle(boundary - 20000);
    write_set(1 - held);
    write_expect(REG_COMMIT, 32'h1, OKAY);
    wait_core_cycle(boundary - 1000);
    check_since_mark(held, "dwell before the first COMMIT race");
    set_mark();
    axi_acquire();
    fork
      begin
        write_pair_on_edge(REG_COMMIT, 32'h1, REG_THRESH, (held == 1) ? 32'h0 : 32'h1, clear_edge,
                           response, second_response);
        if (response !== OKAY) fail($sformatf("COMMIT on its clearing edge: %b", response));
        if (second_response !== SLVERR) fail($sformatf("write after COMMIT was set again: %b", second_response));
      end
      begin
        int      seen;
        longint  accepted;
        bit      done;
        seen = 0;
        while (core_cycle < boundary + 60) begin
          axi_read_raw(REG_FPOS, 0, data, response, accepted, done);
          if (data[17:0] === PROBE_POSITION[1 - held][0]) seen = 1;
          else if (data[17:0] !== PROBE_POSITION[held][0] || seen == 1)
            fail($sformatf("FPOS0 read %05h across a load from %05h to %05h", data[17:0],
                           PROBE_POSITION[held][0], PROBE_POSITION[1 - held][0]));
        end
        if (seen == 0) fail("FPOS0 never showed the new position");
      end
    join
    axi_release();
    held = 1 - held;
    repeat (8) cfg_edge();
    shadow_set(loaded);
    if (loaded != held) fail($sformatf("set %0d in the shadows after the COMMIT race, expected %0d", loaded, held));
    read_expect(REG_COMMIT, 32'h1, 32'hFFFF_FFFF, OKAY);

    // A write on the clearing edge is refused and one two clk_cfg edges
    // later is taken. The pending COMMIT from above loads the same set.
    boundary = segment_end(SWEEP_POINTS + 2) - BOUNDARY_LEAD;
    clear_edge = cfg_rise(boundary + 2) ? boundary + 2 : boundary + 3;
    wait_core_cycle(boundary - 20000);
    write_expect(REG_COMMIT, 32'h1, OKAY);
    read_expect(REG_COMMIT, 32'h1, 32'hFFFF_FFFF, OKAY);
    read_expect(REG_THRESH, (held == 0) ? 32'h0 : 32'h1, 32'hFFFF_FFFF, OKAY);
    wait_core_cycle(boundary - 1000);
    check_since_mark(held, "dwell before the second COMMIT race");
    set_mark();
    axi_acquire();
    write_pair_on_edge(REG_THRESH, (held == 0) ? 32'h0 : 32'h1, REG_THRESH, (held == 0) ? 32'h0 : 32'h1,
                       clear_edge, response, second_response);
    axi_release();
    if (response !== SLVERR) fail($sformatf("write on the edge that clears COMMIT: %b", response));
    if (second_response !== OKAY) fail($sformatf("first write after COMMIT cleared: %b", second_response));
    read_expect(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, OKAY);
    shadow_set(loaded);
    if (loaded != held) fail($sformatf("set %0d in the shadows after the second race, expected %0d", loaded, held));

    mbist_and_core_reset(boundary, held);
    zero_stream = 1'b0;
  endtask

  // ==========================================================================
  // MBIST cut short
  // ==========================================================================
  // clk_core edges after a change of the MBIST request. The controller sees
  // it at edge 3, behind two synchronizer stages. With the search idle the
  // start is held from edge 1,034 to START_EDGE: stop, 1,024 settle and four
  // enable cycles, and three start cycles. A 512-word March C- then runs
  // 5,120 cycles, and done is recorded at edge DONE_EDGE after the start,
  // behind the compare and the slices' result registers.
  localparam int SEEN_EDGE     = 3;
  localparam int START_EDGE    = 1036;
  localparam int DONE_EDGE     = 5126;
  localparam int UPDATE_STEPS  = 11;
  localparam int REFILL_CYCLES = 540;

  // clk_test edges from a request change at request_time to one that the
  // controller sees 'target' to 'target + spread' clk_core edges later, with
  // both changes clear of clk_core edges; -1 if there is none
  function automatic int update_distance(realtime request_time, realtime rise, realtime period,
                                         realtime test_period, longint target, int spread);
    real first;
    real second;
    first = (request_time - rise) / period;
    if (first - $floor(first) < 0.05 || first - $floor(first) > 0.95) return -1;
    for (int steps = int'($floor((target - 1) * period / test_period));
         steps * test_period < (target + spread + 2) * period; steps++) begin
      second = first + steps * test_period / period;
      if (second - $floor(second) > 0.05 && second - $floor(second) < 0.95 &&
          $floor(second) - $floor(first) >= target && $floor(second) - $floor(first) <= target + spread)
        return steps;
    end
    return -1;
  endfunction

  // Cuts the test so that the controller sees the request fall at edge 'at'
  // after the engines' start, or up to 'spread' edges later. An instruction
  // changes the request on the clk_test edge UPDATE_STEPS after its load
  // begins, so both loads begin on clk_test edges chosen against clk_core.
  task automatic mbist_cut(int at, int spread, bit by_reset, bit read_status);
    realtime     rise;
    realtime     period;
    realtime     test_period;
    longint      target;
    longint      request_cycle;
    longint      landed;
    int          distance;
    int          tries;
    logic [63:0] value;

    target = START_EDGE + at - SEEN_EDGE;
    @(posedge clk_core);
    rise = $realtime;
    @(posedge clk_core);
    period = $realtime - rise;
    @(posedge clk_test);
    test_period = $realtime;
    @(posedge clk_test);
    test_period = $realtime - test_period;
    tries = 0;
    do begin
      @(posedge clk_test);
      distance = update_distance($realtime + UPDATE_STEPS * test_period, rise, period, test_period,
                                 by_reset ? 0 : target, by_reset ? 0 : spread);
      tries++;
    end while (distance < 0 && tries < 16);
    if (distance < 0) begin
      fail($sformatf("no clk_test edges place a cut at edge %0d", at));
      return;
    end

    tap_ir(IR_MBIST);
    @(posedge clk_test);
    request_cycle = core_cycle;
    if (by_reset) begin
      while (core_cycle < request_cycle + target) core_edge();
      tap_trst_n = 1'b0;
      landed = core_cycle - request_cycle;
      repeat (3) @(negedge clk_test);
      tap_trst_n = 1'b1;
      tap_idle(2);
      if (read_status) tap_ir(IR_MBIST_STAT);
    end else begin
      repeat (distance - UPDATE_STEPS) @(posedge clk_test);
      tap_ir(IR_MBIST_STAT);
      @(posedge clk_test);
      landed = core_cycle - request_cycle;
    end
    $display("MBIST cut at edge %0d after the start by %s", landed - target + at, by_reset ? "tap_trst_n" : "instruction");
    if (landed < target || landed > target + spread)
      fail($sformatf("MBIST cut for edge %0d landed at edge %0d", at, landed - target + at));
    if (!read_status) return;

    // Done and the fail bits are cleared at the start and recorded at done.
    // Done reaches the TAP through two clk_test stages.
    tap_idle(3);
    tap_dr(21, '0, value);
    if (value[20:0] !== ((at >= DONE_EDGE) ? 21'h1 : 21'h0))
      fail($sformatf("MBIST_STAT %06h after a cut at edge %0d", value[20:0], at));
    while (core_cycle < request_cycle + target + SEEN_EDGE + REFILL_CYCLES) core_edge();
  endtask

  // Cuts in the first and last address of every element, by tap_trst_n where
  // an address takes one cycle, and in the cycle that done rises. The last
  // cut leaves the engines running into a new request. It comes late in the
  // March, because a start while an engine still reads would carry its last
  // two reads into the new test's compare and set fail bits.
  task automatic mbist_cut_cases();
    mbist_cut(1, 0, 1'b1, 1'b1);
    mbist_cut(512, 0, 1'b1, 1'b1);
    mbist_cut(513, 1, 1'b0, 1'b1);
    mbist_cut(1535, 1, 1'b0, 1'b1);
    mbist_cut(1537, 1, 1'b0, 1'b1);
    mbist_cut(2559, 1, 1'b0, 1'b1);
    mbist_cut(2561, 1, 1'b0, 1'b1);
    mbist_cut(3583, 1, 1'b0, 1'b1);
    mbist_cut(3585, 1, 1'b0, 1'b1);
    mbist_cut(4607, 1, 1'b0, 1'b1);
    mbist_cut(5120, 0, 1'b1, 1'b1);
    mbist_cut(DONE_EDGE - 1, 0, 1'b1, 1'b1);
    mbist_cut(DONE_EDGE, 0, 1'b0, 1'b1);
    mbist_cut(DONE_EDGE, 0, 1'b1, 1'b1);
    mbist_cut(4609, 0, 1'b1, 1'b0);

    tap_ir(IR_MBIST);
    repeat (REFILL_CYCLES + START_EDGE + DONE_EDGE + 500) core_edge();
    tap_ir(IR_MBIST_STAT);
    tap_check_mbist_status();
  endtask

  // ==========================================================================
  // Finger restarts
  // ==========================================================================
  // Fingers in the mask take their reports from the next set of candidates.
  // Every report that the set before required must have arrived by then.
  task automatic track_start(logic [FINGERS-1:0] fingers);
    int key;
    for (int f = 0; f < FINGERS; f++) begin
      if (!fingers[f]) continue;
      for (int c = track_first[f]; c < track_first[f] + 16; c++) begin
        if (track_candidate[f] >= 0 && c != track_candidate[f]) continue;
        for (int s = 0; s < 256; s++) begin
          key = (f << 23) | (c << 15) | s;
          if (!expect_track.exists(key)) break;
          if (required_track[key] && (track_candidate[f] < 0 || s >= track_received[f])) begin
            fail($sformatf("finger %0d: report %0d of candidate %0d missing before its restart", f, s, c));
            break;
          end
        end
      end
      $display("finger %0d: %0d reports before its restart", f, track_received[f]);
      track_first[f] += 16;
      track_candidate[f] = -1;
      track_sequence[f] = 0;
      track_received[f] = 0;
    end
  endtask

  task automatic run_sequence(int number);
    case (number)
      SEQ_AXI_CASES:    axi_response_cases();
      SEQ_RESET_CYCLES: reset_cycle_cases();
      SEQ_BOUNDARY:     boundary_cases();
      SEQ_MBIST_CUTS:   mbist_cut_cases();
      default: fail($sformatf("unknown sequence %0d", number));
    endcase
    $display("sequence %0d done at slot %0d", number, slot);
  endtask

  // ==========================================================================
  // Realigning fe_sync against the sweep, zero input
  // ==========================================================================
  // Sample positions in a segment and report timing, in clk_core cycles. A
  // report already taken when a realign arrives may still leave within
  // REALIGN_GRACE cycles of its sample.
  localparam int LAST_KEPT_SAMPLE = 4092;
  localparam int LAST_SAMPLE      = 4095;
  localparam int REALIGN_GRACE    = 40;

  localparam int REALIGN_HALT  = 1;
  localparam int REALIGN_TAKE  = 2;
  localparam int REALIGN_AFTER = 3;

  bit     realign_synced;
  longint realign_origin;
  logic [31:0] realign_drops;
  logic [31:0] realign_overrun;

  initial realign_synced = 1'b0;

  // Search reports counted once the report checks of this edge have run
  task automatic report_count(output int count);
    #1ps;
    count = zero_search_total;
  endtask

  // The sample carrying fe_sync is taken on rising edge 'edge_cycle', and
  // zero samples follow every 12 cycles from it
  task automatic sync_sample_at(longint edge_cycle);
    wait_core_cycle(edge_cycle - 1);
    #1ps;
    fe_override = 1'b1;
    zero_stream = 1'b0;
    fe_valid = 1'b1;
    fe_sync  = 1'b1;
    fe_i     = '0;
    fe_q     = '0;
    core_edge();
    #1ps;
    fe_valid = 1'b0;
    fe_sync  = 1'b0;
    wait_core_cycle(edge_cycle + 10);
    #1ps;
    zero_sample     = 0;
    zero_sync_cycle = edge_cycle - 1;
    zero_sync_due   = 1'b0;
    zero_stream     = 1'b1;
    fe_override     = 1'b0;
  endtask

  task automatic realign_setup();
    logic [1:0] response;
    zero_reports = 1'b1;
    write_expect(REG_DWELL, 32'h0, OKAY);
    write_expect(REG_THRESH, 32'h0, OKAY);
    write_expect(REG_CTRL, 32'h1, OKAY);
    write_expect(REG_COMMIT, 32'h1, OKAY);
    read_expect(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, OKAY);
    axi_read(REG_DROPS, realign_drops, response);
    axi_read(REG_OVERRUN, realign_overrun, response);
    realign_origin = core_cycle + 40;
    sync_sample_at(realign_origin);
    realign_synced = 1'b1;
  endtask

  // Nc = Nnc = 1 and threshold 0, so each segment is a dwell of 512 reports.
  // A realign at 'offset' cycles from a point of segment 0's sweep: the
  // segment's last kept sample (take), its last sample (halt) or the latest
  // sweep end that Section 3 of the specification allows (after), counted
  // from the last kept sample, which writes word 511 and ends the segment. An
  // abandoned dwell sends nothing after the realign, a finished one sends
  // all its reports, and the new segment 0 starts the next sweep.
  task automatic realign_case(int kind, int offset);
    longint      done;
    longint      target;
    longint      window_end;
    int          first;
    int          start;
    int          stop;
    bit          finished;
    logic [31:0] value;
    logic [1:0]  response;
    string       what;

    if (!realign_synced) realign_setup();
    done = realign_origin + 12 * LAST_KEPT_SAMPLE;
    case (kind)
      REALIGN_TAKE: begin
        target = done + offset;
        what = $sformatf("%0d cycles after segment 0's last kept sample", offset);
      end
      REALIGN_HALT: begin
        target = realign_origin + 12 * LAST_SAMPLE + offset;
        what = $sformatf("%0d cycles into segment 0's sweep", offset);
      end
      REALIGN_AFTER: begin
        target = done + SWEEP_CYCLES + offset;
        what = (offset < 0) ? $sformatf("%0d cycles before the latest end of segment 0's sweep", -offset)
                            : $sformatf("%0d cycles after the latest end of segment 0's sweep", offset);
      end
      default: begin
        fail($sformatf("unknown realign case %0d", kind));
        return;
      end
    endcase

    wait_core_cycle(done - 200);
    report_count(first);
    axi_read(REG_OVERRUN, realign_overrun, response);

    // Segment 0 is searched: its sweep is under way before a later realign
    if (kind != REALIGN_TAKE) begin
      wait_core_cycle(done + 600);
      axi_read(REG_STATUS, value, response);
      if (response !== OKAY || value[2] !== 1'b1)
        fail($sformatf("STATUS %08h (%b) 600 cycles after segment 0's end, before a realign %s, expected a sweep",
                       value, response, what));
      check_next_number(value, $sformatf("before a realign %s", what));
    end
    sync_sample_at(target);
    realign_origin = target;

    // Nothing of an abandoned dwell after the grace, all of a finished one
    wait_core_cycle(target + REALIGN_GRACE);
    report_count(start);
    window_end = (kind == REALIGN_AFTER) ? target + 2100 : realign_origin + 12 * LAST_KEPT_SAMPLE - 300;
    wait_core_cycle(target + 2000);
    axi_read(REG_OVERRUN, value, response);
    if (response !== OKAY || value !== realign_overrun)
      fail($sformatf("OVERRUN %0d (%b) after a realign %s, expected %0d", value, response, what, realign_overrun));
    wait_core_cycle(window_end);
    report_count(stop);
    if (kind == REALIGN_AFTER) begin
      axi_read(REG_DROPS, value, response);
      finished = response === OKAY && stop - first + int'(value - realign_drops) == 512;
    end

    // Before the latest end the last pass may still run, so the dwell is
    // either finished or abandoned
    if (kind == REALIGN_AFTER && offset >= 0 && !finished) begin
      fail($sformatf("realign %s: %0d search reports and %0d drops of the dwell, expected 512", what,
                     stop - first, value - realign_drops));
    end else if (kind == REALIGN_AFTER && !finished && stop != start) begin
      fail($sformatf("realign %s: %0d search reports and %0d drops of the dwell, %0d of them %0d to %0d cycles after it, expected 512 or none",
                     what, stop - first, value - realign_drops, stop - start, REALIGN_GRACE, window_end - target));
    end else if (kind != REALIGN_AFTER && stop != start) begin
      fail($sformatf("realign %s: %0d search reports of the abandoned dwell left %0d to %0d cycles after it",
                     what, stop - start, REALIGN_GRACE, window_end - target));
    end
    $display("realign %s: %0d search reports from 200 cycles before the segment's end", what, stop - first);

  endtask

  // ==========================================================================
  // MBIST stop inside a running sweep, zero input
  // ==========================================================================
  // Request points are placed against a pass 0 start PASS_ZERO cycles after
  // the segment's last kept sample, the start seen at 12 lanes; Section 3 of
  // the specification allows up to 160. A report already taken when the
  // controller sees the request may still leave within REALIGN_GRACE cycles,
  // as after a realign. MBIST_HOLD covers the wait for the pass boundary and
  // a whole test, so BYPASS ends it after done. A case with a hold of its own
  // aborts the test instead, with BYPASS seen that many cycles after the
  // request. An abort seen before the pass boundary ends the stop while the
  // sweep still runs, and the abandoned dwell must send nothing all the same.
  localparam int PASS_ZERO  = 120;
  localparam int MBIST_HOLD = 7400;

  // Dwell number that the next sweep must show in STATUS, or -1
  int next_number;

  initial next_number = -1;

  task automatic check_next_number(logic [31:0] status, string what);
    if (next_number >= 0 && int'(status[10:8]) != next_number)
      fail($sformatf("STATUS %08h %s: dwell number %0d, expected %0d", status, what, status[10:8], next_number));
    next_number = -1;
  endtask

  // MBIST requested 'offset' cycles from the start of pass 'pass' of segment
  // 0's sweep (a negative pass counts from the sweep's end). The abandoned
  // dwell sends nothing after the allowance, segment 1 is not searched, and
  // segment 2, the first written wholly after the exit, starts the next
  // dwell with the next number. Segment 2 is segment 0 of the next case.
  task automatic mbist_sweep_case(int pass, int offset, int hold);
    longint      done;
    longint      target;
    longint      request_cycle;
    longint      seen;
    longint      exit_seen;
    longint      resume;
    int          lead;
    int          number;
    int          first;
    int          earlier;
    int          start;
    int          stop;
    logic [31:0] value;
    logic [1:0]  response;
    string       what;

    if (!realign_synced) realign_setup();
    done = realign_origin + 12 * LAST_KEPT_SAMPLE;
    resume = realign_origin + 12 * 2 * 4096;
    if (pass < 0) pass += SWEEP_PASSES;
    target = done + PASS_ZERO + 544 * pass + offset;
    what = (offset < 0) ? $sformatf("%0d cycles before pass %0d", -offset, pass)
                        : $sformatf("%0d cycles into pass %0d", offset, pass);
    if (hold > 0) what = $sformatf("%s, aborted %0d cycles later", what, hold);

    wait_core_cycle(done - 200);
    report_count(first);
    wait_core_cycle(done + 600);
    axi_read(REG_STATUS, value, response);
    if (response !== OKAY || value[2] !== 1'b1) begin
      fail($sformatf("STATUS %08h (%b) 600 cycles after segment 0's end, before MBIST %s, expected a sweep",
                     value, response, what));
      return;
    end
    check_next_number(value, "before MBIST");
    number = int'(value[10:8]);

    // The request changes UPDATE_STEPS clk_test edges after the load
    // begins, and the controller sees it SEEN_EDGE clk_core edges later
    lead = int'($ceil(UPDATE_STEPS * 20.0 / period_ns));
    wait_core_cycle(target - SEEN_EDGE - lead - 1);
    report_count(earlier);
    if (earlier != first && zero_dwell != number)
      fail($sformatf("reports of dwell %0d in the sweep of dwell %0d", zero_dwell, number));
    tap_ir(IR_MBIST);
    @(posedge clk_test);
    request_cycle = core_cycle;
    seen = request_cycle + SEEN_EDGE;

    // Nothing of the abandoned dwell after the allowance. An abort may load
    // BYPASS before the allowance ends, so both run side by side.
    fork
      begin
        wait_core_cycle(seen + REALIGN_GRACE);
        report_count(start);
        zero_retired = number;
      end
      if (hold > 0) begin
        wait_core_cycle(seen + hold - SEEN_EDGE - lead - 1);
        tap_ir(IR_BYPASS);
        @(posedge clk_test);
        exit_seen = core_cycle + SEEN_EDGE;
      end
    join

    // BYPASS and the result after a whole test
    if (hold == 0) begin
      wait_core_cycle(request_cycle + MBIST_HOLD);
      read_expect(REG_STATUS, 32'h8, 32'h8, OKAY);
      tap_ir(IR_BYPASS);
      if (core_cycle + 100 > resume)
        fail($sformatf("MBIST %s ended at cycle %0d, too late for segment 2 at %0d", what, core_cycle, resume));
      tap_ir(IR_MBIST_STAT);
      tap_check_mbist_status();
    end

    wait_core_cycle(done + 12 * 4096 + 600);
    read_expect(REG_STATUS, 32'h3, 32'hF, OKAY);
    wait_core_cycle(done + 12 * 2 * 4096 - 250);
    report_count(stop);
    if (stop != start)
      fail($sformatf("MBIST %s: %0d search reports from %0d cycles after the request to segment 2's end",
                     what, stop - start, REALIGN_GRACE));
    $display("MBIST %s, seen %0d cycles from the pass start: %0d search reports of dwell %0d before it, %0d after",
             what, seen - (target - offset), start - first, number, stop - start);
    if (hold > 0)
      $display("MBIST %s: BYPASS seen %0d cycles from the pass start", what, exit_seen - (target - offset));

    next_number = (number + 1) % 8;
    realign_origin = resume;
  endtask

  // ==========================================================================
  // STATUS read across the assertion of rst_core_n
  // ==========================================================================
  // A read accepted on the 'edges'-th clk_core edge after rst_core_n falls,
  // from 1 to 'count', with the core synchronized and the PN table ready
  task automatic status_reset_cases(int count);
    logic [31:0] held;
    logic [31:0] data;
    logic [1:0]  response;
    longint      accept;
    longint      asserted;
    int          waited;

    for (int edges = 1; edges <= count; edges++) begin
      sync_sample_at(core_cycle + 20);
      waited = 0;
      do begin
        repeat (200) core_edge();
        axi_read(REG_STATUS, held, response);
        waited++;
      end while (held[1:0] !== 2'b11 && waited < 100);
      if (response !== OKAY || held[1:0] !== 2'b11) begin
        fail($sformatf("STATUS %08h (%b) before a core reset, expected synchronized and table ready", held, response));
        continue;
      end

      // ARREADY rises on the clk_cfg edge after ARVALID, so the read is
      // presented two clk_cfg edges ahead of the edge 'accept' that takes it
      axi_acquire();
      core_edge();
      accept = (clk_cfg === 1'b1) ? core_cycle + 8 : core_cycle + 9;
      asserted = accept - edges;
      for (longint c = accept - 7; c <= accept; c++) begin
        wait_core_cycle(c);
        if (c == asserted) rst_core_n = 1'b0;
        if (c == accept - 4) begin
          axi_araddr  <= REG_STATUS;
          axi_arvalid <= 1'b1;
        end
        if (c == accept - 1 && axi_arready !== 1'b1) fail($sformatf("ARREADY low before edge %0d of a core reset", edges));
      end
      axi_arvalid <= 1'b0;
      axi_rready  <= 1'b1;
      waited = 0;
      do begin
        cfg_sample();
        waited++;
      end while (axi_rvalid !== 1'b1 && waited < 100);
      data = axi_rdata;
      response = axi_rresp;
      cfg_edge();
      axi_rready <= 1'b0;
      axi_release();
      if (!((response === OKAY && data === held) || (response === SLVERR && data === 32'h0)))
        fail($sformatf("STATUS read accepted %0d clk_core edges after rst_core_n fell: %08h %b, expected %08h OKAY or 0 SLVERR",
                       edges, data, response, held));

      wait_core_cycle(asserted + 16);
      rst_core_n = 1'b1;
    end
  endtask

  // ==========================================================================
  // Command player
  // ==========================================================================
  task automatic play();
    logic [31:0] at;
    logic [31:0] op;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    logic [1:0]  response;
    longint      accepted;
    bit          done;
    int          count_before;

    for (int n = 0; n < command_count; n++) begin
      at      = command_mem[5 * n];
      op      = command_mem[5 * n + 1];
      address = command_mem[5 * n + 2];
      data    = command_mem[5 * n + 3];
      mask    = command_mem[5 * n + 4];
      wait_slot(int'(at));
      if (slot > int'(at) + 300)
        fail($sformatf("command %0d (op %0d) planned for slot %0d started late", n, op, at));

      case (op)
        OP_WRITE:      write_expect(address[11:0], data, mask[1:0]);
        OP_READ:       read_expect(address[11:0], data, mask, OKAY);
        OP_WRITE_STRB: begin
          axi_acquire();
          axi_write_raw(address[11:0], data, mask[3:0], 0, response, accepted, done);
          axi_release();
          if (response !== SLVERR) fail($sformatf("write with strobes %h: response %b, expected SLVERR", mask[3:0], response));
        end
        OP_READY: begin
          ready_random = mask[0];
          core_edge();
          rpt_ready <= data[0];
        end
        OP_CORE_RESET: core_reset_in_traffic(int'(data));
        OP_CFG_RESET:  cfg_reset_in_traffic(int'(data));
        OP_TRST:       tap_trst(2);
        OP_TAP_IR:     tap_ir(data[3:0]);
        OP_MBIST_STAT: tap_check_mbist_status();
        OP_IDCODE:     tap_check_idcode();
        OP_GAIN: begin
          if (fe_agc_gain !== data[5:0]) fail($sformatf("fe_agc_gain %0d, expected %0d", fe_agc_gain, data[5:0]));
        end
        OP_DROPS: begin
          axi_read(REG_DROPS, value, response);
          missing_total = missing_reports(slot);
          if (response !== OKAY || int'(value) != missing_total)
            fail($sformatf("DROPS %0d (%b), %0d reports missing", value, response, missing_total));
        end
        OP_FPOS: begin
          for (int f = 0; f < FINGERS; f++) begin
            if (track_received[f] == 0) continue;
            do begin
              count_before = track_received[f];
              axi_read(REG_FPOS + 12'(4 * f), value, response);
            end while (count_before != track_received[f]);
            if (response !== OKAY || value[17:0] !== track_last[f][54:37] || value[31] !== track_last[f][56])
              fail($sformatf("FPOS%0d %08h, last report gives position %05h locked %b", f, value,
                             track_last[f][54:37], track_last[f][56]));
          end
        end
        OP_SWEEP: begin
          sweep_polling = data[0];
          if (data[0]) fork poll_sweep(); join_none
        end
        OP_SEQUENCE:   run_sequence(int'(data));
        OP_STATUS_RESET: status_reset_cases(int'(data));
        OP_REALIGN:    realign_case(int'(address), int'(data));
        OP_MBIST_SWEEP: mbist_sweep_case(int'(address), int'(data), int'(mask));
        OP_NOSYNC_VALID: begin
          sync_without_valid = 1'b1;
          repeat (24) core_edge();
          sync_without_valid = 1'b0;
        end
        OP_TRACK_START: track_start(mask[FINGERS-1:0]);
        default: fail($sformatf("unknown command %0d", op));
      endcase
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    // Resets start high for a few clocks, so the synchronizers' outputs are
    // high and then fall. Flops behind a closed clock gate are reset in
    // simulation only by that falling edge. The design's assertions are off
    // until the resets have been asserted, since no rule holds on the
    // state that flops take at power-up.
    $assertoff;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    tap_trst_n = 1'b1;
    #100ns;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    tap_trst_n = 1'b0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;

    load_case();
    fork
      watchdog();
    join_none
    repeat (20) core_edge();
    $asserton;
    tap_trst_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_core_n = 1'b1;
    tap_idle(2);

    streaming = 1'b1;
    play();
    // The last sweep runs on after the stream ends
    if (dwell_count > 0 || expect_track.num() > 0) wait_slot(stream_length);
    stream_done = 1'b1;
    for (int waited = 0; waited < SWEEP_CYCLES + 5000 && !all_reports_in(); waited += 64) repeat (64) core_edge();
    repeat (200) core_edge();
    sweep_polling = 1'b0;
    close_pass_figure();
    final_checks();

    if (test_name == "workload") begin
      $display("FIGURE pass_cycles %0d", pass_longest);
      $display("FIGURE sweep_cycles %0d", sweep_longest);
    end
    $display("%0d search and %0d tracker reports checked, %0d errors", search_received + zero_search_total,
             track_total + zero_track_total, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog: the stream, 50,000 cycles for the last sweep, and spare
  task automatic watchdog();
    real limit_ns;
    limit_ns = (real'(stream_length) * 12.0 + 150000.0 + real'(sequence_budget)) * period_ns;
    #(limit_ns * 1ns);
    $display("BENCH FAIL: watchdog at slot %0d", slot);
    $finish;
  endtask

endmodule
