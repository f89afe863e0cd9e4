// ---------------------------------------------------------------
// clock_mux_tb.sv : clock multiplexer switch and test mode
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module clock_mux_tb;

  logic clk0 = 1'b0;
  logic clk1 = 1'b0;
  logic rst0_n = 1'b0;
  logic rst1_n = 1'b0;
  logic select = 1'b0;
  logic test_mode = 1'b0;
  logic clk_out;

  always #4.235 clk0 = ~clk0;
  always #6.1 clk1 = ~clk1;

  clock_mux u_mux (
    .clk0      (clk0),
    .rst0_n    (rst0_n),
    .clk1      (clk1),
    .rst1_n    (rst1_n),
    .select    (select),
    .test_mode (test_mode),
    .clk_out   (clk_out)
  );

  int errors = 0;

  // ---------------------------------------------------------------
  // Output against one source
  // ---------------------------------------------------------------

  // Compared a little after every edge of either clock
  logic follow0 = 1'b0;
  logic follow1 = 1'b0;
  int   compared = 0;
  int   mismatches = 0;

  always @(clk0 or clk1) begin
    #0.05;
    if (follow0 || follow1) begin
      compared++;
      if (clk_out !== (follow0 ? clk0 : clk1)) begin
        if (mismatches == 0) begin
          $error("at %0t clk_out %b, clk0 %b, clk1 %b, test_mode %b select %b",
                 $time, clk_out, clk0, clk1, test_mode, select);
        end
        mismatches++;
      end
    end
  end

  task automatic expect_source(input int source, input int ns, input string name);
    int mismatches_at_start;
    mismatches_at_start = mismatches;
    compared            = 0;
    follow0             = (source == 0);
    follow1             = (source == 1);
    #(ns);
    follow0 = 1'b0;
    follow1 = 1'b0;
    if (mismatches != mismatches_at_start || compared == 0) begin
      $error("%s: %0d of %0d samples differ from clk%0d", name, mismatches - mismatches_at_start, compared, source);
      errors++;
    end
    $display("%s: %0d samples on clk%0d", name, compared, source);
  endtask

  initial begin
    #30;
    rst0_n = 1'b1;
    rst1_n = 1'b1;
    #100;
    expect_source(0, 200, "select 0");

    select = 1'b1;
    #150;
    expect_source(1, 200, "select 1");

    // Test mode passes clk0 even while the enables hold clk1
    test_mode = 1'b1;
    #20;
    expect_source(0, 300, "test mode, select 1");

    test_mode = 1'b0;
    #20;
    expect_source(1, 200, "select 1 after test mode");

    select = 1'b0;
    #150;
    expect_source(0, 200, "select 0 again");

    if (errors == 0) begin
      $display("clock_mux_tb PASS");
    end else begin
      $fatal(1, "clock_mux_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
