// ---------------------------------------------------------------
// bist_capture.sv : SRAM read data register for the BIST compare
// ---------------------------------------------------------------

module bist_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        test_mode,
  input  logic [31:0] read_data,
  output logic [31:0] captured
);

  logic gated_clk;

  // Open in reset, so the registers reset at the clock in simulation too

  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable | !rst_n),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // The macro output lands here with no logic ahead of the flops
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else begin
      captured <= read_data;
    end
  end

endmodule
