// ============================================================================
// srch_input.sv : Front-end capture, decimation, Io and AGC
// ============================================================================
module srch_input (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 status_clear,

  // Front-end pins
  input  logic [3:0]           fe_i,
  input  logic [3:0]           fe_q,
  input  logic                 fe_valid,
  input  logic                 fe_sync,
  output logic [5:0]           fe_agc_gain,

  // Settings (shadows)
  input  logic [1:0]           dec_phase,
  input  logic                 agc_en,
  input  logic [17:0]          agc_target,

  // MBIST: no buffer writes while set
  input  logic                 hold_writes,
  input  logic                 read_busy,
  input  logic                 read_buffer,
  output logic                 write_lost,

  // Segment buffer writes
  output logic                 sb_wr_en,
  output logic                 sb_wr_buf,
  output logic [8:0]           sb_wr_addr,
  output logic [15:0]          sb_wr_data,

  // Segment events
  output logic                 seg_done,
  output logic                 seg_valid,
  output logic [5:0]           seg_index,
  output logic                 resync,
  output logic                 synced,
  output logic [17:0]          io_last,

  // Live 8x stream for the tracker
  output logic                 smp_valid,
  output logic [3:0]           smp_i,
  output logic [3:0]           smp_q,
  output logic [17:0]          smp_index
);
  logic        pin_valid;
  logic        pin_sync;
  logic [3:0]  pin_i;
  logic [3:0]  pin_q;

  logic [17:0] next_index;
  logic        sync_hit;
  logic [17:0] index;
  logic        accept;
  logic [1:0]  phase;
  logic [7:0]  power;

  logic        even_hit;
  logic        odd_hit;
  logic        write_clash;
  logic        first_word;
  logic        last_word;
  logic        writes_on;
  logic [7:0]  even_word;
  logic [17:0] io_sum;
  logic [17:0] io_next;

  logic [18:0] io_high;
  logic [17:0] io_low;
  logic        gain_down;
  logic        gain_up;

  function automatic logic [7:0] square(input logic [3:0] value);
    logic signed [7:0] product;
    product = $signed(value) * $signed(value);
    return product;
  endfunction

  // ==========================================================================
  // Pin registers
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_sync  <= 1'b0;
      pin_i     <= '0;
      pin_q     <= '0;
    end else begin
      pin_valid <= fe_valid;
      pin_sync  <= fe_sync;
      pin_i     <= fe_i;
      pin_q     <= fe_q;
    end
  end

  // ==========================================================================
  // Sample count
  // ==========================================================================
  // The index holds sub-chip (2:0), chip (11:3) and segment (17:12), so M is
  // the index itself.
  assign sync_hit = pin_valid & pin_sync;
  assign index    = sync_hit ? 18'd0 : next_index;
  assign accept   = pin_valid & (synced | sync_hit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
      synced     <= 1'b0;
      resync     <= 1'b0;
      phase      <= '0;
    end else begin
      if (accept) begin
        next_index <= index + 18'd1;
      end
      synced <= synced | sync_hit;
      resync <= sync_hit & synced & (next_index != 18'd0);
      // Decimation phase held for a whole chip, so a load mid-chip cannot
      // keep a chip twice
      if (accept && index[2:0] == 3'd0) begin
        phase <= dec_phase;
      end
    end
  end

  // Live stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_index <= '0;
      smp_i     <= '0;
      smp_q     <= '0;
      power     <= '0;
    end else begin
      smp_valid <= accept;
      smp_index <= index;
      smp_i     <= pin_i;
      smp_q     <= pin_q;
      power     <= square(pin_i) + square(pin_q);
    end
  end

  // ==========================================================================
  // Decimation and buffer writes
  // ==========================================================================
  assign even_hit   = smp_valid & (smp_index[2:0] == {1'b0, phase});
  assign odd_hit    = smp_valid & (smp_index[2:0] == {1'b1, phase});
  assign first_word = (smp_index[11:3] == 9'd0);
  assign last_word  = (smp_index[11:3] == 9'd511);

  // A segment is not written into the buffer that a sweep is still reading,
  // which only happens after an overrun
  assign write_clash = odd_hit & read_busy & (smp_index[12] == read_buffer);
  assign write_lost  = write_clash & writes_on;

  // Writes stay off from a hold or a clash until the next segment start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writes_on <= 1'b0;
    end else if (smp_valid && smp_index[11:0] == 12'd0) begin
      writes_on <= ~hold_writes;
    end else if (hold_writes || write_clash) begin
      writes_on <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_word  <= '0;
      sb_wr_en   <= 1'b0;
      sb_wr_buf  <= 1'b0;
      sb_wr_addr <= '0;
      sb_wr_data <= '0;
      seg_done   <= 1'b0;
      seg_valid  <= 1'b0;
      seg_index  <= '0;
    end else begin
      if (even_hit) begin
        even_word <= {smp_q, smp_i};
      end
      sb_wr_en <= odd_hit & writes_on & ~hold_writes & ~write_clash;
      if (odd_hit) begin
        sb_wr_buf  <= smp_index[12];
        sb_wr_addr <= smp_index[11:3];
        sb_wr_data <= {smp_q, smp_i, even_word};
      end
      seg_done <= odd_hit & last_word;
      if (odd_hit && last_word) begin
        seg_valid <= writes_on & ~hold_writes & ~write_clash;
        seg_index <= smp_index[17:12];
      end
    end
  end

  // ==========================================================================
  // Io
  // ==========================================================================
  assign io_next = io_sum + 18'(power);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      io_sum <= '0;
    end else if (even_hit && first_word) begin
      io_sum <= 18'(power);
    end else if (even_hit || odd_hit) begin
      io_sum <= io_next;
    end
  end

  // Status, cleared by status_clear instead of the reset
  always_ff @(posedge clk) begin
    if (status_clear) begin
      io_last <= '0;
    end else if (odd_hit && last_word) begin
      io_last <= io_next;
    end
  end

  // ==========================================================================
  // AGC
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      io_high   <= '0;
      io_low    <= '0;
      gain_down <= 1'b0;
      gain_up   <= 1'b0;
    end else begin
      io_high   <= 19'(agc_target) + 19'(agc_target >> 3);
      io_low    <= agc_target - (agc_target >> 3);
      gain_down <= seg_done & agc_en & (19'(io_last) > io_high);
      gain_up   <= seg_done & agc_en & (io_last < io_low);
    end
  end

  // Gain, status like Io
  always_ff @(posedge clk) begin
    if (status_clear) begin
      fe_agc_gain <= 6'd32;
    end else if (gain_down && fe_agc_gain != 6'd0) begin
      fe_agc_gain <= fe_agc_gain - 6'd1;
    end else if (gain_up && fe_agc_gain != 6'd63) begin
      fe_agc_gain <= fe_agc_gain + 6'd1;
    end
  end

endmodule
