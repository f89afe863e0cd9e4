// ---------------------------------------------------------------
// bist_apb_reset_tb.sv : TAP-started BIST with the APB side in reset
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module bist_apb_reset_tb;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic tck = 1'b0;

  always #4.235 clk = ~clk;
  always #10.0 apb_pclk = ~apb_pclk;
  always #25.0 tck = ~tck;

  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  wire        tdo;
  wire        tdo_en;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire [31:0] axis_tdata;
  wire        axis_tvalid;
  wire        axis_tlast;
  wire [91:0] scan_out;

  hpe_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_frame   (1'b0),
    .pix_line    (1'b0),
    .pix_valid   (1'b0),
    .pix_data    (24'd0),
    .axis_tdata  (axis_tdata),
    .axis_tvalid (axis_tvalid),
    .axis_tlast  (axis_tlast),
    .axis_tready (1'b1),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .jtag_tck    (tck),
    .jtag_trst_n (trst_n),
    .jtag_tms    (tms),
    .jtag_tdi    (tdi),
    .jtag_tdo    (tdo),
    .jtag_tdo_en (tdo_en),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (92'd0),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------
  // Tester
  // ---------------------------------------------------------------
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

  task automatic scan_ir(input logic [3:0] instruction);
    logic [31:0] unused;
    go(1'b1);
    go(1'b1);
    go(1'b0);
    go(1'b0);
    shift(4, {28'd0, instruction}, unused);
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
  // +apb_running releases apb_presetn, otherwise it is held for the run
  logic [31:0] status;
  longint      cycles = 0;
  longint      start_cycle;

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  initial begin
    repeat (5) @(posedge tck);
    rst_n  = 1'b1;
    trst_n = 1'b1;
    if ($test$plusargs("apb_running")) begin
      apb_presetn = 1'b1;
    end
    repeat (10) @(posedge tck);
    repeat (5) go(1'b1);
    go(1'b0);

    scan_ir(4'b1000);
    start_cycle = cycles;
    scan_dr(1, 32'h1, status);
    scan_ir(4'b1001);
    for (int poll = 0; poll < 400; poll++) begin
      scan_dr(20, 32'h0, status);
      if (status[19]) begin
        break;
      end
    end

    $display("BIST_STATUS %h after %0d clk cycles, apb_presetn %b", status[19:0], cycles - start_cycle, apb_presetn);
    if (status[19:0] !== 20'h80000) begin
      $fatal(1, "bist_apb_reset_tb FAIL");
    end
    $display("bist_apb_reset_tb PASS");
    $finish;
  end

endmodule
