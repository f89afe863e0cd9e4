// ---------------------------------------------------------------
// tilt_unit.sv : peak offset and centroid tilt per channel
// ---------------------------------------------------------------

module tilt_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [4:0]  peak_u,
  input  logic [4:0]  peak_v,
  input  logic [4:0]  carrier_u,
  input  logic [4:0]  carrier_v,
  input  logic [20:0] den,
  input  logic [19:0] numx,
  input  logic [19:0] numy,

  output logic        done,
  output logic [15:0] tilt_x,
  output logic [15:0] tilt_y
);

  localparam logic [3:0] STEPS = 4'd9;

  // ---------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------

  // The 5-bit difference read as signed is ((u_p - cu + 16) mod 32) - 16
  logic [4:0]  offset_u;
  logic [4:0]  offset_v;
  logic        sign_x;
  logic        sign_y;
  logic        den_zero;
  logic [19:0] magnitude_x;
  logic [19:0] magnitude_y;

  assign magnitude_x = numx[19] ? (20'd0 - numx) : numx;
  assign magnitude_y = numy[19] ? (20'd0 - numy) : numy;

  // ---------------------------------------------------------------
  // Restoring division, one quotient bit a cycle
  // ---------------------------------------------------------------

  // |num| <= den, so the quotient |num| * 256 / den fits in 9 bits
  logic [3:0]  step;
  logic        busy;
  logic [28:0] remainder_x;
  logic [28:0] remainder_y;
  logic [28:0] divisor;
  logic [8:0]  quotient_x;
  logic [8:0]  quotient_y;
  logic [29:0] difference_x;
  logic [29:0] difference_y;

  assign difference_x = {1'b0, remainder_x} - {1'b0, divisor};
  assign difference_y = {1'b0, remainder_y} - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      busy <= 1'b0;
    end else if (start) begin
      step <= STEPS;
      busy <= 1'b1;
    end else if (step != 4'd0) begin
      step <= step - 4'd1;
    end else begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      offset_u    <= peak_u - carrier_u;
      offset_v    <= peak_v - carrier_v;
      sign_x      <= numx[19];
      sign_y      <= numy[19];
      den_zero    <= (den == 21'd0);
      remainder_x <= {1'b0, magnitude_x, 8'd0};
      remainder_y <= {1'b0, magnitude_y, 8'd0};
      divisor     <= {den, 8'd0};
      quotient_x  <= '0;
      quotient_y  <= '0;
    end else if (step != 4'd0) begin
      divisor    <= divisor >> 1;
      quotient_x <= {quotient_x[7:0], ~difference_x[29]};
      quotient_y <= {quotient_y[7:0], ~difference_y[29]};
      if (!difference_x[29]) begin
        remainder_x <= difference_x[28:0];
      end
      if (!difference_y[29]) begin
        remainder_y <= difference_y[28:0];
      end
    end
  end

  // ---------------------------------------------------------------
  // Tilt
  // ---------------------------------------------------------------

  logic [15:0] fraction_x;
  logic [15:0] fraction_y;

  assign fraction_x = den_zero ? 16'd0 : (sign_x ? (16'd0 - 16'(quotient_x)) : 16'(quotient_x));
  assign fraction_y = den_zero ? 16'd0 : (sign_y ? (16'd0 - 16'(quotient_y)) : 16'(quotient_y));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy & (step == 4'd0) & ~start;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && (step == 4'd0)) begin
      tilt_x <= {{3{offset_u[4]}}, offset_u, 8'd0} + fraction_x;
      tilt_y <= {{3{offset_v[4]}}, offset_v, 8'd0} + fraction_y;
    end
  end

endmodule
