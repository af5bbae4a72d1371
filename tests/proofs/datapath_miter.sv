// ============================================================================
// datapath_miter.sv : Finger datapath with the start-load mutant's loads
// ============================================================================
// The mutant's start_load is pn_mine alone. The tracker proof
// (tracker_check.sv) shows that this adds loads only in cycles whose slot
// finger is not running, and none in the rest of a slot whose finger was
// running at its service. The original's load comes in cycle 1 of a waiting
// finger's slot and makes it run from cycle 2. Both copies run on the one
// gated clock of the datapath, whose enable the copies must agree on, and
// share the squarer, the sample store and the ring head, whose inputs they
// must agree on when used. The tracker reads overrun and restart_entry only
// at a finger's service in cycle 1, and the sample store only for taps,
// which follow a service that found the finger running.
module datapath_miter (
  input  logic         rst_n,
  input  logic         running_next,
  input  logic         is_mac,
  input  logic         start_gold_in,
  input  logic         extra_in,
  input  logic [8:0]   start_entry,
  input  logic [29:0]  start_state,
  input  logic [17:0]  position,
  input  logic [17:0]  latest_index,
  input  logic [7:0]   sample,
  input  logic [151:0] ring_head,
  input  logic [22:0]  square,
  input  logic [3:0]   el_shift,
  input  logic [22:0]  lock_threshold,
  input  logic         mac_abort,
  input  logic         active_next
);

  logic clk;

  clock_gen u_clock (
    .clk (clk)
  );

  logic first = 1'b1;

  always @(posedge clk) first <= 1'b0;
  always @* if (first) assume (!rst_n);

  // Slot timing and the slot finger's running flag, reset with the datapath
  logic [3:0] slot_cycle;
  logic       running;
  logic       active;
  logic       served;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 4'd0;
      running    <= 1'b0;
      active     <= 1'b0;
      served     <= 1'b0;
    end else begin
      slot_cycle <= (slot_cycle == 4'd11) ? 4'd0 : slot_cycle + 4'd1;
      running    <= running_next;
      active     <= active_next;
      if (slot_cycle == 4'd11) served <= 1'b0;
      else if (slot_cycle == 4'd1) served <= running;
    end
  end

  // Some finger is active while one runs, so the datapath's clock runs. A
  // finger that runs in a new slot already ran, and was active, in the last
  // cycle of the slot before.
  always @* assume ((active || !running) && (active_next || !running_next));
  always @* if (slot_cycle == 4'd11 && running_next) assume (active);

  // The original loads in cycle 1 of a waiting finger's slot, which is
  // active, the mutant also when the slot finger is not running and was not
  // running at its service. The bad input lets the mutant load a running
  // finger.
  wire start_gold = start_gold_in && slot_cycle == 4'd1 && !running && active;
  wire extra      = extra_in && !running && !(served && slot_cycle >= 4'd2);

`ifdef BAD_RUNNING
  wire start_gate = start_gold | extra_in;
`else
  wire start_gate = start_gold | extra;
`endif

  // Within a slot a finger stops at any time and starts only in cycle 2
  // after the original's load in cycle 1
  always @(posedge clk) begin
    if (rst_n && running_next && !running && slot_cycle != 4'd11)
      assume (slot_cycle == 4'd1 && start_gold);
  end

  // One gated clock for both copies
  logic dp_clk;
  logic gold_busy;
  logic gate_busy;

  srch_clock_gate u_gate_cell (
    .clk         (clk),
    .enable      (active | gold_busy),
    .test_enable (1'b0),
    .gated_clk   (dp_clk)
  );

  // Outputs of each copy
  logic [4:0]   sample_addr [2];
  logic [151:0] ring_tail [2];
  logic         overrun [2];
  logic [8:0]   restart_entry [2];
  logic         busy [2];
  logic [12:0]  square_value [2];
  logic         half_slot_end [2];
  logic         locked [2];
  logic [17:0]  new_position [2];
  logic [4:0]   half_slot [2];
  logic [22:0]  energy_on [2];
  logic [17:0]  data_energy [2];
  logic [15:0]  mac_power [2];
  logic         mac_read [2];
  logic         mac_write [2];
  logic         mac_add [2];
  logic [5:0]   mac_addr [2];
  logic [5:0]   mac_y_i [2];
  logic [5:0]   mac_y_q [2];
  logic         mac_arm [2];
  logic         mac_start [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    srch_finger_datapath u_datapath (
      .clk            (dp_clk),
      .rst_n          (rst_n),
      .slot_cycle     (slot_cycle),
      .running        (running),
      .is_mac         (is_mac),
      .start_load     ((c == 0) ? start_gold : start_gate),
      .start_entry    (start_entry),
      .start_state    (start_state),
      .position       (position),
      .latest_index   (latest_index),
      .sample_addr    (sample_addr[c]),
      .sample         (sample),
      .ring_head      (ring_head),
      .ring_tail      (ring_tail[c]),
      .overrun        (overrun[c]),
      .restart_entry  (restart_entry[c]),
      .busy           (busy[c]),
      .square_value   (square_value[c]),
      .square         (square),
      .el_shift       (el_shift),
      .lock_threshold (lock_threshold),
      .half_slot_end  (half_slot_end[c]),
      .locked         (locked[c]),
      .new_position   (new_position[c]),
      .half_slot      (half_slot[c]),
      .energy_on      (energy_on[c]),
      .data_energy    (data_energy[c]),
      .mac_power      (mac_power[c]),
      .mac_abort      (mac_abort),
      .mac_read       (mac_read[c]),
      .mac_write      (mac_write[c]),
      .mac_add        (mac_add[c]),
      .mac_addr       (mac_addr[c]),
      .mac_y_i        (mac_y_i[c]),
      .mac_y_q        (mac_y_q[c]),
      .mac_arm        (mac_arm[c]),
      .mac_start      (mac_start[c])
    );
  end

  assign gold_busy = busy[0];
  assign gate_busy = busy[1];

  // Outputs as the tracker uses them
  always @* begin
    if (rst_n) begin
      assert (busy[0] == busy[1]);
      if (slot_cycle == 4'd1) assert ({overrun[0], restart_entry[0]} == {overrun[1], restart_entry[1]});
      if (served) assert (sample_addr[0] == sample_addr[1]);
      assert (square_value[0] == square_value[1]);
      assert (half_slot_end[0] == half_slot_end[1]);
      assert (mac_read[0] == mac_read[1]);
      assert (mac_write[0] == mac_write[1]);
      assert (mac_arm[0] == mac_arm[1]);
      assert (mac_start[0] == mac_start[1]);
      if (slot_cycle == 4'd11 && running) assert (ring_tail[0] == ring_tail[1]);
      if (half_slot_end[0]) begin
        assert (locked[0] == locked[1]);
        assert (new_position[0] == new_position[1]);
        assert (half_slot[0] == half_slot[1]);
        assert (energy_on[0] == energy_on[1]);
        assert (data_energy[0] == data_energy[1]);
        assert (mac_power[0] == mac_power[1]);
      end
      if (mac_read[0] || mac_write[0]) assert (mac_addr[0] == mac_addr[1]);
      if (mac_write[0]) assert ({mac_add[0], mac_y_i[0], mac_y_q[0]} == {mac_add[1], mac_y_i[1], mac_y_q[1]});
    end
  end

  // Inductive strengthening: the copies' registers agree, those that follow
  // the finger's chip and codes only in a slot whose finger runs or was
  // found running at its service, and each pipeline stage one cycle later
  `define SAME(name) (g_copy[0].u_datapath.name == g_copy[1].u_datapath.name)

  // The finger's taps ran from cycle 2, which keeps the clock running to
  // the end of the slot
  logic tapped;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) tapped <= 1'b0;
    else if (slot_cycle == 4'd11) tapped <= 1'b0;
    else if (slot_cycle == 4'd1) tapped <= g_copy[0].u_datapath.go;
  end

  wire clean   = running || (served && slot_cycle >= 4'd2);
  wire stage_a = (slot_cycle == 4'd1 && running) || (served && slot_cycle >= 4'd2);

  always @* begin
    assert (slot_cycle <= 4'd11);
    if (rst_n) begin
      assert (!served || slot_cycle >= 4'd2);
      assert (!running || active);
      assert (`SAME(position_snap) && `SAME(chip_count) && `SAME(finishing));
      assert (`SAME(a_valid) && `SAME(a_kind) && `SAME(a_sample) && `SAME(a_data) && `SAME(a_mac) && `SAME(a_access));
      assert (`SAME(b_valid) && `SAME(b_kind) && `SAME(b_power) && `SAME(b_pilot) && `SAME(b_data) && `SAME(b_mac)
              && `SAME(b_access) && `SAME(c_access) && `SAME(mac_write));
      assert (`SAME(sum_early_i) && `SAME(sum_early_q) && `SAME(sum_on_i) && `SAME(sum_on_q) && `SAME(sum_late_i)
              && `SAME(sum_late_q) && `SAME(data_energy) && `SAME(mac_power));
      assert (`SAME(armed) && `SAME(burst_end) && `SAME(mac_arm) && `SAME(mac_start));
      assert (`SAME(partial) && `SAME(energy_on) && `SAME(energy_early) && `SAME(threshold_shifted) && `SAME(lock_now)
              && `SAME(difference) && `SAME(step_down) && `SAME(step_up));
      if (clean) assert (`SAME(chip) && `SAME(pn_i) && `SAME(pn_q) && `SAME(whole));
      if (stage_a) assert (`SAME(a_chip_i) && `SAME(a_chip_q) && `SAME(a_pilot) && `SAME(a_pilot_first)
                           && `SAME(a_data_first) && `SAME(a_mac_first) && `SAME(a_add) && `SAME(a_addr)
                           && `SAME(late_sample) && `SAME(delta) && `SAME(half_slot));
      if (served && slot_cycle >= 4'd2) assert (`SAME(y_i) && `SAME(y_q) && `SAME(b_pilot_first) && `SAME(b_data_first)
                                               && `SAME(b_mac_first) && `SAME(b_add) && `SAME(b_addr));
      if (tapped && slot_cycle >= 4'd3) assert (`SAME(c_add) && `SAME(c_addr) && `SAME(c_y_i) && `SAME(c_y_q));
      if (tapped && slot_cycle >= 4'd4) assert (`SAME(mac_add) && `SAME(mac_addr) && `SAME(mac_y_i) && `SAME(mac_y_q));
      assert (!tapped || served);
      if (g_copy[0].u_datapath.chip_count != 2'd0) assert (tapped && slot_cycle >= 4'd2 && slot_cycle <= 4'd8);
      if (g_copy[0].u_datapath.a_valid) assert (tapped && slot_cycle >= 4'd3 && slot_cycle <= 4'd9);
      if (g_copy[0].u_datapath.b_valid) assert (tapped && slot_cycle >= 4'd4 && slot_cycle <= 4'd10);
      if (g_copy[0].u_datapath.c_access) assert (tapped && slot_cycle >= 4'd5 && slot_cycle <= 4'd11);
      if (g_copy[0].u_datapath.mac_write) assert (tapped && slot_cycle >= 4'd6);
    end
  end

endmodule
