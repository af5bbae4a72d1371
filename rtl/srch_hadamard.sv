// ============================================================================
// srch_hadamard.sv : MAC chip buffer and 64-point Hadamard transform
// ============================================================================
module srch_hadamard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [3:0]  slot_cycle,
  input  logic        quiet,

  // Chip accesses
  input  logic        mac_read,
  input  logic        mac_write,
  input  logic        mac_add,
  input  logic [5:0]  mac_addr,
  input  logic [5:0]  mac_y_i,
  input  logic [5:0]  mac_y_q,

  // Transform control
  input  logic        start,
  input  logic        clear,

  // Shared squarer
  output logic [12:0] square_value,
  input  logic [22:0] square,

  // Result
  output logic        result_valid,
  output logic [5:0]  peak_index,
  output logic [22:0] peak_energy,

  // Memory BIST
  input  logic        bist_en,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    BUTTERFLY = 2'd1,
    PEAK      = 2'd2
  } mode_t;

  // ==========================================================================
  // BIST enable delay
  // ==========================================================================
  logic bist_en_q;
  logic bist_en_q2;
  logic bist_window;
  logic bist_quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q  <= 1'b0;
      bist_en_q2 <= 1'b0;
    end else begin
      bist_en_q  <= bist_en;
      bist_en_q2 <= bist_en_q;
    end
  end

  // The macro sees the delayed enable. Both enables are then low in the
  // cycle before and the cycle after each change at the macro.
  assign bist_window = bist_en & bist_en_q & bist_en_q2;
  assign bist_quiet  = bist_en | bist_en_q | bist_en_q2;

  // ==========================================================================
  // Transform state
  // ==========================================================================
  mode_t              mode;
  logic [2:0]         phase;
  logic [2:0]         stage;
  logic [5:0]         pair;
  logic [5:0]         mask;
  logic [5:0]         partner;
  logic [6:0]         read_count;
  logic [5:0]         compare_count;
  logic               read_q;
  logic [1:0]         peak_read;
  logic [4:0]         issue_line;
  logic signed [12:0] u_i;
  logic signed [12:0] u_q;
  logic signed [12:0] v_i;
  logic signed [12:0] v_q;
  logic [22:0]        partial;
  logic [22:0]        energy;
  logic               engine_clk;
  logic               engine_enable;

  logic               peak_read_now;
  logic               engine_read;
  logic               engine_write;
  logic               last_pair;
  logic               issue_i;
  logic               issue_q;

  assign mask          = 6'(1 << stage);
  assign partner       = pair | mask;
  assign last_pair     = partner == 6'd63;
  assign peak_read_now = (mode == PEAK) & ~read_count[6]
                         & ((slot_cycle == 4'd4) | (slot_cycle == 4'd6) | (slot_cycle == 4'd8));
  assign engine_read   = ((mode == BUTTERFLY) & (phase <= 3'd1)) | peak_read_now;
  assign engine_write  = (mode == BUTTERFLY) & (phase >= 3'd3);
  assign issue_i       = peak_read[1];
  assign issue_q       = issue_line[0];

  assign engine_enable = (mode != IDLE) | start | mac_read | read_q
                         | (clear & result_valid);

  srch_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (test_en),
    .gated_clk   (engine_clk)
  );

  // ==========================================================================
  // Buffer port
  // ==========================================================================
  logic               func_men;
  logic               func_wen;
  logic               func_ren;
  logic [5:0]         func_addr;
  logic [63:0]        func_din;
  logic [63:0]        dout;
  logic signed [12:0] lhs_i;
  logic signed [12:0] lhs_q;
  logic signed [12:0] rhs_i;
  logic signed [12:0] rhs_q;
  logic               subtract;
  logic signed [12:0] sum_i;
  logic signed [12:0] sum_q;

  // Chip accesses and the transform never overlap: the transform starts
  // after the last write of the second burst and ends long before the next.
  always_comb begin
    if (mac_read | mac_write) begin
      func_addr = mac_addr;
    end else if (mode == BUTTERFLY) begin
      func_addr = ((phase == 3'd1) | (phase == 3'd4)) ? partner : pair;
    end else begin
      func_addr = read_count[5:0];
    end
  end

  assign func_wen = mac_write | engine_write;
  assign func_ren = mac_read | engine_read;
  assign func_men = (func_wen | func_ren) & ~quiet & ~bist_quiet;

  // Butterfly u + v, u - v, or accumulation of a despread chip
  assign lhs_i    = mac_write ? (mac_add ? u_i : 13'sd0) : u_i;
  assign lhs_q    = mac_write ? (mac_add ? u_q : 13'sd0) : u_q;
  assign rhs_i    = mac_write ? 13'(signed'(mac_y_i)) : v_i;
  assign rhs_q    = mac_write ? 13'(signed'(mac_y_q)) : v_q;
  assign subtract = ~mac_write & (phase == 3'd4);
  assign sum_i    = subtract ? lhs_i - rhs_i : lhs_i + rhs_i;
  assign sum_q    = subtract ? lhs_q - rhs_q : lhs_q + rhs_q;
  assign func_din = {38'd0, sum_q, sum_i};

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  logic        bist_clk;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [5:0]  bist_addr;
  logic [63:0] bist_din;

  srch_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_quiet),
    .test_enable (test_en),
    .gated_clk   (bist_clk)
  );

  srch_mbist_engine #(
    .AW    (6),
    .DW    (64),
    .COUNT (1)
  ) u_mbist (
    .clk   (bist_clk),
    .rst_n (rst_n),
    .start (bist_start),
    .men   (bist_men),
    .wen   (bist_wen),
    .ren   (bist_ren),
    .addr  (bist_addr),
    .din   (bist_din),
    .dout  (dout),
    .done  (bist_done),
    .fail  (bist_fail)
  );

  srch_sram #(
    .WORDS (64),
    .BITS  (64)
  ) u_buffer (
    .clk       (clk),
    .men       (func_men),
    .wen       (func_wen),
    .ren       (func_ren),
    .addr      (func_addr),
    .din       (func_din),
    .dout      (dout),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men & bist_window),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      u_i    <= '0;
      u_q    <= '0;
      v_i    <= '0;
      v_q    <= '0;
    end else begin
      read_q <= func_ren & func_men;
      if (read_q & (mode == BUTTERFLY) & (phase == 3'd2)) begin
        v_i <= dout[12:0];
        v_q <= dout[25:13];
      end else if (read_q) begin
        u_i <= dout[12:0];
        u_q <= dout[25:13];
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= IDLE;
      phase         <= '0;
      stage         <= '0;
      pair          <= '0;
      read_count    <= '0;
      compare_count <= '0;
      result_valid  <= 1'b0;
    end else if (clear) begin
      mode         <= IDLE;
      result_valid <= 1'b0;
    end else if (start) begin
      mode         <= BUTTERFLY;
      phase        <= '0;
      stage        <= '0;
      pair         <= '0;
      result_valid <= 1'b0;
    end else if (mode == BUTTERFLY) begin
      phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
      if ((phase == 3'd4) & last_pair & (stage == 3'd5)) begin
        mode          <= PEAK;
        read_count    <= '0;
        compare_count <= '0;
      end else if ((phase == 3'd4) & last_pair) begin
        stage <= stage + 3'd1;
        pair  <= '0;
      end else if (phase == 3'd4) begin
        pair <= (partner + 6'd1) & ~mask;
      end
    end else if (mode == PEAK) begin
      if (peak_read_now) begin
        read_count <= read_count + 7'd1;
      end
      if (issue_line[4]) begin
        compare_count <= compare_count + 6'd1;
      end
      if (issue_line[4] & (compare_count == 6'd63)) begin
        mode         <= IDLE;
        result_valid <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Peak search through the shared squarer
  // ==========================================================================
  // A word read in cycle 4, 6 or 8 of a slot has its I square issued two
  // cycles later and its Q square one cycle after that. Squares return three
  // cycles after issue.
  assign square_value = issue_i ? u_i : (issue_q ? u_q : 13'sd0);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_read   <= '0;
      issue_line  <= '0;
      partial     <= '0;
      energy      <= '0;
      peak_index  <= '0;
      peak_energy <= '0;
    end else begin
      peak_read  <= {peak_read[0], peak_read_now};
      issue_line <= {issue_line[3:0], issue_i};
      if (issue_line[2]) begin
        partial <= square;
      end
      if (issue_line[3]) begin
        energy <= partial + square;
      end
      if (issue_line[4] & ((compare_count == 6'd0) | (energy > peak_energy))) begin
        peak_energy <= energy;
        peak_index  <= compare_count;
      end
    end
  end

  // ==========================================================================
  // A_BIST_EN rule
  // ==========================================================================
  // Checked on the delayed enable that the macro receives. A reset clears
  // the history, so the first edge after it only records.
  logic rule_armed;
  logic bist_en_last;
  logic access;
  logic access_last;

  assign access = func_men | (bist_men & bist_window);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_armed   <= 1'b0;
      bist_en_last <= 1'b0;
      access_last  <= 1'b0;
    end else begin
      if (rule_armed && (bist_en_q != bist_en_last)) begin
        assert (!access && !access_last)
          else $error("Hadamard buffer: access beside A_BIST_EN change");
      end

      rule_armed   <= 1'b1;
      bist_en_last <= bist_en_q;
      access_last  <= access;
    end
  end

endmodule
