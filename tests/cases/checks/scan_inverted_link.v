// ---------------------------------------------------------------
// scan_inverted_link.v : two chains, the second with an inverter
// ---------------------------------------------------------------
// Bad input for the scan shift check: chain 1 must be reported
// broken, chain 0 must pass with a length of 3.

module hpe_part (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire [5:0] q;
  wire inverted;

  sg13g2_sdfrbp_1 flop_a0 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q[0]));
  sg13g2_sdfrbp_1 flop_a1 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(q[0]), .SCE(scan_en), .Q(q[1]));
  sg13g2_sdfrbp_1 flop_a2 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(q[1]), .SCE(scan_en), .Q(scan_out[0]));

  sg13g2_sdfrbp_1 flop_b0 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q[3]));
  sg13g2_inv_1 link_b (.A(q[3]), .Y(inverted));
  sg13g2_sdfrbp_1 flop_b1 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(inverted), .SCE(scan_en), .Q(q[4]));
  sg13g2_sdfrbp_1 flop_b2 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(q[4]), .SCE(scan_en), .Q(scan_out[1]));
endmodule
