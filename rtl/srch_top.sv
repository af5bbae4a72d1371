// ============================================================================
// srch_top.sv : Pilot searcher top with four search slices
// ============================================================================
module srch_top (
  // Clocks and resets
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        clk_test,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  // Front end
  input  logic [3:0]  fe_i,
  input  logic [3:0]  fe_q,
  input  logic        fe_valid,
  input  logic        fe_sync,
  output logic [5:0]  fe_agc_gain,

  // Report stream
  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // TAP
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        tap_trst_n,

  // Scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic       shift_sel;
  logic [3:0] shift_phase;
  logic [3:0] clk_group;
  logic       clk_cfg_group;

  // Phase groups: group p shifts on clk_shift<p> and also clocks slice p
  for (genvar p = 0; p < 4; p++) begin : g_group_clock
    srch_clock_mux u_mux (
      .func_clk     (clk_core),
      .shift_clk    (shift_phase[p]),
      .select_shift (shift_sel),
      .clk_out      (clk_group[p])
    );
  end

  srch_clock_mux u_cfg_mux (
    .func_clk     (clk_cfg),
    .shift_clk    (shift_phase[3]),
    .select_shift (shift_sel),
    .clk_out      (clk_cfg_group)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic [3:0] rst_group_n;
  logic       rst_cfg_sync_n;
  logic       status_clear;
  logic [3:0] slice_rst_q;
  logic [3:0] slice_rst_n;

  for (genvar p = 0; p < 4; p++) begin : g_group_reset
    srch_reset_sync u_sync (
      .clk       (clk_group[p]),
      .rst_pin_n (rst_core_n),
      .scan_mode (scan_mode),
      .rst_n     (rst_group_n[p])
    );

    // Registered slice reset, bypassed in scan mode like the synchronizers
    always_ff @(posedge clk_group[p] or negedge rst_group_n[p]) begin
      if (!rst_group_n[p]) begin
        slice_rst_q[p] <= 1'b0;
      end else begin
        slice_rst_q[p] <= 1'b1;
      end
    end

    assign slice_rst_n[p] = scan_mode ? rst_core_n : slice_rst_q[p];
  end

  srch_reset_sync u_cfg_reset (
    .clk       (clk_cfg_group),
    .rst_pin_n (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_cfg_sync_n)
  );

  srch_reset_delay #(.STAGES(6)) u_status_clear (
    .clk       (clk_group[2]),
    .rst_pin_n (rst_core_n),
    .clear     (status_clear)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================
  logic        dwell_boundary;
  logic        search_idle;
  logic        cfg_load;
  logic        search_en;
  logic        track_en;
  logic        agc_en;
  logic [1:0]  dec_phase;
  logic [3:0]  nc_m1;
  logic [5:0]  nnc_m1;
  logic [4:0]  energy_shift;
  logic [27:0] threshold;
  logic [17:0] agc_target;
  logic [2:0]  mac_finger;
  logic [3:0]  el_shift;
  logic [22:0] lock_threshold;
  logic [7:0]  finger_enable;
  logic [17:0] finger_position [8];

  logic        synced;
  logic        table_ready;
  logic        sweep_active;
  logic        mbist_active;
  logic [2:0]  dwell_number;
  logic [17:0] io_last;
  logic [31:0] drop_count;
  logic [15:0] overrun_count;
  logic [17:0] finger_track_pos [8];
  logic [7:0]  finger_locked;
  logic        status_synced;
  logic        status_table_ready;
  logic        status_sweep_active;
  logic        status_mbist_active;

  srch_config u_config (
    .clk_cfg          (clk_cfg_group),
    .rst_cfg_n        (rst_cfg_sync_n),
    .rst_cfg_pin_n    (rst_cfg_n),
    .rst_core_pin_n   (rst_core_n),
    .test_en          (shift_sel),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .clk_core         (clk_group[3]),
    .rst_core_n       (rst_group_n[3]),
    .dwell_boundary   (dwell_boundary),
    .search_idle      (search_idle),
    .load             (cfg_load),
    .search_en        (search_en),
    .track_en         (track_en),
    .agc_en           (agc_en),
    .dec_phase        (dec_phase),
    .nc_m1            (nc_m1),
    .nnc_m1           (nnc_m1),
    .shift            (energy_shift),
    .threshold        (threshold),
    .agc_target       (agc_target),
    .mac_finger       (mac_finger),
    .el_shift         (el_shift),
    .lock_threshold   (lock_threshold),
    .finger_enable    (finger_enable),
    .finger_position  (finger_position),
    .st_synced        (status_synced),
    .st_table_ready   (status_table_ready),
    .st_sweep_active  (status_sweep_active),
    .st_mbist_active  (status_mbist_active),
    .st_dwell_number  (dwell_number),
    .st_io            (io_last),
    .st_drops         (drop_count),
    .st_gain          (fe_agc_gain),
    .st_overrun       (overrun_count),
    .st_finger_pos    (finger_track_pos),
    .st_finger_locked (finger_locked)
  );

  // ==========================================================================
  // Test
  // ==========================================================================
  logic        mbist_stop;
  logic        mbist_stopped;
  logic        bist_en;
  logic        bist_start;
  logic        bist_run;
  logic [5:0]  bist_done;
  logic [19:0] bist_fail;

  srch_test u_test (
    .clk_test      (clk_test),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .shift_sel     (shift_sel),
    .shift_phase   (shift_phase),
    .clk_core      (clk_group[1]),
    .rst_core_n    (rst_group_n[1]),
    .test_en       (shift_sel),
    .mbist_stop    (mbist_stop),
    .mbist_stopped (mbist_stopped),
    .mbist_active  (mbist_active),
    .bist_en       (bist_en),
    .bist_start    (bist_start),
    .bist_run      (bist_run),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ==========================================================================
  // Input stage
  // ==========================================================================
  logic        read_busy;
  logic        read_buffer;
  logic        write_lost;
  logic        sb_wr_en;
  logic        sb_wr_buf;
  logic [8:0]  sb_wr_addr;
  logic [15:0] sb_wr_data;
  logic        seg_done;
  logic        seg_valid;
  logic [5:0]  seg_index;
  logic        resync;
  logic        smp_valid;
  logic [3:0]  smp_i;
  logic [3:0]  smp_q;
  logic [17:0] smp_index;

  srch_input u_input (
    .clk          (clk_group[0]),
    .rst_n        (rst_group_n[0]),
    .status_clear (status_clear),
    .fe_i         (fe_i),
    .fe_q         (fe_q),
    .fe_valid     (fe_valid),
    .fe_sync      (fe_sync),
    .fe_agc_gain  (fe_agc_gain),
    .dec_phase    (dec_phase),
    .agc_en       (agc_en),
    .agc_target   (agc_target),
    .hold_writes  (mbist_stop),
    .read_busy    (read_busy),
    .read_buffer  (read_buffer),
    .write_lost   (write_lost),
    .sb_wr_en     (sb_wr_en),
    .sb_wr_buf    (sb_wr_buf),
    .sb_wr_addr   (sb_wr_addr),
    .sb_wr_data   (sb_wr_data),
    .seg_done     (seg_done),
    .seg_valid    (seg_valid),
    .seg_index    (seg_index),
    .resync       (resync),
    .synced       (synced),
    .io_last      (io_last),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_index    (smp_index)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic        bc_valid       [4];
  logic [15:0] bc_data        [4];
  logic        ld_valid       [4];
  logic [4:0]  ld_lane        [4];
  logic [1:0]  ld_beat        [4];
  logic [15:0] ld_data        [4];
  logic        cf_start       [4];
  logic [7:0]  cf_pass        [4];
  logic        cf_coh_first   [4];
  logic        cf_coh_last    [4];
  logic        cf_dwell_first [4];
  logic        cf_dwell_last  [4];
  logic [4:0]  cf_shift       [4];
  logic        pn_req;
  logic [8:0]  pn_addr;
  logic        pn_ack;
  logic [29:0] pn_data;
  logic [17:0] io_ref;
  logic        sweep_discard;

  srch_sequencer u_sequencer (
    .clk            (clk_group[1]),
    .rst_n          (rst_group_n[1]),
    .status_clear   (status_clear),
    .test_en        (shift_sel),
    .sb_wr_en       (sb_wr_en),
    .sb_wr_buf      (sb_wr_buf),
    .sb_wr_addr     (sb_wr_addr),
    .sb_wr_data     (sb_wr_data),
    .seg_done       (seg_done),
    .seg_valid      (seg_valid),
    .seg_index      (seg_index),
    .resync         (resync),
    .synced         (synced),
    .io_last        (io_last),
    .search_en      (search_en),
    .nc_m1          (nc_m1),
    .nnc_m1         (nnc_m1),
    .shift          (energy_shift),
    .dwell_boundary (dwell_boundary),
    .search_idle    (search_idle),
    .dwell_number   (dwell_number),
    .io_ref         (io_ref),
    .table_ready    (table_ready),
    .sweep_active   (sweep_active),
    .sweep_discard  (sweep_discard),
    .overrun_count  (overrun_count),
    .write_lost     (write_lost),
    .read_busy      (read_busy),
    .read_buffer    (read_buffer),
    .bc_valid       (bc_valid),
    .bc_data        (bc_data),
    .ld_valid       (ld_valid),
    .ld_lane        (ld_lane),
    .ld_beat        (ld_beat),
    .ld_data        (ld_data),
    .cf_start       (cf_start),
    .cf_pass        (cf_pass),
    .cf_coh_first   (cf_coh_first),
    .cf_coh_last    (cf_coh_last),
    .cf_dwell_first (cf_dwell_first),
    .cf_dwell_last  (cf_dwell_last),
    .cf_shift       (cf_shift),
    .pn_req         (pn_req),
    .pn_addr        (pn_addr),
    .pn_ack         (pn_ack),
    .pn_data        (pn_data),
    .mbist_stop     (mbist_stop),
    .mbist_stopped  (mbist_stopped),
    .bist_en        (bist_en),
    .bist_start     (bist_start),
    .bist_run       (bist_run),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[2:0])
  );

  // ==========================================================================
  // STATUS copies
  // ==========================================================================
  // The live flags clear at once in a core reset, while the clk_cfg side may
  // still let a read through for two clk_cfg edges. These copies hold through
  // the reset until status_clear, like the other core-backed registers.
  always_ff @(posedge clk_group[0]) begin
    if (status_clear) begin
      status_synced <= 1'b0;
    end else if (slice_rst_q[0]) begin
      status_synced <= synced;
    end
  end

  always_ff @(posedge clk_group[1]) begin
    if (status_clear) begin
      status_table_ready  <= 1'b0;
      status_sweep_active <= 1'b0;
      status_mbist_active <= 1'b0;
    end else if (slice_rst_q[1]) begin
      status_table_ready  <= table_ready;
      status_sweep_active <= sweep_active;
      status_mbist_active <= mbist_active;
    end
  end

  // ==========================================================================
  // Tracker
  // ==========================================================================
  logic        track_valid;
  logic [63:0] track_word0;
  logic [63:0] track_word1;
  logic        track_taken;

  srch_tracker u_tracker (
    .clk              (clk_group[0]),
    .rst_n            (rst_group_n[0]),
    .status_clear     (status_clear),
    .test_en          (shift_sel),
    .smp_valid        (smp_valid),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_index        (smp_index),
    .synced           (synced),
    .resync           (resync),
    .load             (cfg_load),
    .track_en         (track_en),
    .mac_finger       (mac_finger),
    .el_shift         (el_shift),
    .lock_threshold   (lock_threshold),
    .finger_enable    (finger_enable),
    .finger_position  (finger_position),
    .finger_track_pos (finger_track_pos),
    .finger_locked    (finger_locked),
    .pn_req           (pn_req),
    .pn_addr          (pn_addr),
    .pn_ack           (pn_ack),
    .pn_data          (pn_data),
    .rep_valid        (track_valid),
    .rep_word0        (track_word0),
    .rep_word1        (track_word1),
    .rep_taken        (track_taken),
    .mbist_stop       (mbist_stop),
    .bist_en          (bist_en),
    .bist_start       (bist_start),
    .bist_done        (bist_done[1]),
    .bist_fail        (bist_fail[3])
  );

  // ==========================================================================
  // Slices and peak search
  // ==========================================================================
  logic        rs_valid  [4];
  logic [6:0]  rs_offset [4];
  logic [3:0]  rs_bin    [4];
  logic [27:0] rs_energy [4];
  logic        peak_valid [4];
  logic [63:0] peak_word0 [4];
  logic [63:0] peak_word1 [4];
  logic [63:0] peak_word2 [4];
  logic        peak_taken [4];

  for (genvar s = 0; s < 4; s++) begin : g_slice
    srch_slice u_slice (
      .clk            (clk_group[s]),
      .rst_n          (slice_rst_n[s]),
      .scan_mode      (scan_mode),
      .scan_en        (shift_sel),
      .scan_in        (scan_in[4*s +: 4]),
      .scan_out       (scan_out[4*s +: 4]),
      .bc_valid       (bc_valid[s]),
      .bc_data        (bc_data[s]),
      .ld_valid       (ld_valid[s]),
      .ld_lane        (ld_lane[s]),
      .ld_beat        (ld_beat[s]),
      .ld_data        (ld_data[s]),
      .cf_start       (cf_start[s]),
      .cf_pass        (cf_pass[s]),
      .cf_coh_first   (cf_coh_first[s]),
      .cf_coh_last    (cf_coh_last[s]),
      .cf_dwell_first (cf_dwell_first[s]),
      .cf_dwell_last  (cf_dwell_last[s]),
      .cf_shift       (cf_shift[s]),
      .rs_valid       (rs_valid[s]),
      .rs_offset      (rs_offset[s]),
      .rs_bin         (rs_bin[s]),
      .rs_energy      (rs_energy[s]),
      .bi_enable      (bist_en),
      .bi_start       (bist_start),
      .bi_done        (bist_done[2 + s]),
      .bi_fail        (bist_fail[4 + 4*s +: 4])
    );

    srch_peak #(.SLICE(2'(s))) u_peak (
      .clk          (clk_group[s]),
      .rst_n        (rst_group_n[s]),
      .test_en      (shift_sel),
      .rs_valid     (rs_valid[s]),
      .rs_offset    (rs_offset[s]),
      .rs_bin       (rs_bin[s]),
      .rs_energy    (rs_energy[s]),
      .threshold    (threshold),
      .dwell_number (dwell_number),
      .io_ref       (io_ref),
      .flush        (mbist_stop | sweep_discard),
      .rep_valid    (peak_valid[s]),
      .rep_word0    (peak_word0[s]),
      .rep_word1    (peak_word1[s]),
      .rep_word2    (peak_word2[s]),
      .rep_taken    (peak_taken[s])
    );
  end

  // ==========================================================================
  // Report port
  // ==========================================================================
  srch_report u_report (
    .clk          (clk_group[2]),
    .rst_n        (rst_group_n[2]),
    .status_clear (status_clear),
    .test_en      (shift_sel),
    .peak_valid   (peak_valid),
    .peak_word0   (peak_word0),
    .peak_word1   (peak_word1),
    .peak_word2   (peak_word2),
    .peak_taken   (peak_taken),
    .track_valid  (track_valid),
    .track_word0  (track_word0),
    .track_word1  (track_word1),
    .track_taken  (track_taken),
    .hold_reports (mbist_stop),
    .rpt_data     (rpt_data),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .drop_count   (drop_count)
  );

endmodule
