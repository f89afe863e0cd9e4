// ---------------------------------------------------------------
// scan_lockup_latches.v : three chains across lock-up latches
// ---------------------------------------------------------------
// Bad input for the scan shift check. Chain 0 passes with a length of
// 2. Chain 1 must fail on a latch that is open while clk is high, and
// chain 2 on a latch clocked from another branch than its flip-flop.

module hpe_part (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire [5:0] q;
  wire [2:0] held;
  wire high;
  wire gated_clk;
  wire leaf_a;
  wire leaf_b;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_buf_2 clock_a (.A(clk), .X(leaf_a));
  sg13g2_buf_2 clock_b (.A(clk), .X(leaf_b));
  sg13g2_slgcp_1 gate (.GATE(1'b0), .SCE(test_mode), .CLK(clk), .GCLK(gated_clk));

  sg13g2_sdfrbp_1 flop_a0 (.CLK(leaf_a), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q[0]));
  sg13g2_dllrq_1 scan_lockup_a (.D(q[0]), .GATE_N(clk), .RESET_B(high), .Q(held[0]));
  sg13g2_sdfrbp_1 flop_a1 (.CLK(leaf_b), .D(1'b0), .RESET_B(rst_n), .SCD(held[0]), .SCE(scan_en), .Q(scan_out[0]));

  sg13g2_sdfrbp_1 flop_b0 (.CLK(leaf_a), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q[2]));
  sg13g2_dlhq_1 scan_lockup_b (.D(q[2]), .GATE(leaf_a), .Q(held[1]));
  sg13g2_sdfrbp_1 flop_b1 (.CLK(leaf_b), .D(1'b0), .RESET_B(rst_n), .SCD(held[1]), .SCE(scan_en), .Q(scan_out[1]));

  sg13g2_sdfrbp_1 flop_c0 (.CLK(gated_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(q[4]));
  sg13g2_dllrq_1 scan_lockup_c (.D(q[4]), .GATE_N(leaf_b), .RESET_B(high), .Q(held[2]));
  sg13g2_sdfrbp_1 flop_c1 (.CLK(leaf_b), .D(1'b0), .RESET_B(rst_n), .SCD(held[2]), .SCE(scan_en), .Q(scan_out[2]));
endmodule
