// ---------------------------------------------------------------
// bist_sequencer.sv : memory BIST start, hand-over and status
// ---------------------------------------------------------------

module bist_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        apb_rst_n,

  // Start requests
  input  logic        apb_start,
  input  logic        tap_request,
  output logic        tap_request_seen,

  // Datapath
  output logic        camera_hold,
  input  logic        pipeline_idle,
  output logic        bist_flush,
  output logic        weight_update_set,

  // Results port B hand-over
  output logic        portb_block,
  input  logic        portb_blocked,
  output logic        portb_select,
  input  logic        portb_select_seen,

  // Engines
  output logic        run,
  output logic        weights_start,
  input  logic        weights_done,
  input  logic        weights_fail,
  output logic        results_start,
  output logic        results_pass_b,
  input  logic        results_done,
  input  logic        results_fail,
  output logic        part_start,
  input  logic [3:0]  part_done,
  input  logic [15:0] part_fail,

  // Status
  output logic        status_done,
  output logic        status_busy,
  output logic [17:0] status_fail
);

  // ---------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------
  logic tap_request_last;
  logic blocked_clk;
  logic select_seen_clk;

  sync_2ff u_tap_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (tap_request),
    .data_out (tap_request_seen)
  );

  sync_2ff u_blocked_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (portb_blocked),
    .data_out (blocked_clk)
  );

  sync_2ff u_select_seen_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (portb_select_seen),
    .data_out (select_seen_clk)
  );

  // The APB side's reset, seen on clk. While it lasts the multiplexer's
  // apb_pclk enable is held off, so the select needs no answer.
  logic apb_alive;

  reset_sync u_apb_reset_sync (
    .clk       (clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_alive)
  );

  logic start;

  assign start = apb_start || (tap_request_seen && !tap_request_last);

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------
  // HOLD gives camera_hold time to reach the framer before
  // pipeline_idle is trusted. SETTLE covers the clock multiplexer's
  // enable chain on clk after the select has been seen on apb_pclk.
  localparam int HOLD_CYCLES   = 4;
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [3:0] {
    IDLE,
    HOLD,
    DRAIN,
    BLOCK,
    SELECT,
    SETTLE,
    LAUNCH,
    CLEAR,
    RUNNING,
    DESELECT,
    RELEASE
  } state_t;

  state_t     state;
  logic [2:0] wait_count;
  logic       weights_finished;
  logic       results_finished;
  logic       parts_finished;
  logic       results_fail_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      wait_count        <= '0;
      tap_request_last  <= 1'b0;
      camera_hold       <= 1'b0;
      bist_flush        <= 1'b0;
      weight_update_set <= 1'b0;
      portb_block       <= 1'b0;
      portb_select      <= 1'b0;
      run               <= 1'b0;
      weights_start     <= 1'b0;
      results_start     <= 1'b0;
      results_pass_b    <= 1'b0;
      part_start        <= 1'b0;
      weights_finished  <= 1'b0;
      results_finished  <= 1'b0;
      parts_finished    <= 1'b0;
      results_fail_a    <= 1'b0;
      status_done       <= 1'b0;
      status_busy       <= 1'b0;
      status_fail       <= '0;
    end else begin
      tap_request_last  <= tap_request_seen;
      bist_flush        <= 1'b0;
      weight_update_set <= 1'b0;
      weights_start     <= 1'b0;
      results_start     <= 1'b0;
      part_start        <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            camera_hold <= 1'b1;
            portb_block <= 1'b1;
            status_done <= 1'b0;
            status_busy <= 1'b1;
            status_fail <= '0;
            wait_count  <= '0;
            state       <= HOLD;
          end
        end

        HOLD: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(HOLD_CYCLES - 1)) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (pipeline_idle) begin
            bist_flush        <= 1'b1;
            weight_update_set <= 1'b1;
            state             <= BLOCK;
          end
        end

        BLOCK: begin
          if (blocked_clk) begin
            portb_select <= 1'b1;
            state        <= SELECT;
          end
        end

        SELECT: begin
          if (select_seen_clk || !apb_alive) begin
            wait_count <= '0;
            state      <= SETTLE;
          end
        end

        SETTLE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(SETTLE_CYCLES - 1)) begin
            state <= LAUNCH;
          end
        end

        LAUNCH: begin
          run              <= 1'b1;
          weights_start    <= 1'b1;
          results_start    <= 1'b1;
          results_pass_b   <= 1'b0;
          part_start       <= 1'b1;
          weights_finished <= 1'b0;
          results_finished <= 1'b0;
          parts_finished   <= 1'b0;
          state            <= CLEAR;
        end

        // The partitions' done flags fall a few cycles after their start
        CLEAR: begin
          if (part_done == 4'b0000) begin
            state <= RUNNING;
          end
        end

        RUNNING: begin
          if (weights_done) begin
            weights_finished <= 1'b1;
          end
          if (&part_done) begin
            parts_finished <= 1'b1;
          end
          if (results_done && !results_start) begin
            if (!results_pass_b) begin
              results_fail_a <= results_fail;
              results_pass_b <= 1'b1;
              results_start  <= 1'b1;
            end else begin
              results_finished <= 1'b1;
            end
          end
          if (weights_finished && results_finished && parts_finished) begin
            run          <= 1'b0;
            status_fail  <= {results_fail_a | results_fail, weights_fail, part_fail};
            portb_select <= 1'b0;
            state        <= DESELECT;
          end
        end

        DESELECT: begin
          if (!select_seen_clk) begin
            wait_count <= '0;
            state      <= RELEASE;
          end
        end

        RELEASE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'(SETTLE_CYCLES - 1)) begin
            portb_block    <= 1'b0;
            results_pass_b <= 1'b0;
            camera_hold    <= 1'b0;
            status_busy    <= 1'b0;
            status_done    <= 1'b1;
            state          <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
