// ---------------------------------------------------------------
// phase_cordic_tb.sv : CORDIC at full rate and tilt against the model
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module phase_cordic_tb;

  localparam int CORDIC_VECTORS = 4096;
  localparam int TILT_VECTORS   = 1024;
  localparam int WATCHDOG       = 100000;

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

  logic        in_valid = 1'b0;
  logic [21:0] in_x     = '0;
  logic [21:0] in_y     = '0;
  logic        out_valid;
  logic [15:0] out_piston;
  logic [15:0] out_magnitude;

  phase_cordic u_cordic (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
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
  // CORDIC results, in order
  // ---------------------------------------------------------------

  int cordic_checked = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      logic [31:0] want;
      want = cordic_words[2 * cordic_checked + 1][31:0];
      if ({out_magnitude, out_piston} !== want) begin
        errors++;
        $display("cordic %0d (x %0d, y %0d): magnitude %0d piston %0d, expected %0d %0d", cordic_checked,
                 $signed(cordic_words[2 * cordic_checked][43:22]), $signed(cordic_words[2 * cordic_checked][21:0]),
                 out_magnitude, $signed(out_piston), want[31:16], $signed(want[15:0]));
      end
      cordic_checked++;
    end
  end

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  initial begin
    int latency;
    int cycle;

    repeat (3) tick();
    rst_n <= 1'b1;
    repeat (3) tick();

    // Back to back, then with random gaps so the clock gate closes
    for (int i = 0; i < CORDIC_VECTORS; i++) begin
      in_valid <= 1'b1;
      in_x     <= cordic_words[2 * i][43:22];
      in_y     <= cordic_words[2 * i][21:0];
      tick();
      if (i >= CORDIC_VECTORS / 2 && $urandom_range(0, 3) == 0) begin
        in_valid <= 1'b0;
        in_x     <= 22'h2aaaaa;
        in_y     <= 22'h155555;
        repeat ($urandom_range(1, 12)) tick();
      end
    end
    in_valid <= 1'b0;
    repeat (20) tick();
    if (cordic_checked != CORDIC_VECTORS) begin
      errors++;
      $display("%0d of %0d CORDIC results", cordic_checked, CORDIC_VECTORS);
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
      start <= 1'b0;
      peak_u <= 5'h15;
      den    <= 21'h0aaaaa;
      cycle = 1;
      while (!done && cycle < 40) begin
        tick();
        cycle++;
      end
      latency = cycle;
      if (!done) begin
        errors++;
        $display("tilt %0d: no done", i);
      end else if ({tilt_y, tilt_x} !== tilt_words[4 * i + 3][31:0]) begin
        errors++;
        $display("tilt %0d: %08x, expected %08x", i, {tilt_y, tilt_x}, tilt_words[4 * i + 3][31:0]);
      end
    end

    $display("%0d CORDIC and %0d tilt vectors, tilt latency %0d cycles", cordic_checked, TILT_VECTORS, latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
