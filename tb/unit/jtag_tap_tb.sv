// ---------------------------------------------------------------
// jtag_tap_tb.sv : TAP instructions, BIST registers and reset
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module jtag_tap_tb;

  // Revision 2
  localparam logic [31:0] IDCODE = 32'h2485_0001;

  logic tck = 1'b0;
  logic clk = 1'b0;
  logic trst_n = 1'b0;
  logic clk_rst_n = 1'b0;

  always #25.0 tck = ~tck;
  always #4.235 clk = ~clk;

  int errors = 0;

  // ---------------------------------------------------------------
  // Device under test, with the top's reset synchronizer
  // ---------------------------------------------------------------
  // The TAP keeps its default IDCODE, so that the bench checks the
  // value of the RTL and not one of its own.
  logic        tap_rst_n;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        bist_request;
  logic        bist_request_seen;
  logic        bist_done = 1'b0;
  logic        bist_busy = 1'b0;
  logic [17:0] bist_fail = '0;

  reset_sync u_tap_reset (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (1'b0),
    .rst_out_n (tap_rst_n)
  );

  jtag_tap u_tap (
    .tck               (tck),
    .tap_rst_n         (tap_rst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .bist_request      (bist_request),
    .bist_request_seen (bist_request_seen),
    .bist_done         (bist_done),
    .bist_busy         (bist_busy),
    .bist_fail         (bist_fail)
  );

  // clk side of the start request, as in the BIST sequencer
  logic request_last;
  int   starts = 0;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .data_in  (bist_request),
    .data_out (bist_request_seen)
  );

  always @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      request_last <= 1'b0;
    end else begin
      request_last <= bist_request_seen;
      if (bist_request_seen && !request_last) begin
        starts <= starts + 1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Tester
  // ---------------------------------------------------------------
  // TMS and TDI change after the falling edge, TDO is taken at the
  // rising edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #1;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic go(input logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  task automatic reset_to_idle();
    repeat (5) go(1'b1);
    go(1'b0);
  endtask

  task automatic shift(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    go(1'b1);
    go(1'b0);
  endtask

  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [31:0] out;
    go(1'b1);
    go(1'b1);
    go(1'b0);
    go(1'b0);
    shift(4, {28'd0, instruction}, out);
    captured = out[3:0];
  endtask

  task automatic scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    go(1'b1);
    go(1'b0);
    go(1'b0);
    shift(length, data_in, data_out);
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------
  logic [31:0] out;
  logic [3:0]  captured;
  logic        tdo_en_seen;

  initial begin
    repeat (3) @(posedge tck);
    clk_rst_n = 1'b1;

    // trst release: TMS 0,1,0,0 would reach Shift-DR if the first edge counted
    @(posedge tck);
    #10;
    trst_n = 1'b1;
    tdo_en_seen = 1'b0;
    go(1'b0);
    go(1'b1);
    go(1'b0);
    go(1'b0);
    @(negedge tck);
    #1;
    tdo_en_seen = tdo_en;
    if (tdo_en_seen) begin
      $error("TAP left Test-Logic-Reset before the third edge after trst release");
      errors++;
    end

    // Access in the first TCK cycles after reset: IDCODE is selected
    trst_n = 1'b0;
    #30;
    @(posedge tck);
    #10;
    trst_n = 1'b1;
    go(1'b0);
    go(1'b0);
    go(1'b0);
    scan_dr(32, 32'h0, out);
    if (out !== IDCODE) begin
      $error("IDCODE after reset %h", out);
      errors++;
    end

    // IR capture value and IDCODE by instruction
    reset_to_idle();
    scan_ir(4'b0001, captured);
    if (captured !== 4'b0001) begin
      $error("IR capture %b", captured);
      errors++;
    end
    scan_dr(32, 32'hFFFF_FFFF, out);
    if (out !== IDCODE) begin
      $error("IDCODE %h", out);
      errors++;
    end

    // BYPASS and an unused code: one-bit delay, captures 0
    scan_ir(4'b1111, captured);
    scan_dr(8, 32'h0000_00B5, out);
    if (out[7:0] !== 8'h6A) begin
      $error("BYPASS gave %h", out[7:0]);
      errors++;
    end
    scan_ir(4'b0101, captured);
    scan_dr(8, 32'h0000_00FF, out);
    if (out[7:0] !== 8'hFE) begin
      $error("unused code gave %h", out[7:0]);
      errors++;
    end

    // TMS reset from BYPASS selects IDCODE again
    scan_ir(4'b1111, captured);
    reset_to_idle();
    scan_dr(32, 32'h0, out);
    if (out !== IDCODE) begin
      $error("IDCODE after a TMS reset from BYPASS %h", out);
      errors++;
    end

    // BIST_STATUS: fail bits shown once done is seen
    bist_busy = 1'b1;
    scan_ir(4'b1001, captured);
    scan_dr(20, 32'h0, out);
    if (out[19:0] !== 20'h40000) begin
      $error("BIST_STATUS while busy %h", out[19:0]);
      errors++;
    end
    @(posedge clk);
    bist_fail = 18'h2A5A5;
    @(posedge clk);
    bist_busy = 1'b0;
    bist_done = 1'b1;
    repeat (4) @(posedge tck);
    scan_dr(20, 32'h0, out);
    if (out[19:0] !== 20'hAA5A5) begin
      $error("BIST_STATUS done %h", out[19:0]);
      errors++;
    end

    // BIST_CTRL: Update-DR with 1 starts once, with 0 not at all
    scan_ir(4'b1000, captured);
    scan_dr(1, 32'h0, out);
    repeat (10) @(posedge tck);
    if (starts != 0) begin
      $error("BIST_CTRL 0 started BIST");
      errors++;
    end
    scan_dr(1, 32'h1, out);
    repeat (10) @(posedge tck);
    if (starts != 1 || bist_request) begin
      $error("BIST_CTRL 1 gave %0d starts, request %b", starts, bist_request);
      errors++;
    end
    scan_dr(1, 32'h1, out);
    repeat (10) @(posedge tck);
    if (starts != 2) begin
      $error("second BIST_CTRL 1 gave %0d starts", starts);
      errors++;
    end

    // trst in mid-shift: no start, IDCODE selected again
    scan_ir(4'b1000, captured);
    go(1'b1);
    go(1'b0);
    go(1'b0);
    go(1'b0);
    #5;
    trst_n = 1'b0;
    #1;
    if (tdo_en) begin
      $error("tdo_en stayed high in reset");
      errors++;
    end
    repeat (4) @(posedge tck);
    #10;
    trst_n = 1'b1;
    repeat (3) go(1'b0);
    scan_dr(32, 32'h0, out);
    if (out !== IDCODE || starts != 2) begin
      $error("after trst in mid-shift: IDCODE %h, starts %0d", out, starts);
      errors++;
    end

    if (errors == 0) begin
      $display("jtag_tap_tb PASS");
    end else begin
      $fatal(1, "jtag_tap_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

  // TDO changes only on the falling edge
  always @(tdo) begin
    if (tap_rst_n && tck !== 1'b0) begin
      $error("tdo changed while tck high");
      errors++;
    end
  end

endmodule
