// ---------------------------------------------------------------
// phase_cordic_tb.sv : folded CORDIC and tilt against the model
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module phase_cordic_tb;

  localparam int CORDIC_VECTORS = 4096;
  localparam int TILT_VECTORS   = 1024;
  localparam int WATCHDOG       = 200000;

  // Cycles from in_valid to out_valid, and from one rec_start to the
  // next in the top's record hand-off
  localparam int LATENCY = 16;
  localparam int HANDOFF = 19;

  localparam logic [21:0] MAX = 22'h1fffff;
  localparam logic [21:0] MIN = 22'h200000;
  localparam logic [21:0] ONE = 22'h000001;
  localparam logic [21:0] NEG = 22'h3fffff;

  // ---------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------

  real  period_ns = 8.47;
  logic clk       = 1'b0;
  logic rst_n     = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------

  logic [43:0] cordic_words [2*CORDIC_VECTORS];
  logic [39:0] tilt_words   [4*TILT_VECTORS];

  initial begin
    $readmemh("tests/cases/topdp/cordic.hex", cordic_words);
    $readmemh("tests/cases/topdp/tilt.hex", tilt_words);
  end

  // ---------------------------------------------------------------
  // Devices under test
  // ---------------------------------------------------------------

  logic        test_mode = 1'b0;
  logic        in_valid  = 1'b0;
  logic [21:0] in_x      = '0;
  logic [21:0] in_y      = '0;
  logic        out_valid;
  logic [15:0] out_piston;
  logic [15:0] out_magnitude;

  phase_cordic u_cordic (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .in_valid      (in_valid),
    .in_x          (in_x),
    .in_y          (in_y),
    .out_valid     (out_valid),
    .out_piston    (out_piston),
    .out_magnitude (out_magnitude)
  );

  logic        start     = 1'b0;
  logic [4:0]  peak_u    = '0;
  logic [4:0]  peak_v    = '0;
  logic [4:0]  carrier_u = '0;
  logic [4:0]  carrier_v = '0;
  logic [20:0] den       = '0;
  logic [19:0] numx      = '0;
  logic [19:0] numy      = '0;
  logic        done;
  logic [15:0] tilt_x;
  logic [15:0] tilt_y;

  tilt_unit u_tilt (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .peak_u    (peak_u),
    .peak_v    (peak_v),
    .carrier_u (carrier_u),
    .carrier_v (carrier_v),
    .den       (den),
    .numx      (numx),
    .numy      (numy),
    .done      (done),
    .tilt_x    (tilt_x),
    .tilt_y    (tilt_y)
  );

  // ---------------------------------------------------------------
  // Errors and watchdog
  // ---------------------------------------------------------------

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", message);
    end
  endtask

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("watchdog: no finish after %0d cycles", WATCHDOG);
    $display("BENCH FAIL");
    $finish;
  end

  // Stimulus changes 1 ns after the edge, clear of every flip-flop's sample
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // ---------------------------------------------------------------
  // CORDIC monitor
  // ---------------------------------------------------------------

  // The monitor samples at the edge, so it sees each signal as it was in
  // the cycle before. A vector and the result of the one before it may
  // meet in one cycle, and the result is taken first. The first edge is
  // not judged, because the reset acts only at that edge.
  int          cycle          = 0;
  int          offered_index  = 0;
  int          cordic_checked = 0;
  logic        pending        = 1'b0;
  int          pending_index  = 0;
  int          pending_cycle  = 0;
  logic [31:0] held           = '0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      pending = 1'b0;
      held    = '0;
      if (cycle > 1 && {out_valid, out_magnitude, out_piston} !== '0) begin
        fail($sformatf("cycle %0d: outputs %b %04x %04x in reset", cycle, out_valid, out_magnitude, out_piston));
      end
    end else begin
      if (out_valid === 1'b1) begin
        logic [31:0] want;
        want = cordic_words[2 * pending_index + 1][31:0];
        if (!pending) begin
          fail($sformatf("cycle %0d: out_valid with no vector in flight", cycle));
        end else if (cycle - pending_cycle != LATENCY) begin
          fail($sformatf("cycle %0d: vector %0d out after %0d cycles, expected %0d", cycle, pending_index,
                         cycle - pending_cycle, LATENCY));
        end else if ({out_magnitude, out_piston} !== want) begin
          fail($sformatf("vector %0d (x %0d, y %0d): magnitude %0d piston %0d, expected %0d %0d", pending_index,
                         $signed(cordic_words[2 * pending_index][43:22]), $signed(cordic_words[2 * pending_index][21:0]),
                         out_magnitude, $signed(out_piston), want[31:16], $signed(want[15:0])));
        end
        pending = 1'b0;
        held    = {out_magnitude, out_piston};
        cordic_checked++;
      end else if (out_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: out_valid unknown", cycle));
      end else if ({out_magnitude, out_piston} !== held) begin
        fail($sformatf("cycle %0d: outputs moved to %04x %04x between results", cycle, out_magnitude, out_piston));
      end

      if (in_valid) begin
        if (pending) begin
          fail($sformatf("cycle %0d: vector %0d offered while vector %0d is in flight", cycle, offered_index,
                         pending_index));
        end
        pending       = 1'b1;
        pending_index = offered_index;
        pending_cycle = cycle;
      end
    end
  end

  // ---------------------------------------------------------------
  // CORDIC stimulus
  // ---------------------------------------------------------------

  int cordic_offered = 0;

  // Offers a vector and returns spacing cycles later. Between vectors the
  // inputs carry noise, which the unit must not take.
  task automatic offer(int index, int spacing);
    offered_index = index;
    in_valid      <= 1'b1;
    in_x          <= cordic_words[2 * index][43:22];
    in_y          <= cordic_words[2 * index][21:0];
    cordic_offered++;
    tick();
    in_valid <= 1'b0;
    in_x     <= 22'($urandom);
    in_y     <= 22'($urandom);
    repeat (spacing - 1) tick();
  endtask

  function automatic int find_vector(logic [21:0] x, logic [21:0] y);
    for (int i = 0; i < CORDIC_VECTORS; i++) begin
      if (cordic_words[2 * i] == {x, y}) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Resets the unit asynchronously after the given number of cycles of
  // a vector and offers the next one in the first cycle after release
  task automatic reset_during(int index, int after, int next);
    offer(index, after + 1);
    #2;
    rst_n = 1'b0;
    repeat (3) tick();
    rst_n <= 1'b1;
    offer(next, LATENCY + 4);
  endtask

  // ---------------------------------------------------------------
  // Corner vectors
  // ---------------------------------------------------------------

  // Zero, the four half axes at unit and full scale, the largest vector
  // in each quadrant, and negative x with y at 0 and -1, which take the
  // pre-rotations by 16384 and 49152
  localparam int CORNERS = 24;

  localparam logic [21:0] CORNER_X [CORNERS] = '{
    '0,  ONE, '0,  NEG, '0,  MAX, '0,  MIN, '0,  MAX, MIN, MIN,
    MAX, ONE, NEG, NEG, ONE, NEG, NEG, MIN, MIN, MIN, MAX, '0
  };

  localparam logic [21:0] CORNER_Y [CORNERS] = '{
    '0,  '0,  ONE, '0,  NEG, '0,  MAX, '0,  MIN, MAX, MAX, MIN,
    MIN, ONE, ONE, NEG, NEG, '0,  NEG, '0,  NEG, ONE, NEG, ONE
  };

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  initial begin
    int latency;
    int tilt_cycle;
    int index;

    repeat (3) tick();
    rst_n <= 1'b1;
    repeat (3) tick();

    // Corners at the hand-off spacing
    for (int i = 0; i < CORNERS; i++) begin
      index = find_vector(CORNER_X[i], CORNER_Y[i]);
      if (index < 0) begin
        fail($sformatf("corner %0d (x %0d, y %0d) not among the model's vectors", i, $signed(CORNER_X[i]),
                       $signed(CORNER_Y[i])));
      end else begin
        offer(index, HANDOFF);
      end
    end

    // First half as close as the unit takes them, second half at the
    // hand-off spacing with random gaps, so the clock gate closes
    for (int i = 0; i < CORDIC_VECTORS / 2; i++) begin
      offer(i, LATENCY);
    end
    for (int i = CORDIC_VECTORS / 2; i < CORDIC_VECTORS; i++) begin
      offer(i, HANDOFF + (($urandom_range(0, 3) == 0) ? $urandom_range(1, 12) : 0));
    end

    // Gate forced open by test_mode, so the idle cycles clock the
    // datapath too
    test_mode <= 1'b1;
    for (int i = 0; i < 64; i++) begin
      offer(i, LATENCY + $urandom_range(0, 12));
    end
    test_mode <= 1'b0;

    // Reset in the middle of a vector, from the cycle after the
    // pre-rotation to the cycle before the output register loads
    reset_during(100, 0, 101);
    reset_during(102, 1, 103);
    reset_during(104, 7, 105);
    reset_during(106, 13, 107);
    reset_during(108, LATENCY - 2, 109);

    repeat (LATENCY + 4) tick();
    if (cordic_checked != cordic_offered - 5) begin
      fail($sformatf("%0d CORDIC results of %0d vectors, 5 cut by reset", cordic_checked, cordic_offered));
    end

    // Tilt, one at a time, with its latency
    latency = 0;
    for (int i = 0; i < TILT_VECTORS; i++) begin
      start     <= 1'b1;
      peak_u    <= tilt_words[4 * i][19:15];
      peak_v    <= tilt_words[4 * i][14:10];
      carrier_u <= tilt_words[4 * i][9:5];
      carrier_v <= tilt_words[4 * i][4:0];
      den       <= tilt_words[4 * i + 1][20:0];
      numx      <= tilt_words[4 * i + 2][39:20];
      numy      <= tilt_words[4 * i + 2][19:0];
      tick();
      start  <= 1'b0;
      peak_u <= 5'h15;
      den    <= 21'h0aaaaa;
      tilt_cycle = 1;
      while (!done && tilt_cycle < 40) begin
        tick();
        tilt_cycle++;
      end
      latency = tilt_cycle;
      if (!done) begin
        fail($sformatf("tilt %0d: no done", i));
      end else if ({tilt_y, tilt_x} !== tilt_words[4 * i + 3][31:0]) begin
        fail($sformatf("tilt %0d: %08x, expected %08x", i, {tilt_y, tilt_x}, tilt_words[4 * i + 3][31:0]));
      end
    end

    $display("%0d CORDIC vectors checked, latency %0d cycles; %0d tilt vectors, tilt latency %0d cycles",
             cordic_checked, LATENCY, TILT_VECTORS, latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
