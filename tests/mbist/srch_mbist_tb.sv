// ============================================================================
// srch_mbist_tb.sv : Memory BIST of every SRAM through the TAP
// ============================================================================
`timescale 1ns/1ps

module srch_mbist_tb;

  `include "mbist_macros.svh"

  localparam realtime CORE_PERIOD  = 8.477ns;
  localparam realtime TEST_PERIOD  = 20ns;
  localparam int      CORE_RESET   = 16;
  localparam int      TEST_RESET   = 2;

  // Entry waits up to 512 cycles for the PN table fill after reset, then 1,024
  // idle cycles and 4 more. March C- takes 10 cycles a word.
  localparam int      RUN_CYCLES   = 8192;
  localparam int      EXIT_CYCLES  = 1024;

  // March cycles count from the first access of the top's 512-word engines,
  // seven cycles after segment buffer 0 first sees A_BIST_EN high, since the
  // start is held for three. The slices run one cycle behind. The controller
  // records done at March cycle 5125.
  localparam int      MARCH_START  = 7;
  localparam int      MARCH_LAST   = 5119;
  localparam int      DONE_CYCLE   = 5125;

  // Core edges from the abort to edge 0, the edge at which the controller
  // sees the request low. After tap_trst_n the request falls at once and
  // crosses two synchronizer stages. After clk_test restarts, the new
  // instruction lowers the request on the fourth rising clk_test edge.
  localparam int      RESET_LEAD   = 3;
  localparam int      UPDATE_LEAD  = 11;

  // Aborts at the first and last address of every element and in the cycle
  // that done rises. Every aborted test is requested again at once.
  localparam int      ABORTS       = 14;
  localparam int      ABORT_CYCLE [ABORTS] = '{0, 511, 512, 1535, 1536, 2559, 2560, 3583, 3584, 4607,
                                               4608, 5119, DONE_CYCLE, DONE_CYCLE};
  localparam bit      ABORT_RESET [ABORTS] = '{1, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1, 0};

  localparam logic [3:0]  IR_IDCODE     = 4'b0001;
  localparam logic [3:0]  IR_MBIST      = 4'b0100;
  localparam logic [3:0]  IR_MBIST_STAT = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE  = 32'h1053_4C4B;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        clk_core    = 1'b0;
  logic        clk_cfg     = 1'b0;
  logic        clk_test    = 1'b0;
  logic        rst_core_n  = 1'b1;
  logic        rst_cfg_n   = 1'b1;
  logic [3:0]  fe_i        = '0;
  logic [3:0]  fe_q        = '0;
  logic        fe_valid    = 1'b0;
  logic        fe_sync     = 1'b0;
  wire  [5:0]  fe_agc_gain;
  wire  [63:0] rpt_data;
  wire         rpt_valid;
  logic        rpt_ready   = 1'b1;
  logic        axi_awvalid = 1'b0;
  wire         axi_awready;
  logic [11:0] axi_awaddr  = '0;
  logic        axi_wvalid  = 1'b0;
  wire         axi_wready;
  logic [31:0] axi_wdata   = '0;
  logic [3:0]  axi_wstrb   = '0;
  wire         axi_bvalid;
  logic        axi_bready  = 1'b1;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  wire         axi_arready;
  logic [11:0] axi_araddr  = '0;
  wire         axi_rvalid;
  logic        axi_rready  = 1'b1;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  logic        tap_tms     = 1'b1;
  logic        tap_tdi     = 1'b0;
  wire         tap_tdo;
  logic        tap_trst_n  = 1'b1;
  logic        scan_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [15:0] scan_in     = '0;
  wire  [15:0] scan_out;

  srch_top dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_cfg is clk_core divided by two with rising edges aligned
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  always @(posedge clk_core) clk_cfg = ~clk_cfg;

  // clk_test may stop low in any TAP state. The bench stops it in Pause-IR
  // to place an instruction update in a chosen clk_core cycle.
  bit test_clock_hold;

  initial forever begin
    #(TEST_PERIOD / 2) clk_test = 1'b1;
    #(TEST_PERIOD / 2) clk_test = 1'b0;
    wait (!test_clock_hold);
  end

  longint  core_cycle;
  realtime core_edge;
  realtime core_period = CORE_PERIOD;

  always @(posedge clk_core) begin
    if (core_cycle > 0) core_period = $realtime - core_edge;
    core_edge = $realtime;
    core_cycle++;
  end

  function automatic longint cycles_between(realtime first, realtime last);
    return longint'((last - first) / core_period);
  endfunction

  // ==========================================================================
  // Macro monitors
  // ==========================================================================
  wire [MACROS-1:0] probe_clk;
  wire [MACROS-1:0] probe_men;
  wire [MACROS-1:0] probe_bist_clk;
  wire [MACROS-1:0] probe_bist_en;
  wire [MACROS-1:0] probe_bist_men;
  wire [MACROS-1:0] probe_bist_wen;
  wire [MACROS-1:0] probe_bist_ren;

  `include "mbist_probes.svh"

  // Counts and guard errors of the full test that follows the aborts
  bit     final_test;
  int     writes        [MACROS];
  int     start_writes;
  int     reads         [MACROS];
  int     enable_rises  [MACROS];
  int     enable_falls  [MACROS];
  int     guard_errors  [MACROS];
  int     rule_errors   [MACROS];
  longint first_access  [MACROS];
  longint last_access   [MACROS];

  // The macro takes its clock from A_BIST_CLK while A_BIST_EN is high
  for (genvar m = 0; m < MACROS; m++) begin : g_monitor
    wire  macro_clk = probe_bist_en[m] ? probe_bist_clk[m] : probe_clk[m];
    logic enable_last = 1'b0;

    always @(posedge macro_clk) begin
      if (final_test && probe_bist_en[m] != enable_last) begin
        if (probe_bist_en[m]) enable_rises[m]++;
        else                  enable_falls[m]++;
      end
      if (final_test && probe_bist_en[m] && probe_bist_men[m] && (probe_bist_wen[m] || probe_bist_ren[m])) begin
        if (probe_bist_wen[m]) writes[m]++;
        else                   reads[m]++;
        if (first_access[m] == 0) first_access[m] = core_cycle;
        last_access[m] = core_cycle;
      end
      enable_last = probe_bist_en[m];
    end
  end

  // ==========================================================================
  // A_BIST_EN rule
  // ==========================================================================
  function automatic string enable_state(logic men, logic bist_men);
    if (men && bist_men) return "A_MEN and A_BIST_MEN high";
    if (men)             return "A_MEN high";
    if (bist_men)        return "A_BIST_MEN high";
    return "both enables low";
  endfunction

  // At an A_CLK edge where A_BIST_EN differs from the edge before, neither
  // memory enable may be high at either edge. A core reset may cut a test in
  // any cycle, so no edge in reset is checked or compared with.
  for (genvar m = 0; m < MACROS; m++) begin : g_rule
    bit   seen        = 1'b0;
    logic enable_last;
    logic men_last;
    logic bist_men_last;

    always @(posedge probe_clk[m]) begin
      if (!rst_core_n) begin
        seen = 1'b0;
      end else begin
        if (seen && probe_bist_en[m] != enable_last
            && (probe_men[m] || probe_bist_men[m] || men_last || bist_men_last)) begin
          $display("RULE FAIL  SRAM %2d %s  A_BIST_EN %s at %0.3f ns (core cycle %0d), %s at this edge, %s at the edge before",
                   m, MACRO_NAME[m], probe_bist_en[m] ? "rose" : "fell", $realtime, core_cycle,
                   enable_state(probe_men[m], probe_bist_men[m]), enable_state(men_last, bist_men_last));
          rule_errors[m]++;
          if (final_test) guard_errors[m]++;
        end
        seen = 1'b1;
      end
      enable_last   = probe_bist_en[m];
      men_last      = probe_men[m];
      bist_men_last = probe_bist_men[m];
    end
  end

  // ==========================================================================
  // March position at segment buffer 0
  // ==========================================================================
  event    march_enabled;
  realtime enabled_time;
  realtime accessed_time;
  logic    enabled_last = 1'b0;

  always @(posedge probe_clk[0]) begin
    if (probe_bist_en[0] && !enabled_last) begin
      enabled_time = $realtime;
      -> march_enabled;
    end
    if (probe_bist_en[0] && probe_bist_men[0]) accessed_time = $realtime;
    enabled_last = probe_bist_en[0];
  end

  function automatic string march_point(int cycle);
    int element;
    int address;
    if (cycle < 512) begin
      element = 0;
      address = cycle;
    end else if (cycle < 4608) begin
      element = 1 + (cycle - 512) / 1024;
      address = ((cycle - 512) % 1024) / 2;
      if (element == 3 || element == 4) address = 511 - address;
    end else if (cycle <= MARCH_LAST) begin
      element = 5;
      address = cycle - 4608;
    end else begin
      return "done";
    end
    return $sformatf("element %0d address %0d", element, address);
  endfunction

  // ==========================================================================
  // TAP master
  // ==========================================================================
  bit failed;

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge clk_test);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge clk_test);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle(int count);
    bit tdo;
    repeat (count) tap_step(1'b0, 1'b0, tdo);
  endtask

  // Run-Test/Idle to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    bit         tdo;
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
    if (captured !== 4'b0001) begin
      $display("TAP FAIL  instruction register captured %b, expected 0001", captured);
      failed = 1'b1;
    end
  endtask

  // Run-Test/Idle to Pause-IR with clk_test stopped low, Exit2-IR next
  task automatic tap_ir_pause(input logic [3:0] code);
    bit         tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b0, 1'b0, tdo);
    test_clock_hold = 1'b1;
    @(negedge clk_test);
    tap_tms = 1'b1;
    if (captured !== 4'b0001) begin
      $display("TAP FAIL  instruction register captured %b, expected 0001", captured);
      failed = 1'b1;
    end
  endtask

  // clk_test restarts, and the instruction takes effect on leaving Update-IR
  task automatic tap_ir_resume();
    bit tdo;
    test_clock_hold = 1'b0;
    @(posedge clk_test);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_dr(input int length, output logic [31:0] value);
    bit tdo;
    value = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, 1'b0, tdo);
      value[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [31:0] idcode;
  logic [31:0] status_before;
  logic [31:0] status;
  longint      request_cycle;
  longint      entry_cycles;
  longint      run_cycles;
  string       reason;

  // The test runs until the bench lowers the request at March cycle CYCLE.
  // The request then rises again at once.
  task automatic abort_test(input int index);
    int          cycle    = ABORT_CYCLE[index];
    bit          by_reset = ABORT_RESET[index];
    int          lead     = by_reset ? RESET_LEAD : UPDATE_LEAD;
    int          expected = cycle > MARCH_LAST ? MARCH_LAST : cycle;
    bit          aborted  = 1'b1;
    realtime     anchor;
    longint      landed;
    logic [31:0] result;
    string       outcome  = "";
    string       how      = by_reset ? "tap_trst_n" : "new instruction";

    if (!by_reset) tap_ir_pause(cycle > MARCH_LAST ? IR_MBIST_STAT : IR_IDCODE);

    // Abort timed from A_BIST_EN at segment buffer 0
    @(march_enabled);
    anchor = enabled_time;
    repeat (MARCH_START + cycle - lead) @(posedge clk_core);
    @(negedge clk_core);
    if (by_reset) begin
      tap_trst_n = 1'b0;
      repeat (TEST_RESET + 1) @(negedge clk_test);
      tap_trst_n = 1'b1;
      tap_idle(3);
    end else begin
      tap_ir_resume();
    end

    // An abort in the cycle that done rises keeps the result. Done takes two
    // clk_test edges to reach the TAP.
    if (cycle > MARCH_LAST) begin
      if (by_reset) tap_ir(IR_MBIST_STAT);
      else          tap_idle(2);
      tap_dr(21, result);
      outcome = $sformatf(", MBIST_STAT %06h", result[20:0]);
      if (result[20:0] !== 21'd1) aborted = 1'b0;
    end

    // Next request, the last one for the full test
    if (index == ABORTS - 1) final_test = 1'b1;
    tap_ir(IR_MBIST);
    if (index == ABORTS - 1) request_cycle = core_cycle;

    landed = cycles_between(anchor, accessed_time) - MARCH_START;
    if (landed != expected) aborted = 1'b0;
    $display("ABORT %s  %s at March cycle %0d (%s), last access of segment buffer 0 at March cycle %0d%s",
             aborted ? "PASS" : "FAIL", how, cycle, march_point(cycle), landed, outcome);
    if (!aborted) failed = 1'b1;
  endtask

  initial begin
    // Resets start high, so every synchronizer sees a falling edge
    #(4 * TEST_PERIOD);
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
        rst_cfg_n  = 1'b0;
        repeat (CORE_RESET) @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
      end
      begin
        @(negedge clk_test);
        tap_trst_n = 1'b0;
        repeat (TEST_RESET) @(negedge clk_test);
        tap_trst_n = 1'b1;
      end
    join
    tap_idle(2);

    // IDCODE is selected by the reset
    tap_dr(32, idcode);
    if (idcode === IDCODE_VALUE) begin
      $display("TAP PASS  IDCODE %08h", idcode);
    end else begin
      $display("TAP FAIL  IDCODE %08h, expected %08h", idcode, IDCODE_VALUE);
      failed = 1'b1;
    end

    tap_ir(IR_MBIST_STAT);
    tap_dr(21, status_before);
    if (status_before[20:0] === 21'd0) begin
      $display("TAP PASS  MBIST_STAT %06h before the test", status_before[20:0]);
    end else begin
      $display("TAP FAIL  MBIST_STAT %06h before the test, expected 000000", status_before[20:0]);
      failed = 1'b1;
    end

    // The request holds while MBIST is the current instruction. The request
    // after the last abort runs the full test.
    tap_ir(IR_MBIST);
    for (int i = 0; i < ABORTS; i++) abort_test(i);
    repeat (RUN_CYCLES) @(posedge clk_core);

    // A new instruction ends the test, and the result is kept
    tap_ir(IR_MBIST_STAT);
    tap_dr(21, status);
    repeat (EXIT_CYCLES) @(posedge clk_core);

    if (status[0] === 1'b1) begin
      $display("TAP PASS  MBIST_STAT %06h after the test, done", status[20:0]);
    end else begin
      $display("TAP FAIL  MBIST_STAT %06h after the test, done low", status[20:0]);
      failed = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Result of every macro
    // ------------------------------------------------------------------------
    entry_cycles = 0;
    run_cycles   = 0;
    for (int m = 0; m < MACROS; m++) begin
      reason = "";
      if (status[0] !== 1'b1) begin
        reason = {reason, ", BIST not done"};
      end else if (status[1 + m] !== 1'b0) begin
        reason = {reason, ", fail bit set"};
      end
      // The start is held for three cycles, and an engine that the run
      // signal does not gate (all but the first three macros) writes word 0
      // in each, two writes more than its March
      start_writes = (m < 3) ? 0 : 2;
      if (writes[m] != 5 * WORDS[m] + start_writes || reads[m] != 5 * WORDS[m]) begin
        reason = {reason, $sformatf(", March C- with the held start needs %0d writes and %0d reads",
                                    5 * WORDS[m] + start_writes, 5 * WORDS[m])};
      end
      if (enable_rises[m] != 1 || enable_falls[m] != 1) begin
        reason = {reason, $sformatf(", A_BIST_EN rose %0d and fell %0d times", enable_rises[m], enable_falls[m])};
      end
      if (guard_errors[m] != 0) begin
        reason = {reason, $sformatf(", %0d accesses next to an A_BIST_EN change", guard_errors[m])};
      end
      if (rule_errors[m] != 0) failed = 1'b1;

      if (reason == "") begin
        $display("SRAM %2d PASS  %-18s %0dx%0d  %0d writes, %0d reads",
                 m, MACRO_NAME[m], WORDS[m], BITS[m], writes[m], reads[m]);
      end else begin
        $display("SRAM %2d FAIL  %-18s %0dx%0d  %0d writes, %0d reads: %s",
                 m, MACRO_NAME[m], WORDS[m], BITS[m], writes[m], reads[m], reason.substr(2, reason.len() - 1));
        failed = 1'b1;
      end

      if (first_access[m] > 0) begin
        if (first_access[m] - request_cycle > entry_cycles) entry_cycles = first_access[m] - request_cycle;
        if (last_access[m] - first_access[m] + 1 > run_cycles) run_cycles = last_access[m] - first_access[m] + 1;
      end
    end

    $display("FIGURE aborts %0d", ABORTS);
    $display("FIGURE entry_cycles %0d", entry_cycles);
    $display("FIGURE run_cycles %0d", run_cycles);
    if (failed) begin
      $display("MBIST FAIL");
    end else begin
      $display("MBIST PASS");
    end
    $finish;
  end

endmodule
