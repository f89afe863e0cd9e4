// ---------------------------------------------------------------
// jtag_tap.sv : IEEE 1149.1 TAP with BIST registers
// ---------------------------------------------------------------

module jtag_tap #(
  parameter logic [31:0] IDCODE = 32'h2485_0001
) (
  input  logic        tck,
  input  logic        tap_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // BIST start request, level until acknowledged from clk
  output logic        bist_request,
  input  logic        bist_request_seen,

  // BIST status held on clk
  input  logic        bist_done,
  input  logic        bist_busy,
  input  logic [17:0] bist_fail
);

  // ---------------------------------------------------------------
  // Instructions
  // ---------------------------------------------------------------
  localparam logic [3:0] INSTR_IDCODE      = 4'b0001;
  localparam logic [3:0] INSTR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] INSTR_BIST_STATUS = 4'b1001;

  // ---------------------------------------------------------------
  // TAP controller
  // ---------------------------------------------------------------
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state;
  state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // ---------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------
  logic [3:0] instruction;
  logic [3:0] instruction_shift;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction       <= INSTR_IDCODE;
      instruction_shift <= 4'b0001;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction       <= INSTR_IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction       <= instruction_shift;
        default:          instruction       <= instruction;
      endcase
    end
  end

  // ---------------------------------------------------------------
  // BIST status from clk
  // ---------------------------------------------------------------
  // done and busy are synchronized. The fail bits are copied when done
  // is seen rising, as they are held from then until the next start.
  // The sequencer changes done and busy in one clk cycle, and their two
  // synchronizers may resolve one edge apart, so a copy with both set,
  // or a first copy with both clear, is a transition's midpoint. The
  // reported pair takes every other copy, one edge after the
  // synchronizers and together with the fail copy; both clear is taken
  // once it is seen at two edges in a row.
  logic        done_tck;
  logic        done_tck_last;
  logic        busy_tck;
  logic        clear_seen;
  logic        status_done;
  logic        status_busy;
  logic [17:0] fail_tck;

  sync_2ff u_done_sync (
    .clk      (tck),
    .rst_n    (tap_rst_n),
    .data_in  (bist_done),
    .data_out (done_tck)
  );

  sync_2ff u_busy_sync (
    .clk      (tck),
    .rst_n    (tap_rst_n),
    .data_in  (bist_busy),
    .data_out (busy_tck)
  );

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      done_tck_last <= 1'b0;
      clear_seen    <= 1'b0;
      status_done   <= 1'b0;
      status_busy   <= 1'b0;
      fail_tck      <= '0;
    end else begin
      done_tck_last <= done_tck;
      clear_seen    <= !done_tck && !busy_tck;
      if (done_tck && !done_tck_last) begin
        fail_tck <= bist_fail;
      end
      if ((done_tck != busy_tck) || (clear_seen && !done_tck && !busy_tck)) begin
        status_done <= done_tck;
        status_busy <= busy_tck;
      end
    end
  end

  // ---------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------
  // One shift register serves every data register, filled from the top
  // bit of the selected length.
  logic [31:0] data_shift;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        INSTR_IDCODE:      data_shift <= IDCODE;
        INSTR_BIST_STATUS: data_shift <= {12'b0, status_done, status_busy, fail_tck & {18{status_done}}};
        default:           data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTR_IDCODE:      data_shift <= {tdi, data_shift[31:1]};
        INSTR_BIST_STATUS: data_shift[19:0] <= {tdi, data_shift[19:1]};
        default:           data_shift[0] <= tdi;
      endcase
    end
  end

  // ---------------------------------------------------------------
  // BIST start request
  // ---------------------------------------------------------------
  logic request_seen_tck;

  sync_2ff u_request_seen_sync (
    .clk      (tck),
    .rst_n    (tap_rst_n),
    .data_in  (bist_request_seen),
    .data_out (request_seen_tck)
  );

  // A new request waits for the previous one to be released on clk,
  // so the clk side always sees a rising edge.
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      bist_request <= 1'b0;
    end else if (request_seen_tck) begin
      bist_request <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == INSTR_BIST_CTRL) && data_shift[0]) begin
      bist_request <= 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // TDO on the falling edge
  // ---------------------------------------------------------------
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
