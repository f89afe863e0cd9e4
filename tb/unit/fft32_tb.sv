// ---------------------------------------------------------------
// fft32_tb.sv : self-checking unit testbench of fft32
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module fft32_tb #(
  parameter int TWIDDLE_WIDTH = 14
);

  localparam int TAG_WIDTH      = 8;
  localparam int FFT_LATENCY    = 48;
  localparam int BLOCK          = 32;
  localparam int STIMULUS_DEPTH = 16384;
  localparam int EXPECTED_DEPTH = 8192;

  // ---------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------

  real  period_ns = 8.47;
  logic clk       = 1'b0;
  logic rst_n     = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test_mode=%b", test_mode));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------

  logic                 in_valid = 1'b0;
  logic                 in_first = 1'b0;
  logic [15:0]          in_re    = '0;
  logic [15:0]          in_im    = '0;
  logic [TAG_WIDTH-1:0] in_tag   = '0;
  logic                 out_valid;
  logic                 out_first;
  logic [4:0]           out_index;
  logic [15:0]          out_re;
  logic [15:0]          out_im;
  logic [TAG_WIDTH-1:0] out_tag;
  logic                 busy;

  fft32 #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH),
    .TAG_WIDTH     (TAG_WIDTH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_re     (in_re),
    .in_im     (in_im),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_index (out_index),
    .out_re    (out_re),
    .out_im    (out_im),
    .out_tag   (out_tag),
    .busy      (busy)
  );

  // ---------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------

  // Stimulus {end, valid, first, tag, re, im}, expected {end, tag, index, re, im}
  logic [42:0] stimulus [STIMULUS_DEPTH];
  logic [48:0] expected [EXPECTED_DEPTH];

  int unsigned cycle;
  int unsigned errors;
  int unsigned outputs;
  int unsigned blocks_out;
  int unsigned resets;
  int unsigned first_cycles [$];
  bit          stimulus_done;

  initial begin
    string folder;
    folder = $sformatf("tests/cases/fft32/width%0d", TWIDDLE_WIDTH);
    $readmemh({folder, "_input.hex"}, stimulus);
    $readmemh({folder, "_expected.hex"}, expected);
  end

  // ---------------------------------------------------------------
  // Drive
  // ---------------------------------------------------------------

  // +reset_at=LINE pulls rst_n low for three cycles before stimulus line
  // LINE. Blocks already started are dropped from the expected list and
  // the stimulus resumes at the next block start.
  initial begin
    int unsigned line;
    int unsigned reset_at;
    int unsigned blocks_in;
    stimulus_done = 1'b0;
    reset_at      = 0;
    blocks_in     = 0;
    void'($value$plusargs("reset_at=%d", reset_at));
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Inputs change on the falling edge, away from the sampling edge
    line = 0;
    while (stimulus[line][42] !== 1'b1) begin
      if ($isunknown(stimulus[line]) || line >= STIMULUS_DEPTH - 1) begin
        $display("BENCH FAIL: stimulus file unreadable at line %0d", line);
        $finish;
      end
      @(negedge clk);
      if (line == reset_at && reset_at != 0) begin
        in_valid = 1'b0;
        in_first = 1'b0;
        rst_n    = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        outputs    = blocks_in * BLOCK;
        blocks_out = blocks_in;
        first_cycles.delete();
        resets++;
        while (stimulus[line][42] !== 1'b1 && stimulus[line][40] !== 1'b1) begin
          line++;
        end
        if (stimulus[line][42] === 1'b1) begin
          break;
        end
        @(negedge clk);
      end
      in_valid = stimulus[line][41];
      in_first = stimulus[line][40];
      in_tag   = stimulus[line][39:32];
      in_re    = stimulus[line][31:16];
      in_im    = stimulus[line][15:0];
      if (stimulus[line][40]) begin
        first_cycles.push_back(cycle);
        blocks_in++;
      end
      line++;
    end
    @(negedge clk);
    in_valid      = 1'b0;
    in_first      = 1'b0;
    stimulus_done = 1'b1;
  end

  // ---------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------

  // With test_mode high every delay-line entry loads on every clock, so
  // only the block framing and tags are checked then.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      logic [48:0] want;
      want = expected[outputs];
      if (want[48] !== 1'b0) begin
        errors++;
        $display("BENCH FAIL: output %0d beyond the expected list", outputs);
      end else if (out_tag !== want[47:40] || {3'd0, out_index} !== want[39:32] ||
                   (!test_mode && (out_re !== want[31:16] || out_im !== want[15:0])) ||
                   out_first !== (want[36:32] == 5'd0)) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch at output %0d: got tag %h index %0d first %b (%h, %h), want tag %h index %0d (%h, %h)",
                   outputs, out_tag, out_index, out_first, out_re, out_im,
                   want[47:40], want[36:32], want[31:16], want[15:0]);
        end
      end
      outputs++;
    end
    if (rst_n && out_first) begin
      if (first_cycles.size() == 0) begin
        errors++;
        $display("BENCH FAIL: out_first with no block inside");
      end else begin
        int unsigned start;
        start = first_cycles.pop_front();
        if (cycle - start != FFT_LATENCY) begin
          errors++;
          $display("latency %0d at block %0d, want %0d", cycle - start, blocks_out, FFT_LATENCY);
        end
      end
      blocks_out++;
    end
    if (rst_n && !out_valid && out_first) begin
      errors++;
      $display("out_first without out_valid");
    end
  end

  // ---------------------------------------------------------------
  // End of run and watchdog
  // ---------------------------------------------------------------

  initial begin
    int unsigned limit;
    limit = STIMULUS_DEPTH + 1000;
    wait (stimulus_done);
    repeat (FFT_LATENCY + 2) @(posedge clk);
    if (busy !== 1'b0 || out_valid !== 1'b0) begin
      errors++;
      $display("busy %b out_valid %b after the last block drained", busy, out_valid);
    end
    if (expected[outputs][48] !== 1'b1) begin
      errors++;
      $display("only %0d outputs came out", outputs);
    end
    $display("fft32 width %0d: %0d blocks, %0d outputs, %0d resets, %0d errors", TWIDDLE_WIDTH, blocks_out, outputs, resets, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (STIMULUS_DEPTH + 2000) @(posedge clk);
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule
