// ============================================================================
// srch_mbist_control.sv : MBIST entry, run and exit sequence
// ============================================================================
module srch_mbist_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // Request from the TAP, clk_test
  input  logic        request,

  // Core stop
  output logic        mbist_stop,
  input  logic        mbist_stopped,

  // Engines
  output logic        bist_en,
  output logic        bist_start,
  output logic        bist_run,
  input  logic [5:0]  bist_done,
  input  logic [19:0] bist_fail,

  // Result kept until the next entry
  output logic        done,
  output logic [19:0] fail
);

  typedef enum logic [2:0] {
    IDLE,
    STOPPING,
    SETTLE,
    ENABLE,
    RUN,
    EXIT
  } mbist_state_t;

  localparam logic [9:0] SETTLE_LAST = 10'd1023;
  localparam logic [9:0] WAIT_LAST   = 10'd3;
  localparam logic [9:0] START_LAST  = 10'd2;

  mbist_state_t state;
  logic         requested;
  logic [9:0]   count;
  logic         all_done;
  logic         all_done_seen;
  logic         record;
  logic         entry;
  logic         fail_clk;

  srch_sync u_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (requested)
  );

  assign all_done = &bist_done;
  assign entry    = (state == IDLE) & requested;

  // Engines without a stop of their own may access their macros only while
  // this is high. It falls a cycle ahead of bist_en on every exit.
  assign bist_run = (state == RUN) & ~bist_start;

  // Engines may still show done from an earlier run, so only a rise after
  // the start counts
  assign record   = bist_run & all_done & ~all_done_seen;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      count         <= '0;
      mbist_stop    <= 1'b0;
      bist_en       <= 1'b0;
      bist_start    <= 1'b0;
      all_done_seen <= 1'b0;
    end else begin
      all_done_seen <= all_done;
      bist_start    <= 1'b0;
      count         <= '0;

      case (state)
        IDLE : begin
          if (requested) begin
            mbist_stop <= 1'b1;
            state      <= STOPPING;
          end
        end

        STOPPING : begin
          if (mbist_stopped) begin
            state <= SETTLE;
          end
        end

        SETTLE : begin
          count <= count + 10'd1;
          if (count == SETTLE_LAST) begin
            bist_en <= 1'b1;
            state   <= ENABLE;
          end
        end

        ENABLE : begin
          count <= count + 10'd1;
          if (count == WAIT_LAST) begin
            bist_start <= 1'b1;
            count      <= '0;
            state      <= RUN;
          end
        end

        // The start is held for three cycles, so that an engine cut short
        // earlier has its compare pipe flushed before the March begins
        RUN : begin
          if (bist_start && count != START_LAST) begin
            bist_start <= 1'b1;
            count      <= count + 10'd1;
          end
        end

        default : begin
          bist_en <= 1'b0;
          count   <= count + 10'd1;
          if (count == WAIT_LAST) begin
            mbist_stop <= 1'b0;
            state      <= IDLE;
          end
        end
      endcase

      // Exit from any active state once the request falls. From a run the
      // enable falls in the first exit cycle, after bist_run.
      if (~requested & (state != IDLE) & (state != EXIT)) begin
        if (state != RUN) begin
          bist_en <= 1'b0;
        end
        bist_start <= 1'b0;
        count      <= '0;
        state      <= EXIT;
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (entry) begin
      done <= 1'b0;
    end else if (record) begin
      done <= 1'b1;
    end
  end

  srch_clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (entry | record),
    .test_enable (test_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else begin
      fail <= bist_fail & {20{record}};
    end
  end

endmodule
