// ============================================================================
// srch_test.sv : TAP, MBIST controller and shift phase generator
// ============================================================================
module srch_test (
  // clk_test side
  input  logic                 clk_test,
  input  logic                 tap_trst_n,
  input  logic                 tap_tms,
  input  logic                 tap_tdi,
  output logic                 tap_tdo,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  output logic                 shift_sel,
  output logic [3:0]           shift_phase,

  // clk_core side
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 test_en,
  output logic                 mbist_stop,
  input  logic                 mbist_stopped,
  output logic                 mbist_active,
  output logic                 bist_en,
  output logic                 bist_start,
  output logic                 bist_run,
  input  logic [5:0]           bist_done,
  input  logic [19:0]          bist_fail
);

  logic        test_rst_n;
  logic        mbist_request;
  logic        result_done;
  logic [19:0] result_fail;
  logic        bist_en_q;
  logic        shift_sel_q;
  logic [3:0]  phase_q;

  // ==========================================================================
  // TAP
  // ==========================================================================
  srch_tap u_tap (
    .clk_test      (clk_test),
    .tap_trst_n    (tap_trst_n),
    .scan_mode     (scan_mode),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .test_rst_n    (test_rst_n),
    .mbist_request (mbist_request),
    .bist_done     (result_done),
    .bist_fail     (result_fail)
  );

  // ==========================================================================
  // MBIST controller
  // ==========================================================================
  srch_mbist_control u_mbist (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .test_en       (test_en),
    .request       (mbist_request),
    .mbist_stop    (mbist_stop),
    .mbist_stopped (mbist_stopped),
    .bist_en       (bist_en_q),
    .bist_start    (bist_start),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .done          (result_done),
    .fail          (result_fail)
  );

  assign mbist_active = mbist_stop;

  srch_anchor_buf u_bist_en_buf (
    .a (bist_en_q),
    .x (bist_en)
  );

  // ==========================================================================
  // Shift phases
  // ==========================================================================
  srch_phase_generator u_phase (
    .clk_test  (clk_test),
    .rst_n     (test_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .shift_sel (shift_sel_q),
    .phase     (phase_q)
  );

  srch_anchor_buf u_shift_sel_buf (
    .a (shift_sel_q),
    .x (shift_sel)
  );

  for (genvar p = 0; p < 4; p++) begin : g_phase
    srch_anchor_buf u_phase_buf (
      .a (phase_q[p]),
      .x (shift_phase[p])
    );
  end

endmodule
