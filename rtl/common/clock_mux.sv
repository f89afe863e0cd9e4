// ---------------------------------------------------------------
// clock_mux.sv : glitch-free two-clock multiplexer
// ---------------------------------------------------------------

module clock_mux (
  input  logic clk0,
  input  logic rst0_n,
  input  logic clk1,
  input  logic rst1_n,
  input  logic select,
  input  logic test_mode,
  output logic clk_out
);

  logic enable0;
  logic enable1;
  logic gated0;
  logic gated1;

  // Each side opens only after the other side's enable has fallen
  sync_2ff u_sync0 (
    .clk      (clk0),
    .rst_n    (rst0_n),
    .data_in  (~select & ~enable1),
    .data_out (enable0)
  );

  sync_2ff u_sync1 (
    .clk      (clk1),
    .rst_n    (rst1_n),
    .data_in  (select & ~enable0),
    .data_out (enable1)
  );

  // Test mode passes clk0 alone, whatever the scanned enables hold
  clock_gate u_gate0 (
    .clk       (clk0),
    .enable    (enable0),
    .test_mode (test_mode),
    .gated_clk (gated0)
  );

  clock_gate u_gate1 (
    .clk       (clk1),
    .enable    (enable1 & ~test_mode),
    .test_mode (1'b0),
    .gated_clk (gated1)
  );

  assign clk_out = gated0 | gated1;

endmodule
