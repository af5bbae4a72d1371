// ============================================================================
// input_miter.sv : Input stage against its clash-blind segment flag mutant
// ============================================================================
// The mutant's seg_valid ignores a clash at a segment's last word. A clash
// clears writes_on, so the mutant differs only where the first clash of a
// segment falls on word 511. The sequencer starts a sweep (read_busy rises)
// three cycles after the input's seg_done, on the segment that just ended,
// and keeps its buffer while the sweep runs. The next odd sample then
// belongs to word 0 of the next segment, or of a new count after a resync,
// so a clash always begins at word 0.
module input_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        status_clear,
  input  logic [3:0]  fe_i,
  input  logic [3:0]  fe_q,
  input  logic        fe_valid,
  input  logic        fe_sync,
  input  logic [1:0]  dec_phase,
  input  logic        agc_en,
  input  logic [17:0] agc_target,
  input  logic        hold_writes,
  input  logic        read_busy,
  input  logic        read_buffer
);

  logic first = 1'b1;

  always @(posedge clk) first <= 1'b0;
  always @* if (first) assume (!rst_n);

  // Outputs of each copy
  logic [5:0]  gold_agc_gain;
  logic        gold_write_lost;
  logic        gold_wr_en;
  logic        gold_wr_buf;
  logic [8:0]  gold_wr_addr;
  logic [15:0] gold_wr_data;
  logic        gold_seg_done;
  logic        gold_seg_valid;
  logic [5:0]  gold_seg_index;
  logic        gold_resync;
  logic        gold_synced;
  logic [17:0] gold_io_last;
  logic        gold_smp_valid;
  logic [3:0]  gold_smp_i;
  logic [3:0]  gold_smp_q;
  logic [17:0] gold_smp_index;

  logic [5:0]  gate_agc_gain;
  logic        gate_write_lost;
  logic        gate_wr_en;
  logic        gate_wr_buf;
  logic [8:0]  gate_wr_addr;
  logic [15:0] gate_wr_data;
  logic        gate_seg_done;
  logic        gate_seg_valid;
  logic [5:0]  gate_seg_index;
  logic        gate_resync;
  logic        gate_synced;
  logic [17:0] gate_io_last;
  logic        gate_smp_valid;
  logic [3:0]  gate_smp_i;
  logic [3:0]  gate_smp_q;
  logic [17:0] gate_smp_index;

  srch_input u_gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .status_clear (status_clear),
    .fe_i         (fe_i),
    .fe_q         (fe_q),
    .fe_valid     (fe_valid),
    .fe_sync      (fe_sync),
    .fe_agc_gain  (gold_agc_gain),
    .dec_phase    (dec_phase),
    .agc_en       (agc_en),
    .agc_target   (agc_target),
    .hold_writes  (hold_writes),
    .read_busy    (read_busy),
    .read_buffer  (read_buffer),
    .write_lost   (gold_write_lost),
    .sb_wr_en     (gold_wr_en),
    .sb_wr_buf    (gold_wr_buf),
    .sb_wr_addr   (gold_wr_addr),
    .sb_wr_data   (gold_wr_data),
    .seg_done     (gold_seg_done),
    .seg_valid    (gold_seg_valid),
    .seg_index    (gold_seg_index),
    .resync       (gold_resync),
    .synced       (gold_synced),
    .io_last      (gold_io_last),
    .smp_valid    (gold_smp_valid),
    .smp_i        (gold_smp_i),
    .smp_q        (gold_smp_q),
    .smp_index    (gold_smp_index)
  );

  srch_input_mutant u_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .status_clear (status_clear),
    .fe_i         (fe_i),
    .fe_q         (fe_q),
    .fe_valid     (fe_valid),
    .fe_sync      (fe_sync),
    .fe_agc_gain  (gate_agc_gain),
    .dec_phase    (dec_phase),
    .agc_en       (agc_en),
    .agc_target   (agc_target),
    .hold_writes  (hold_writes),
    .read_busy    (read_busy),
    .read_buffer  (read_buffer),
    .write_lost   (gate_write_lost),
    .sb_wr_en     (gate_wr_en),
    .sb_wr_buf    (gate_wr_buf),
    .sb_wr_addr   (gate_wr_addr),
    .sb_wr_data   (gate_wr_data),
    .seg_done     (gate_seg_done),
    .seg_valid    (gate_seg_valid),
    .seg_index    (gate_seg_index),
    .resync       (gate_resync),
    .synced       (gate_synced),
    .io_last      (gate_io_last),
    .smp_valid    (gate_smp_valid),
    .smp_i        (gate_smp_i),
    .smp_q        (gate_smp_q),
    .smp_index    (gate_smp_index)
  );

  // Sweep start and buffer as the sequencer makes them
  logic [2:0] done_history = 3'b000;
  logic       busy_before  = 1'b0;
  logic       buffer_before;

  always @(posedge clk) begin
    done_history  <= {done_history[1:0], gold_seg_done};
    busy_before   <= read_busy;
    buffer_before <= read_buffer;
  end

  // The sequencer shares the input's reset pin and clock
  always @* if (!rst_n) assume (!read_busy);

  // A sweep is accepted two cycles after the take at seg_done and reads the
  // buffer of that segment. The bad input lets it start at any time.
`ifndef BAD_RISE
  always @* if (read_busy && !busy_before) assume (done_history[2] && read_buffer == gold_seg_index[0]);
`endif

  // No new segment is taken while a sweep runs
  always @* if (read_busy && busy_before) assume (read_buffer == buffer_before);

  // Inductive strengthening: the copies' registers agree, and a segment's
  // writes stay on past its word 0 with a sweep on its buffer only after
  // its word 511 was written
  `define SAME(name) (u_gold.name == u_gate.name)

  wire [2:0] odd_place     = {1'b1, u_gold.phase};
  wire       segment_start = u_gold.smp_valid && u_gold.smp_index[11:0] == 12'd0;

  logic passed = 1'b0;
  logic late   = 1'b0;

  always @(posedge clk) begin
    if (segment_start) begin
      passed <= 1'b0;
      late   <= 1'b0;
    end else if (u_gold.odd_hit) begin
      passed <= 1'b1;
      late   <= u_gold.last_word;
    end
  end

  always @* begin
    if (rst_n && !first) begin
      assert (`SAME(pin_valid) && `SAME(pin_sync) && `SAME(pin_i) && `SAME(pin_q) && `SAME(next_index)
              && `SAME(synced) && `SAME(resync) && `SAME(phase) && `SAME(smp_valid) && `SAME(smp_index)
              && `SAME(smp_i) && `SAME(smp_q) && `SAME(power) && `SAME(writes_on) && `SAME(even_word)
              && `SAME(sb_wr_en) && `SAME(sb_wr_buf) && `SAME(sb_wr_addr) && `SAME(sb_wr_data) && `SAME(seg_done)
              && `SAME(seg_index) && `SAME(io_sum) && `SAME(io_last) && `SAME(io_high) && `SAME(io_low)
              && `SAME(gain_down) && `SAME(gain_up) && `SAME(fe_agc_gain));
      assert (u_gold.next_index == u_gold.smp_index + 18'(u_gold.smp_valid));
      if (u_gold.writes_on && !passed) assert (u_gold.smp_index[11:3] == 9'd0 && u_gold.smp_index[2:0] <= odd_place);
      if (!u_gold.synced) assert (!u_gold.smp_valid && u_gold.next_index == 18'd0 && !u_gold.writes_on);
      if (late) assert ((u_gold.smp_index[11:3] == 9'd511 && u_gold.smp_index[2:0] > odd_place)
                        || u_gold.smp_index[11:0] == 12'd0);
      if (u_gold.writes_on && passed && !late && !segment_start)
        assert (u_gold.smp_index[11:0] != 12'd0 && (u_gold.smp_index[11:3] != 9'd511 || u_gold.smp_index[2:0] <= odd_place));
      if (u_gold.seg_done || done_history != 3'b000) assert (!passed || late);
      if (u_gold.writes_on && passed && !segment_start && read_busy && read_buffer == u_gold.smp_index[12])
        assert (late);
    end
  end

  // Status registers have no reset, and both copies power up alike
  always @* if (first) assume (u_gold.io_last == u_gate.io_last && u_gold.fe_agc_gain == u_gate.fe_agc_gain);

  always @* assert ({gold_agc_gain, gold_write_lost, gold_wr_en, gold_wr_buf, gold_wr_addr, gold_wr_data,
                     gold_seg_done, gold_seg_valid, gold_seg_index, gold_resync, gold_synced, gold_io_last,
                     gold_smp_valid, gold_smp_i, gold_smp_q, gold_smp_index}
                    == {gate_agc_gain, gate_write_lost, gate_wr_en, gate_wr_buf, gate_wr_addr, gate_wr_data,
                        gate_seg_done, gate_seg_valid, gate_seg_index, gate_resync, gate_synced, gate_io_last,
                        gate_smp_valid, gate_smp_i, gate_smp_q, gate_smp_index});

endmodule
