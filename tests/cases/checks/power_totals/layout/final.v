module hpe_part (clk, a, y);
 input clk;
 input a;
 output y;
 wire clknet_0_clk;
 wire q;
 sg13g2_buf_4 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_dfrbpq_1 \u_fft.x_reg$_DFF_PP0_  (.CLK(clknet_0_clk),
    .D(a),
    .RESET_B(a),
    .Q(q));
 sg13g2_nand2_1 _1_ (.A(q),
    .B(a),
    .Y(y));
endmodule
