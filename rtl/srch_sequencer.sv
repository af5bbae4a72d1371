// ============================================================================
// srch_sequencer.sv : Segment buffers, PN table, lane loads and broadcast
// ============================================================================
module srch_sequencer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 status_clear,
  input  logic                 test_en,

  // Segment buffer writes from the input stage
  input  logic                 sb_wr_en,
  input  logic                 sb_wr_buf,
  input  logic [8:0]           sb_wr_addr,
  input  logic [15:0]          sb_wr_data,
  input  logic                 seg_done,
  input  logic                 seg_valid,
  input  logic [5:0]           seg_index,
  input  logic                 resync,
  input  logic                 synced,
  input  logic [17:0]          io_last,

  // Settings (shadows)
  input  logic                 search_en,
  input  logic [3:0]           nc_m1,
  input  logic [5:0]           nnc_m1,
  input  logic [4:0]           shift,

  // Dwell events
  output logic                 dwell_boundary,
  output logic                 search_idle,
  output logic [2:0]           dwell_number,
  output logic [17:0]          io_ref,
  output logic                 table_ready,
  output logic                 sweep_active,
  output logic                 sweep_discard,
  output logic [15:0]          overrun_count,
  input  logic                 write_lost,
  output logic                 read_busy,
  output logic                 read_buffer,

  // Slice buses, one set per slice
  output logic                 bc_valid [4],
  output logic [15:0]          bc_data  [4],
  output logic                 ld_valid [4],
  output logic [4:0]           ld_lane  [4],
  output logic [1:0]           ld_beat  [4],
  output logic [15:0]          ld_data  [4],
  output logic                 cf_start       [4],
  output logic [7:0]           cf_pass        [4],
  output logic                 cf_coh_first   [4],
  output logic                 cf_coh_last    [4],
  output logic                 cf_dwell_first [4],
  output logic                 cf_dwell_last  [4],
  output logic [4:0]           cf_shift       [4],

  // PN table reads for the tracker
  input  logic                 pn_req,
  input  logic [8:0]           pn_addr,
  output logic                 pn_ack,
  output logic [29:0]          pn_data,

  // MBIST
  input  logic                 mbist_stop,
  output logic                 mbist_stopped,
  input  logic                 bist_en,
  input  logic                 bist_start,
  input  logic                 bist_run,
  output logic                 bist_done,
  output logic [2:0]           bist_fail
);
  import srch_pkg::*;

  localparam logic [9:0] PASS_LAST     = 10'(SEG_CHIPS + 32 - 1);
  localparam logic [9:0] PROLOGUE_LAST = 10'(4 * LANES + 68);
  localparam logic [9:0] LOAD_AT       = 10'd8;
  localparam logic [7:0] LAST_PASS     = 8'(PASSES - 1);

  // Segment end and dwell
  logic        seg_end;
  logic        engaged;
  logic        take;
  logic        overrun;
  logic        start_ok;
  logic        accept;
  logic        abandon;
  logic        seg_take;
  logic        decide;
  logic        in_dwell;
  logic [3:0]  seg_in_block;
  logic [5:0]  block;
  logic        coh_first;
  logic        coh_last;
  logic        dwell_first;
  logic        dwell_last;
  logic [2:0]  next_dwell;

  // Sweep
  logic        sweep_busy;
  logic        prologue;
  logic [9:0]  cycle_count;
  logic [7:0]  pass_num;
  logic        period_end;
  logic        go_on;
  logic        pass_start;
  logic        reading;
  logic        word_zero;
  logic        sweep_halt;
  logic [5:0]  segment;
  logic        load_start;
  logic        load_busy;

  // PN table
  logic        fill_active;
  logic [8:0]  fill_entry;
  logic [31:0] fill_word;
  logic        fill_last;
  logic        lane_read;
  logic [8:0]  lane_entry;
  logic        track_read;
  logic        track_wait;
  logic        pn_men;
  logic        pn_wen;
  logic        pn_ren;
  logic [8:0]  pn_addr_in;
  logic [31:0] pn_dout;
  logic [29:0] pn_word;

  // Segment buffers
  logic        sb_men  [2];
  logic        sb_wen  [2];
  logic        sb_ren  [2];
  logic [8:0]  sb_addr [2];
  logic [15:0] sb_dout [2];

  // MBIST
  logic        quiet;
  logic        sb_engine_men;
  logic        sb_bist_men;
  logic        sb_bist_wen;
  logic        sb_bist_ren;
  logic [8:0]  sb_bist_addr;
  logic [15:0] sb_bist_din;
  logic        sb_bist_done;
  logic [1:0]  sb_bist_fail;
  logic        pn_engine_men;
  logic        pn_bist_men;
  logic        pn_bist_wen;
  logic        pn_bist_ren;
  logic [8:0]  pn_bist_addr;
  logic [31:0] pn_bist_din;
  logic        pn_bist_done;
  logic        pn_bist_fail;

  // ==========================================================================
  // Segment end
  // ==========================================================================
  // A valid segment that ends while the last one is still in hand is an overrun
  assign seg_end  = seg_done & seg_valid;
  assign engaged  = sweep_busy | seg_take | decide;
  assign take     = seg_end & ~engaged & ~mbist_stop & ~resync;
  assign overrun  = seg_end & engaged;
  assign start_ok = search_en & synced & table_ready & ~mbist_stop & ~resync;
  assign accept   = decide & start_ok;
  assign abandon  = resync | mbist_stop | (decide & ~start_ok) | (overrun & in_dwell);

  // The shadows may load at the end of the boundary cycle, so the decision
  // waits one more cycle. A resync between the take and the decision has
  // already abandoned the dwell, so no decision follows it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_take       <= 1'b0;
      decide         <= 1'b0;
      dwell_boundary <= 1'b0;
      segment        <= '0;
    end else begin
      seg_take       <= take;
      decide         <= seg_take & ~resync;
      dwell_boundary <= take & ~in_dwell;
      if (take) begin
        segment <= seg_index;
      end
    end
  end

  // ==========================================================================
  // Dwell position
  // ==========================================================================
  assign coh_first   = (seg_in_block == 4'd0);
  assign coh_last    = (seg_in_block == nc_m1);
  assign dwell_first = (block == 6'd0);
  assign dwell_last  = (block == nnc_m1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_dwell     <= 1'b0;
      seg_in_block <= '0;
      block        <= '0;
      search_idle  <= 1'b1;
    end else if (abandon) begin
      in_dwell     <= 1'b0;
      seg_in_block <= '0;
      block        <= '0;
      search_idle  <= 1'b1;
    end else if (take) begin
      search_idle  <= 1'b0;
    end else if (accept && coh_last && dwell_last) begin
      in_dwell     <= 1'b0;
      seg_in_block <= '0;
      block        <= '0;
    end else if (accept && coh_last) begin
      in_dwell     <= 1'b1;
      seg_in_block <= '0;
      block        <= block + 6'd1;
    end else if (accept) begin
      in_dwell     <= 1'b1;
      seg_in_block <= seg_in_block + 4'd1;
    end
  end

  // Dwell context of the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      io_ref     <= '0;
      next_dwell <= '0;
    end else if (accept) begin
      io_ref <= io_last;
      if (dwell_first && coh_first) begin
        next_dwell <= next_dwell + 3'd1;
      end
    end
  end

  // The dwell number is also status, so it clears with status_clear
  always_ff @(posedge clk) begin
    if (status_clear) begin
      dwell_number <= '0;
    end else if (accept && dwell_first && coh_first) begin
      dwell_number <= next_dwell;
    end
  end

  // Segments lost to a sweep still running: the one that ends during it and
  // the next, which the input stage does not write into the buffer being read
  always_ff @(posedge clk) begin
    if (status_clear) begin
      overrun_count <= '0;
    end else if ((overrun || write_lost) && !(&overrun_count)) begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  // ==========================================================================
  // Sweep timing
  // ==========================================================================
  // The prologue carries the loads of pass 0. It ends 68 cycles after the last
  // load beat, which leaves a lane time for an advance of 63 chips.
  assign period_end = (cycle_count == (prologue ? PROLOGUE_LAST : PASS_LAST));
  assign go_on      = ~sweep_halt & ~resync & ~mbist_stop & (prologue | (pass_num != LAST_PASS));
  assign pass_start = sweep_busy & period_end & go_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy  <= 1'b0;
      prologue    <= 1'b0;
      cycle_count <= '0;
      pass_num    <= '0;
    end else if (accept) begin
      sweep_busy  <= 1'b1;
      prologue    <= 1'b1;
      cycle_count <= '0;
      pass_num    <= '0;
    end else if (pass_start) begin
      prologue    <= 1'b0;
      cycle_count <= '0;
      if (!prologue) begin
        pass_num <= pass_num + 8'd1;
      end
    end else if (sweep_busy && period_end) begin
      sweep_busy  <= 1'b0;
    end else if (sweep_busy) begin
      cycle_count <= cycle_count + 10'd1;
    end
  end

  // A resync or MBIST stops the sweep at the next pass boundary. The flag
  // stays set after the sweep until the next segment is taken, because the
  // results of the last two passes are still on their way to the peak search
  // for a few hundred cycles and must be discarded with the dwell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_halt <= 1'b0;
      reading    <= 1'b0;
      word_zero  <= 1'b0;
    end else begin
      sweep_halt <= (sweep_halt | (sweep_busy & (resync | mbist_stop))) & ~take;
      reading    <= pass_start | (reading & (cycle_count[8:0] != 9'd511));
      word_zero  <= pass_start;
    end
  end

  assign sweep_active  = sweep_busy;
  assign sweep_discard = sweep_halt | (sweep_busy & resync);

  // A halting sweep gives its buffer up to the input stage, as before
  assign read_busy   = sweep_busy & ~sweep_halt;
  assign read_buffer = segment[0];

  // ==========================================================================
  // Lane loads
  // ==========================================================================
  // Pass 0 is loaded as soon as the segment is taken, ahead of the decision,
  // to keep the prologue short. Loads that no pass follows are harmless.
  assign load_start = take | (sweep_busy & ~prologue & (cycle_count == LOAD_AT) & (pass_num != LAST_PASS));

  srch_lane_scheduler u_lanes (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (load_start),
    .first      (take),
    .segment    (segment),
    .busy       (load_busy),
    .read_en    (lane_read),
    .read_entry (lane_entry),
    .read_word  (pn_word),
    .ld_valid   (ld_valid),
    .ld_lane    (ld_lane),
    .ld_beat    (ld_beat),
    .ld_data    (ld_data)
  );

  // ==========================================================================
  // Broadcast
  // ==========================================================================
  srch_broadcast u_broadcast (
    .clk            (clk),
    .rst_n          (rst_n),
    .buffer0_dout   (sb_dout[0]),
    .buffer1_dout   (sb_dout[1]),
    .reading        (reading),
    .word_zero      (word_zero),
    .pass_number    (pass_num),
    .load_context   (accept),
    .buffer_select  (segment[0]),
    .coh_first      (coh_first),
    .coh_last       (coh_last),
    .dwell_first    (dwell_first),
    .dwell_last     (dwell_last),
    .shift          (shift),
    .bc_valid       (bc_valid),
    .bc_data        (bc_data),
    .cf_start       (cf_start),
    .cf_pass        (cf_pass),
    .cf_coh_first   (cf_coh_first),
    .cf_coh_last    (cf_coh_last),
    .cf_dwell_first (cf_dwell_first),
    .cf_dwell_last  (cf_dwell_last),
    .cf_shift       (cf_shift)
  );

  // ==========================================================================
  // Segment buffers
  // ==========================================================================
  // An input write wins over a broadcast read of the same buffer. That only
  // happens after a resync or an overrun, when the sweep is being dropped.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic write_here;
    logic read_here;

    assign write_here = sb_wr_en & (sb_wr_buf == 1'(b));
    assign read_here  = reading & (segment[0] == 1'(b));
    assign sb_men[b]  = write_here | read_here;
    assign sb_wen[b]  = write_here;
    assign sb_ren[b]  = read_here;
    assign sb_addr[b] = write_here ? sb_wr_addr : cycle_count[8:0];

    srch_sram #(
      .WORDS (512),
      .BITS  (16)
    ) u_sram (
      .clk       (clk),
      .men       (sb_men[b]),
      .wen       (sb_wen[b]),
      .ren       (sb_ren[b]),
      .addr      (sb_addr[b]),
      .din       (sb_wr_data),
      .dout      (sb_dout[b]),
      .bist_en   (bist_en),
      .bist_men  (sb_bist_men),
      .bist_wen  (sb_bist_wen),
      .bist_ren  (sb_bist_ren),
      .bist_addr (sb_bist_addr),
      .bist_din  (sb_bist_din)
    );
  end

  // ==========================================================================
  // PN table
  // ==========================================================================
  // The test overwrites the table, so the ready flag falls once stopped and a
  // fill follows every stop as well as every reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      table_ready <= 1'b0;
    end else begin
      fill_active <= fill_active ? ~fill_last : (~table_ready & ~mbist_stop);
      if (mbist_stopped) begin
        table_ready <= 1'b0;
      end else if (fill_active && fill_last) begin
        table_ready <= 1'b1;
      end
    end
  end

  srch_pn_table_fill u_fill (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .run     (fill_active),
    .entry   (fill_entry),
    .word    (fill_word),
    .last    (fill_last)
  );

  // Lane loads first, then the tracker
  assign track_read = pn_req & ~track_wait & ~pn_ack & ~lane_read & table_ready & ~mbist_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_wait <= 1'b0;
      pn_ack     <= 1'b0;
      pn_word    <= '0;
    end else begin
      track_wait <= track_read;
      pn_ack     <= track_wait;
      pn_word    <= pn_dout[29:0];
    end
  end

  assign pn_data = pn_word;

  assign pn_men     = fill_active | lane_read | track_read;
  assign pn_wen     = fill_active;
  assign pn_ren     = lane_read | track_read;
  assign pn_addr_in = fill_active ? fill_entry : (lane_read ? lane_entry : pn_addr);

  srch_sram #(
    .WORDS (512),
    .BITS  (32)
  ) u_pn_table (
    .clk       (clk),
    .men       (pn_men),
    .wen       (pn_wen),
    .ren       (pn_ren),
    .addr      (pn_addr_in),
    .din       (fill_word),
    .dout      (pn_dout),
    .bist_en   (bist_en),
    .bist_men  (pn_bist_men),
    .bist_wen  (pn_bist_wen),
    .bist_ren  (pn_bist_ren),
    .bist_addr (pn_bist_addr),
    .bist_din  (pn_bist_din)
  );

  // ==========================================================================
  // MBIST
  // ==========================================================================
  // Stopped once no sweep, load or fill can touch a macro. An input write
  // already in its output register lands in the cycle before this rises.
  assign quiet = ~sweep_busy & ~load_busy & ~fill_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_stopped <= 1'b0;
    end else begin
      mbist_stopped <= mbist_stop & (mbist_stopped | quiet);
    end
  end

  srch_mbist_engine #(
    .AW    (9),
    .DW    (16),
    .COUNT (2)
  ) u_buffer_bist (
    .clk   (clk),
    .rst_n (rst_n),
    .start (bist_start),
    .men   (sb_engine_men),
    .wen   (sb_bist_wen),
    .ren   (sb_bist_ren),
    .addr  (sb_bist_addr),
    .din   (sb_bist_din),
    .dout  ({sb_dout[1], sb_dout[0]}),
    .done  (sb_bist_done),
    .fail  (sb_bist_fail)
  );

  srch_mbist_engine #(
    .AW    (9),
    .DW    (32),
    .COUNT (1)
  ) u_table_bist (
    .clk   (clk),
    .rst_n (rst_n),
    .start (bist_start),
    .men   (pn_engine_men),
    .wen   (pn_bist_wen),
    .ren   (pn_bist_ren),
    .addr  (pn_bist_addr),
    .din   (pn_bist_din),
    .dout  (pn_dout),
    .done  (pn_bist_done),
    .fail  (pn_bist_fail)
  );

  // The engines have no stop and run on after an abort, so their memory
  // enables are cut before bist_en changes
  assign sb_bist_men = sb_engine_men & bist_run;
  assign pn_bist_men = pn_engine_men & bist_run;

  assign bist_done = sb_bist_done & pn_bist_done;
  assign bist_fail = {pn_bist_fail, sb_bist_fail};

  // ==========================================================================
  // A_BIST_EN rule
  // ==========================================================================
  // Neither enable of a macro may be high at an edge where A_BIST_EN is seen
  // to change, nor at the edge before. A reset clears the history, so the
  // first edge after it only records.
  logic       rule_armed;
  logic       bist_en_last;
  logic [1:0] sb_access;
  logic [1:0] sb_access_last;
  logic       pn_access;
  logic       pn_access_last;

  assign sb_access[0] = sb_men[0] | sb_bist_men;
  assign sb_access[1] = sb_men[1] | sb_bist_men;
  assign pn_access    = pn_men | pn_bist_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_armed     <= 1'b0;
      bist_en_last   <= 1'b0;
      sb_access_last <= '0;
      pn_access_last <= 1'b0;
    end else begin
      if (rule_armed && (bist_en != bist_en_last)) begin
        assert (!sb_access[0] && !sb_access_last[0])
          else $error("segment buffer 0: access beside A_BIST_EN change");
        assert (!sb_access[1] && !sb_access_last[1])
          else $error("segment buffer 1: access beside A_BIST_EN change");
        assert (!pn_access && !pn_access_last)
          else $error("PN table: access beside A_BIST_EN change");
      end

      rule_armed     <= 1'b1;
      bist_en_last   <= bist_en;
      sb_access_last <= sb_access;
      pn_access_last <= pn_access;
    end
  end

endmodule
