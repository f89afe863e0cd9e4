// ---------------------------------------------------------------
// mbist_engine_tb.sv : March C- engine on the kit SRAM models
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module mbist_engine_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.235 clk = ~clk;

  int errors = 0;

  // ---------------------------------------------------------------
  // Two single-port memories on one engine
  // ---------------------------------------------------------------
  logic        sp_start = 1'b0;
  logic        sp_busy;
  logic        sp_done;
  logic [1:0]  sp_fail;
  logic        sp_enable;
  logic        sp_men;
  logic        sp_write;
  logic        sp_read;
  logic [8:0]  sp_address;
  logic [31:0] sp_write_data;
  logic [63:0] sp_read_raw;
  logic [63:0] sp_read_data;

  logic [1:0]  fault_enable = 2'b00;
  logic [8:0]  fault_address = '0;
  logic [4:0]  fault_bit = '0;
  logic        fault_value = 1'b0;

  mbist_engine #(
    .NUM_PORTS    (2),
    .ADDR_WIDTH   (9),
    .DEPTH        (512),
    .READ_LATENCY (2)
  ) u_sp_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (sp_start),
    .busy           (sp_busy),
    .done           (sp_done),
    .fail           (sp_fail),
    .mem_enable     (sp_enable),
    .mem_men        (sp_men),
    .mem_write      (sp_write),
    .mem_read       (sp_read),
    .mem_address    (sp_address),
    .mem_write_data (sp_write_data),
    .mem_read_data  (sp_read_data)
  );

  for (genvar port = 0; port < 2; port++) begin : g_sp
    sram_fault_inject u_memory (
      .clk             (clk),
      .enable          (1'b0),
      .write           (1'b0),
      .address         (9'd0),
      .write_data      (32'd0),
      .read_data       (sp_read_raw[32*port +: 32]),
      .bist_enable     (sp_enable),
      .bist_men        (sp_men),
      .bist_write      (sp_write),
      .bist_read       (sp_read),
      .bist_address    (sp_address),
      .bist_write_data (sp_write_data),
      .fault_enable    (fault_enable[port]),
      .fault_address   (fault_address),
      .fault_bit       (fault_bit),
      .fault_value     (fault_value)
    );
  end

  // Output register as in the banks
  always_ff @(posedge clk) begin
    sp_read_data <= sp_read_raw;
  end

  // ---------------------------------------------------------------
  // Dual-port memory, port A then port B
  // ---------------------------------------------------------------
  logic        dp_start = 1'b0;
  logic        dp_pass_b = 1'b0;
  logic        dp_busy;
  logic        dp_done;
  logic        dp_fail;
  logic        dp_enable;
  logic        dp_men;
  logic        dp_write;
  logic        dp_read;
  logic [7:0]  dp_address;
  logic [31:0] dp_write_data;
  logic [31:0] dp_raw_a;
  logic [31:0] dp_raw_b;
  logic [31:0] dp_captured_a;
  logic [31:0] dp_captured_b;
  logic        dp_fault_b = 1'b0;
  logic [7:0]  dp_read_address_b;

  mbist_engine #(
    .NUM_PORTS    (1),
    .ADDR_WIDTH   (8),
    .DEPTH        (256),
    .READ_LATENCY (2)
  ) u_dp_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (dp_start),
    .busy           (dp_busy),
    .done           (dp_done),
    .fail           (dp_fail),
    .mem_enable     (dp_enable),
    .mem_men        (dp_men),
    .mem_write      (dp_write),
    .mem_read       (dp_read),
    .mem_address    (dp_address),
    .mem_write_data (dp_write_data),
    .mem_read_data  (dp_pass_b ? dp_captured_b : dp_captured_a)
  );

  sram_dp_256x32 u_dual (
    .clk_a             (clk),
    .enable_a          (1'b0),
    .write_a           (1'b0),
    .address_a         (8'd0),
    .write_data_a      (32'd0),
    .read_data_a       (dp_raw_a),
    .clk_b             (clk),
    .enable_b          (1'b0),
    .address_b         (8'd0),
    .read_data_b       (dp_raw_b),
    .bist_enable_a     (dp_enable && !dp_pass_b),
    .bist_men_a        (dp_men && !dp_pass_b),
    .bist_write_a      (dp_write && !dp_pass_b),
    .bist_read_a       (dp_read && !dp_pass_b),
    .bist_address_a    (dp_address),
    .bist_write_data_a (dp_write_data),
    .bist_enable_b     (dp_enable && dp_pass_b),
    .bist_men_b        (dp_men && dp_pass_b),
    .bist_write_b      (dp_write && dp_pass_b),
    .bist_read_b       (dp_read && dp_pass_b),
    .bist_address_b    (dp_address),
    .bist_write_data_b (dp_write_data)
  );

  // Port B fault: bit 0 of word 200 reads inverted
  always_ff @(posedge clk) begin
    if (dp_men && dp_read && dp_pass_b) begin
      dp_read_address_b <= dp_address;
    end
    dp_captured_a <= dp_raw_a;
    dp_captured_b <= dp_raw_b ^ {31'd0, dp_fault_b && (dp_read_address_b == 8'd200)};
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------
  int          cycles;
  int          reads;
  int          writes;

  always @(posedge clk) begin
    if (sp_men && sp_read) reads <= reads + 1;
    if (sp_men && sp_write) writes <= writes + 1;
  end

  // Memory enable only with an access
  int enable_errors = 0;

  always @(posedge clk) begin
    if (rst_n && (sp_men !== (sp_read | sp_write) || dp_men !== (dp_read | dp_write))) begin
      if (enable_errors == 0) begin
        $error("memory enable without an access: sp men %b read %b write %b, dp men %b read %b write %b",
               sp_men, sp_read, sp_write, dp_men, dp_read, dp_write);
      end
      enable_errors++;
      errors++;
    end
  end

  // The fault below appears after the last write of the March, so only
  // the final reads of element 5 see it, the last one at word 0. Done
  // must not rise before the compare of that read.
  logic late_fault = 1'b0;

  always @(negedge clk) begin
    if (late_fault && writes == 5 * 512) begin
      fault_enable = 2'b01;
    end
  end

  task automatic run_sp(input logic [1:0] expected, input string name);
    reads  = 0;
    writes = 0;
    @(negedge clk);
    sp_start = 1'b1;
    @(negedge clk);
    sp_start = 1'b0;
    if (sp_done || !sp_busy || sp_fail != 2'b00) begin
      $error("%s: start did not clear done and fail", name);
      errors++;
    end
    cycles = 1;
    while (!sp_done) begin
      @(negedge clk);
      cycles++;
    end
    if (sp_fail !== expected) begin
      $error("%s: fail %b, expected %b", name, sp_fail, expected);
      errors++;
    end
    if (reads != 5 * 512 || writes != 5 * 512) begin
      $error("%s: %0d reads, %0d writes, expected 2560 each", name, reads, writes);
      errors++;
    end
    $display("%s: fail %b after %0d cycles", name, sp_fail, cycles);
  endtask

  task automatic run_dp(input logic expected, input string name);
    logic fail_a;
    dp_pass_b = 1'b0;
    @(negedge clk);
    dp_start = 1'b1;
    @(negedge clk);
    dp_start = 1'b0;
    while (!dp_done) @(negedge clk);
    fail_a = dp_fail;
    dp_pass_b = 1'b1;
    dp_start = 1'b1;
    @(negedge clk);
    dp_start = 1'b0;
    while (!dp_done) @(negedge clk);
    if ((fail_a | dp_fail) !== expected || fail_a !== 1'b0) begin
      $error("%s: port A fail %b, port B fail %b, expected B %b", name, fail_a, dp_fail, expected);
      errors++;
    end
    $display("%s: port A fail %b, port B fail %b", name, fail_a, dp_fail);
    dp_pass_b = 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run_sp(2'b00, "clean");
    if (cycles > 5 * 1024 + 8) begin
      $error("March took %0d cycles", cycles);
      errors++;
    end

    fault_enable  = 2'b10;
    fault_address = 9'd300;
    fault_bit     = 5'd7;
    fault_value   = 1'b1;
    run_sp(2'b10, "port 1 word 300 bit 7 stuck at 1");

    fault_enable  = 2'b01;
    fault_address = 9'd0;
    fault_bit     = 5'd31;
    fault_value   = 1'b0;
    run_sp(2'b01, "port 0 word 0 bit 31 stuck at 0");

    fault_enable  = 2'b01;
    fault_address = 9'd511;
    fault_bit     = 5'd0;
    fault_value   = 1'b1;
    run_sp(2'b01, "port 0 word 511 bit 0 stuck at 1");

    fault_enable  = 2'b00;
    fault_address = 9'd0;
    fault_bit     = 5'd0;
    fault_value   = 1'b1;
    late_fault    = 1'b1;
    run_sp(2'b01, "port 0 word 0 bit 0 stuck at 1 after the last write");
    late_fault    = 1'b0;

    fault_enable = 2'b00;
    run_sp(2'b00, "clean again");

    run_dp(1'b0, "dual port clean");
    dp_fault_b = 1'b1;
    run_dp(1'b1, "dual port B word 200 bit 0 inverted");

    if (errors == 0) begin
      $display("mbist_engine_tb PASS");
    end else begin
      $fatal(1, "mbist_engine_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
