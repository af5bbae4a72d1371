// ============================================================================
// srch_finger_datapath.sv : Serviced finger state, despreading and loop
// ============================================================================
module srch_finger_datapath #(
  localparam int STATE_W = 152
) (
  input  logic               clk,
  input  logic               rst_n,

  // Slot timing
  input  logic [3:0]         slot_cycle,
  input  logic               running,
  input  logic               is_mac,

  // Finger start from the PN table
  input  logic               start_load,
  input  logic [8:0]         start_entry,
  input  logic [29:0]        start_state,

  // Position and stream
  input  logic [17:0]        position,
  input  logic [17:0]        latest_index,
  output logic [4:0]         sample_addr,
  input  logic [7:0]         sample,

  // Ring of waiting fingers
  input  logic [STATE_W-1:0] ring_head,
  output logic [STATE_W-1:0] ring_tail,

  // Service decision
  output logic               overrun,
  output logic [8:0]         restart_entry,
  output logic               busy,

  // Shared squarer
  output logic [12:0]        square_value,
  input  logic [22:0]        square,

  // Loop settings
  input  logic [3:0]         el_shift,
  input  logic [22:0]        lock_threshold,

  // Half-slot end
  output logic               half_slot_end,
  output logic               locked,
  output logic [17:0]        new_position,
  output logic [4:0]         half_slot,
  output logic [22:0]        energy_on,
  output logic [17:0]        data_energy,
  output logic [15:0]        mac_power,

  // MAC buffer
  input  logic               mac_abort,
  output logic               mac_read,
  output logic               mac_write,
  output logic               mac_add,
  output logic [5:0]         mac_addr,
  output logic [5:0]         mac_y_i,
  output logic [5:0]         mac_y_q,
  output logic               mac_arm,
  output logic               mac_start
);

  localparam logic [14:0] TAPS_I    = 15'h42E2;
  localparam logic [14:0] TAPS_Q    = 15'h4F1C;
  localparam logic [1:0]  TAP_EARLY = 2'd0;
  localparam logic [1:0]  TAP_ON    = 2'd1;
  localparam logic [1:0]  TAP_LATE  = 2'd2;

  // Square of a 4-bit sample
  function automatic logic [6:0] square_of(input logic [3:0] value);
    case (value)
      4'h0:    square_of = 7'd0;
      4'h1:    square_of = 7'd1;
      4'h2:    square_of = 7'd4;
      4'h3:    square_of = 7'd9;
      4'h4:    square_of = 7'd16;
      4'h5:    square_of = 7'd25;
      4'h6:    square_of = 7'd36;
      4'h7:    square_of = 7'd49;
      4'h8:    square_of = 7'd64;
      4'h9:    square_of = 7'd49;
      4'hA:    square_of = 7'd36;
      4'hB:    square_of = 7'd25;
      4'hC:    square_of = 7'd16;
      4'hD:    square_of = 7'd9;
      4'hE:    square_of = 7'd4;
      default: square_of = 7'd1;
    endcase
  endfunction

  // ==========================================================================
  // Serviced finger
  // ==========================================================================
  logic [14:0]        chip;
  logic [14:0]        pn_i;
  logic [14:0]        pn_q;
  logic               whole;
  logic signed [11:0] sum_early_i;
  logic signed [11:0] sum_early_q;
  logic signed [11:0] sum_on_i;
  logic signed [11:0] sum_on_q;
  logic signed [11:0] sum_late_i;
  logic signed [11:0] sum_late_q;

  assign ring_tail = {chip, pn_i, pn_q, whole,
                      sum_early_i, sum_early_q, sum_on_i, sum_on_q, sum_late_i, sum_late_q,
                      data_energy, mac_power};

  // ==========================================================================
  // Service decision
  // ==========================================================================
  logic [17:0] late_sample;
  logic [17:0] position_snap;
  logic [17:0] delta;
  logic        waiting;
  logic        behind;
  logic        two_chips;
  logic        go;
  logic [1:0]  chip_count;
  logic        finishing;

  // Late sample of the next chip, 8n + P + 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_sample   <= '0;
      delta         <= '0;
      position_snap <= '0;
      half_slot     <= '0;
    end else if (slot_cycle == 4'd0) begin
      late_sample   <= {chip, 3'b100} + position;
      delta         <= latest_index - ({chip, 3'b100} + position);
      position_snap <= position;
      half_slot     <= chip[14:10];
    end
  end

  // Readiness
  // The oldest sample used must be at most 30 old, not 31, because one new
  // sample can overwrite the oldest entry while the taps are being read.
  // delta is M - late_sample, formed a cycle early to keep the subtraction
  // off the service decision and the PN load behind it
  assign waiting   = delta[17];
  assign behind    = delta[16:0] >= 17'd8;
  assign overrun   = running & ~waiting & (delta[16:0] > 17'd22);
  assign two_chips = behind & (chip[9:0] != 10'd1023);
  assign go        = running & ~waiting & ~overrun;

  // Restart entry, floor(((M - P - 4) mod 2^18) / 512) + 2
  // M and P are read in the service cycle itself, not from the slot cycle 0
  // snapshot, because a load or the first sample after a stop can change
  // them on the snapshot's edge.
  assign restart_entry = 9'((latest_index - position - 18'd4) >> 9) + 9'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= '0;
      finishing  <= 1'b0;
    end else if (slot_cycle == 4'd1) begin
      chip_count <= go ? (two_chips ? 2'd2 : 2'd1) : 2'd0;
      finishing  <= go & ((chip[9:0] == 10'd1023) | ((chip[9:0] == 10'd1022) & two_chips));
    end else if (slot_cycle == 4'd8) begin
      chip_count <= '0;
    end
  end

  // ==========================================================================
  // Tap reads
  // ==========================================================================
  logic [2:0] tap;
  logic       tap_cycle;
  logic       second_chip;
  logic [1:0] tap_kind;
  logic       tap_fire;
  logic [4:0] tap_offset;
  logic       chip_done;
  logic       on_tap;
  logic [9:0] pos;
  logic       in_pilot;
  logic       in_mac_first;
  logic       in_mac_second;
  logic       in_data;
  logic       last_pn_chip;
  logic       chip_i;
  logic       chip_q;
  logic       armed;
  logic       burst_end;
  logic       access;

  assign tap_cycle   = (slot_cycle >= 4'd2) & (slot_cycle <= 4'd7);
  assign tap         = 3'(slot_cycle - 4'd2);
  assign second_chip = tap >= 3'd3;
  assign tap_fire    = tap_cycle & (second_chip ? (chip_count == 2'd2) : (chip_count != 2'd0));

  always_comb begin
    case (tap)
      3'd0:    tap_kind = TAP_EARLY;
      3'd1:    tap_kind = TAP_ON;
      3'd3:    tap_kind = TAP_EARLY;
      3'd4:    tap_kind = TAP_ON;
      default: tap_kind = TAP_LATE;
    endcase
  end

  always_comb begin
    case (tap)
      3'd0:    tap_offset = 5'd24;
      3'd1:    tap_offset = 5'd28;
      3'd4:    tap_offset = 5'd4;
      3'd5:    tap_offset = 5'd8;
      default: tap_offset = 5'd0;
    endcase
  end

  assign sample_addr = late_sample[4:0] + tap_offset;
  assign on_tap      = tap_fire & (tap_kind == TAP_ON);
  assign chip_done   = tap_fire & (tap_kind == TAP_LATE);

  // Chip class
  assign pos           = chip[9:0];
  assign in_pilot      = (pos >= 10'd464) & (pos < 10'd560);
  assign in_mac_first  = (pos >= 10'd400) & (pos < 10'd464);
  assign in_mac_second = (pos >= 10'd560) & (pos < 10'd624);
  assign in_data       = ~in_pilot & ~in_mac_first & ~in_mac_second;

  // Chip values, with the inserted zero at index 32767
  assign last_pn_chip = chip == 15'h7FFF;
  assign chip_i       = ~last_pn_chip & (^(pn_i & TAPS_I));
  assign chip_q       = ~last_pn_chip & (^(pn_q & TAPS_Q));

  assign access = is_mac & (in_mac_first | in_mac_second) & (armed | (pos == 10'd400));

  // ==========================================================================
  // Stage A: sample and chip values
  // ==========================================================================
  logic       a_valid;
  logic [1:0] a_kind;
  logic [7:0] a_sample;
  logic       a_chip_i;
  logic       a_chip_q;
  logic       a_pilot;
  logic       a_pilot_first;
  logic       a_data;
  logic       a_data_first;
  logic       a_mac;
  logic       a_mac_first;
  logic       a_access;
  logic       a_add;
  logic [5:0] a_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid       <= 1'b0;
      a_kind        <= '0;
      a_sample      <= '0;
      a_chip_i      <= 1'b0;
      a_chip_q      <= 1'b0;
      a_pilot       <= 1'b0;
      a_pilot_first <= 1'b0;
      a_data        <= 1'b0;
      a_data_first  <= 1'b0;
      a_mac         <= 1'b0;
      a_mac_first   <= 1'b0;
      a_access      <= 1'b0;
      a_add         <= 1'b0;
      a_addr        <= '0;
    end else begin
      a_valid       <= tap_fire;
      a_kind        <= tap_kind;
      a_sample      <= sample;
      a_chip_i      <= chip_i;
      a_chip_q      <= chip_q;
      a_pilot       <= in_pilot;
      a_pilot_first <= pos == 10'd464;
      a_data        <= on_tap & in_data;
      a_data_first  <= pos == 10'd0;
      a_mac         <= on_tap & (in_mac_first | in_mac_second);
      a_mac_first   <= pos == 10'd400;
      a_access      <= on_tap & access;
      a_add         <= in_mac_second;
      a_addr        <= pos[5:0] + (in_mac_second ? 6'd16 : 6'd48);
    end
  end

  // ==========================================================================
  // Stage B: despreading and chip power
  // ==========================================================================
  logic signed [5:0] wide_i;
  logic signed [5:0] wide_q;
  logic signed [5:0] i_by_ci;
  logic signed [5:0] q_by_cq;
  logic signed [5:0] q_by_ci;
  logic signed [5:0] i_by_cq;
  logic        [7:0] power_half;

  logic              b_valid;
  logic [1:0]        b_kind;
  logic signed [5:0] y_i;
  logic signed [5:0] y_q;
  logic        [8:0] b_power;
  logic              b_pilot;
  logic              b_pilot_first;
  logic              b_data;
  logic              b_data_first;
  logic              b_mac;
  logic              b_mac_first;
  logic              b_access;
  logic              b_add;
  logic [5:0]        b_addr;

  assign wide_i  = {{2{a_sample[3]}}, a_sample[3:0]};
  assign wide_q  = {{2{a_sample[7]}}, a_sample[7:4]};
  assign i_by_ci = a_chip_i ? -wide_i : wide_i;
  assign q_by_cq = a_chip_q ? -wide_q : wide_q;
  assign q_by_ci = a_chip_i ? -wide_q : wide_q;
  assign i_by_cq = a_chip_q ? -wide_i : wide_i;

  // yI^2 + yQ^2 equals 2(I^2 + Q^2) because the chip values are +1 or -1,
  // so the power is taken from the raw sample.
  assign power_half = {1'b0, square_of(a_sample[3:0])} + {1'b0, square_of(a_sample[7:4])};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid       <= 1'b0;
      b_kind        <= '0;
      y_i           <= '0;
      y_q           <= '0;
      b_power       <= '0;
      b_pilot       <= 1'b0;
      b_pilot_first <= 1'b0;
      b_data        <= 1'b0;
      b_data_first  <= 1'b0;
      b_mac         <= 1'b0;
      b_mac_first   <= 1'b0;
      b_access      <= 1'b0;
      b_add         <= 1'b0;
      b_addr        <= '0;
    end else begin
      b_valid       <= a_valid;
      b_kind        <= a_kind;
      y_i           <= i_by_ci + q_by_cq;
      y_q           <= q_by_ci - i_by_cq;
      b_power       <= {power_half, 1'b0};
      b_pilot       <= a_valid & a_pilot;
      b_pilot_first <= a_pilot_first;
      b_data        <= a_valid & a_data;
      b_data_first  <= a_data_first;
      b_mac         <= a_valid & a_mac;
      b_mac_first   <= a_mac_first;
      b_access      <= a_valid & a_access;
      b_add         <= a_add;
      b_addr        <= a_addr;
    end
  end

  // Read for the second burst, written back two cycles later when the read
  // data has passed through the buffer's read register
  assign mac_read = b_access & b_add;

  // ==========================================================================
  // Stage C: accumulation
  // ==========================================================================
  logic signed [11:0] pilot_old_i;
  logic signed [11:0] pilot_old_q;
  logic signed [11:0] pilot_new_i;
  logic signed [11:0] pilot_new_q;
  logic        [17:0] energy_old;
  logic        [17:0] energy_new;

  always_comb begin
    case (b_kind)
      TAP_EARLY: begin
        pilot_old_i = sum_early_i;
        pilot_old_q = sum_early_q;
      end
      TAP_ON: begin
        pilot_old_i = sum_on_i;
        pilot_old_q = sum_on_q;
      end
      default: begin
        pilot_old_i = sum_late_i;
        pilot_old_q = sum_late_q;
      end
    endcase
  end

  assign pilot_new_i = (b_pilot_first ? 12'sd0 : pilot_old_i) + 12'(y_i);
  assign pilot_new_q = (b_pilot_first ? 12'sd0 : pilot_old_q) + 12'(y_q);

  always_comb begin
    if (b_data) begin
      energy_old = b_data_first ? 18'd0 : data_energy;
    end else begin
      energy_old = b_mac_first ? 18'd0 : {2'b00, mac_power};
    end
  end

  assign energy_new = energy_old + {9'd0, b_power};

  // ==========================================================================
  // Stages C and D: buffer write after the read data is back
  // ==========================================================================
  logic       c_access;
  logic       c_add;
  logic [5:0] c_addr;
  logic [5:0] c_y_i;
  logic [5:0] c_y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_access  <= 1'b0;
      c_add     <= 1'b0;
      c_addr    <= '0;
      c_y_i     <= '0;
      c_y_q     <= '0;
      mac_write <= 1'b0;
      mac_add   <= 1'b0;
      mac_addr  <= '0;
      mac_y_i   <= '0;
      mac_y_q   <= '0;
    end else begin
      c_access  <= b_access;
      c_add     <= b_add;
      c_addr    <= b_addr;
      c_y_i     <= y_i;
      c_y_q     <= y_q;
      mac_write <= c_access;
      mac_add   <= c_add;
      mac_addr  <= c_addr;
      mac_y_i   <= c_y_i;
      mac_y_q   <= c_y_q;
    end
  end

  // ==========================================================================
  // Finger state update
  // ==========================================================================
  logic [14:0] chip_next;
  logic [14:0] pn_i_next;
  logic [14:0] pn_q_next;

  assign chip_next = chip + 15'd1;
  assign pn_i_next = last_pn_chip ? pn_i : {pn_i[13:0], chip_i};
  assign pn_q_next = last_pn_chip ? pn_q : {pn_q[13:0], chip_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip        <= '0;
      pn_i        <= '0;
      pn_q        <= '0;
      whole       <= 1'b0;
      sum_early_i <= '0;
      sum_early_q <= '0;
      sum_on_i    <= '0;
      sum_on_q    <= '0;
      sum_late_i  <= '0;
      sum_late_q  <= '0;
      data_energy <= '0;
      mac_power   <= '0;
    end else if (slot_cycle == 4'd11) begin
      {chip, pn_i, pn_q, whole,
       sum_early_i, sum_early_q, sum_on_i, sum_on_q, sum_late_i, sum_late_q,
       data_energy, mac_power} <= ring_head;
    end else begin
      // Start at entry k of the PN table
      if (start_load) begin
        chip  <= {start_entry, 6'd0};
        pn_i  <= start_state[14:0];
        pn_q  <= start_state[29:15];
        whole <= 1'b0;
      end

      // Next chip after the late tap
      if (chip_done) begin
        chip  <= chip_next;
        pn_i  <= pn_i_next;
        pn_q  <= pn_q_next;
        whole <= whole | (pos == 10'd0);
      end

      // Pilot sums
      if (b_pilot & (b_kind == TAP_EARLY)) begin
        sum_early_i <= pilot_new_i;
        sum_early_q <= pilot_new_q;
      end
      if (b_pilot & (b_kind == TAP_ON)) begin
        sum_on_i <= pilot_new_i;
        sum_on_q <= pilot_new_q;
      end
      if (b_pilot & (b_kind == TAP_LATE)) begin
        sum_late_i <= pilot_new_i;
        sum_late_q <= pilot_new_q;
      end

      // Data energy and MAC power
      if (b_data) begin
        data_energy <= energy_new;
      end
      if (b_mac) begin
        mac_power <= energy_new[15:0];
      end
    end
  end

  // ==========================================================================
  // MAC bursts of the MAC finger
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed     <= 1'b0;
      burst_end <= 1'b0;
      mac_arm   <= 1'b0;
      mac_start <= 1'b0;
    end else begin
      mac_arm   <= on_tap & is_mac & (pos == 10'd400) & ~mac_abort;
      mac_start <= (slot_cycle == 4'd10) & burst_end & ~mac_abort;
      if (mac_abort | mac_start) begin
        armed     <= 1'b0;
        burst_end <= 1'b0;
      end else if (on_tap & is_mac & (pos == 10'd400)) begin
        armed <= 1'b1;
      end else if (on_tap & access & (pos == 10'd623)) begin
        burst_end <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Pilot energies and loop
  // ==========================================================================
  logic signed [12:0] sum_selected;
  logic        [22:0] square_total;
  logic        [22:0] partial;
  logic        [22:0] energy_early;
  logic        [22:0] threshold_shifted;
  logic               lock_now;
  logic signed [23:0] difference;
  logic               step_down;
  logic               step_up;

  // Squares issued in cycles 0 to 5 come out three cycles later
  always_comb begin
    case (slot_cycle)
      4'd0:    sum_selected = 13'(sum_on_i);
      4'd1:    sum_selected = 13'(sum_on_q);
      4'd2:    sum_selected = 13'(sum_early_i);
      4'd3:    sum_selected = 13'(sum_early_q);
      4'd4:    sum_selected = 13'(sum_late_i);
      4'd5:    sum_selected = 13'(sum_late_q);
      default: sum_selected = 13'sd0;
    endcase
  end

  assign square_value = sum_selected;
  assign square_total = partial + square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial           <= '0;
      energy_on         <= '0;
      energy_early      <= '0;
      threshold_shifted <= '0;
      lock_now          <= 1'b0;
      difference        <= '0;
      step_down         <= 1'b0;
      step_up           <= 1'b0;
    end else begin
      case (slot_cycle)
        4'd3, 4'd5, 4'd7: begin
          partial <= square;
        end
        4'd4: begin
          energy_on <= square_total;
        end
        4'd6: begin
          energy_early <= square_total;
        end
        4'd8: begin
          difference <= signed'({1'b0, energy_early}) - signed'({1'b0, square_total});
        end
        4'd9: begin
          step_down <= lock_now & ~difference[23] & (difference[22:0] > threshold_shifted);
          step_up   <= lock_now & difference[23] & (24'(-difference) > {1'b0, threshold_shifted});
        end
        default: begin
        end
      endcase

      if (slot_cycle == 4'd5) begin
        threshold_shifted <= energy_on >> el_shift;
        lock_now          <= energy_on >= lock_threshold;
      end
    end
  end

  always_comb begin
    if (step_down) begin
      new_position = position_snap - 18'd1;
    end else if (step_up) begin
      new_position = position_snap + 18'd1;
    end else begin
      new_position = position_snap;
    end
  end

  assign locked        = lock_now;
  assign half_slot_end = (slot_cycle == 4'd10) & finishing & whole & running;
  assign busy          = (chip_count != 2'd0) | a_valid | b_valid | c_access | mac_write
                         | mac_arm | mac_start;

endmodule
