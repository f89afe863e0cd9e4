// ---------------------------------------------------------------
// fft_w16_multiply.sv : three-stage multiply by W16 powers
// ---------------------------------------------------------------

module fft_w16_multiply #(
  parameter int TWIDDLE_WIDTH = 14
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         rotation,
  input  logic signed [16:0] data_re,
  input  logic signed [16:0] data_im,
  output logic signed [15:0] product_re,
  output logic signed [15:0] product_im
);

  // The second stage of fft32 multiplies by W32^(2j) = W16^j, j = 0..7,
  // where j = 0 stands for every sum and for the trivial difference (the
  // unit coefficient 2^(T-1)) and j = 4 for -i times the unit. With
  // c1 = tw_re[2], s1 = -tw_im[2] and c8 = tw_re[4], the table holds
  //   W^1 = ( c1, -s1)  W^2 = ( c8, -c8)  W^3 = ( s1, -c1)
  //   W^5 = (-s1, -c1)  W^6 = (-c8, -c8)  W^7 = (-c1, -s1)
  // so that (x + iy)(a + ib) = (x a - y b) + i(x b + y a) becomes
  //   re = sign * x * m1 + y * m2,  im = sign * y * m1 - x * m2
  // with m1 = (u, c1, c8, s1, 0, s1, c8, c1)[j], m2 = (0, s1, c8, c1, u,
  // c1, c8, s1)[j] and sign = -1 for j >= 5. The products are exact in
  // integers, so the rounding equals that of the general multiplier. The
  // twiddle generator checks the table's symmetry at every width.
  localparam int PRODUCT_WIDTH = 17 + TWIDDLE_WIDTH + 2;
  localparam int SHIFTED_WIDTH = PRODUCT_WIDTH - TWIDDLE_WIDTH;
  localparam logic signed [PRODUCT_WIDTH-1:0] ROUND = PRODUCT_WIDTH'(1) <<< (TWIDDLE_WIDTH - 1);

  // ---------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------

  logic [2:0]         rotation_q;
  logic signed [16:0] x_q;
  logic signed [16:0] y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_q <= '0;
    end else begin
      rotation_q <= rotation;
    end
  end

  // Data registers behind the stage's valid go without reset
  always_ff @(posedge clk) begin
    x_q <= data_re;
    y_q <= data_im;
  end

  // ---------------------------------------------------------------
  // Constant products
  // ---------------------------------------------------------------

  logic signed [TWIDDLE_WIDTH-1:0] c1;
  logic signed [TWIDDLE_WIDTH-1:0] minus_s1;
  logic signed [TWIDDLE_WIDTH-1:0] c8;

  twiddle_rom #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
  ) u_w1 (
    .index      (4'd2),
    .twiddle_re (c1),
    .twiddle_im (minus_s1)
  );

  twiddle_rom #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
  ) u_w2 (
    .index      (4'd4),
    .twiddle_re (c8),
    .twiddle_im ()
  );

  logic signed [PRODUCT_WIDTH-1:0] c1_wide;
  logic signed [PRODUCT_WIDTH-1:0] s1_wide;
  logic signed [PRODUCT_WIDTH-1:0] c8_wide;
  logic signed [PRODUCT_WIDTH-1:0] x_wide;
  logic signed [PRODUCT_WIDTH-1:0] y_wide;

  assign c1_wide = PRODUCT_WIDTH'(c1);
  assign s1_wide = -PRODUCT_WIDTH'(minus_s1);
  assign c8_wide = PRODUCT_WIDTH'(c8);
  assign x_wide  = PRODUCT_WIDTH'(x_q);
  assign y_wide  = PRODUCT_WIDTH'(y_q);

  logic signed [PRODUCT_WIDTH-1:0] x_c1;
  logic signed [PRODUCT_WIDTH-1:0] x_s1;
  logic signed [PRODUCT_WIDTH-1:0] x_c8;
  logic signed [PRODUCT_WIDTH-1:0] y_c1;
  logic signed [PRODUCT_WIDTH-1:0] y_s1;
  logic signed [PRODUCT_WIDTH-1:0] y_c8;
  logic signed [PRODUCT_WIDTH-1:0] x_m1;
  logic signed [PRODUCT_WIDTH-1:0] x_m2;
  logic signed [PRODUCT_WIDTH-1:0] y_m1;
  logic signed [PRODUCT_WIDTH-1:0] y_m2;
  logic                            negate;

  assign x_c1 = x_wide * c1_wide;
  assign x_s1 = x_wide * s1_wide;
  assign x_c8 = x_wide * c8_wide;
  assign y_c1 = y_wide * c1_wide;
  assign y_s1 = y_wide * s1_wide;
  assign y_c8 = y_wide * c8_wide;

  always_comb begin
    case (rotation_q)
      3'd0: begin
        x_m1 = x_wide <<< (TWIDDLE_WIDTH - 1);
        y_m1 = y_wide <<< (TWIDDLE_WIDTH - 1);
        x_m2 = '0;
        y_m2 = '0;
      end
      3'd1, 3'd7: begin
        x_m1 = x_c1;
        y_m1 = y_c1;
        x_m2 = x_s1;
        y_m2 = y_s1;
      end
      3'd2, 3'd6: begin
        x_m1 = x_c8;
        y_m1 = y_c8;
        x_m2 = x_c8;
        y_m2 = y_c8;
      end
      3'd3, 3'd5: begin
        x_m1 = x_s1;
        y_m1 = y_s1;
        x_m2 = x_c1;
        y_m2 = y_c1;
      end
      default: begin
        x_m1 = '0;
        y_m1 = '0;
        x_m2 = x_wide <<< (TWIDDLE_WIDTH - 1);
        y_m2 = y_wide <<< (TWIDDLE_WIDTH - 1);
      end
    endcase
  end

  assign negate = rotation_q >= 3'd5;

  logic signed [PRODUCT_WIDTH-1:0] sum_re;
  logic signed [PRODUCT_WIDTH-1:0] sum_im;
  logic signed [SHIFTED_WIDTH-1:0] shifted_re;
  logic signed [SHIFTED_WIDTH-1:0] shifted_im;

  assign sum_re = (negate ? -x_m1 : x_m1) + y_m2 + ROUND;
  assign sum_im = (negate ? -y_m1 : y_m1) - x_m2 + ROUND;

  always_ff @(posedge clk) begin
    shifted_re <= sum_re[PRODUCT_WIDTH-1:TWIDDLE_WIDTH];
    shifted_im <= sum_im[PRODUCT_WIDTH-1:TWIDDLE_WIDTH];
  end

  // ---------------------------------------------------------------
  // Saturate
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    product_re <= saturate(shifted_re);
    product_im <= saturate(shifted_im);
  end

  function automatic logic signed [15:0] saturate(input logic signed [SHIFTED_WIDTH-1:0] value);
    if (value > SHIFTED_WIDTH'(32767)) begin
      return 16'sh7fff;
    end else if (value < -SHIFTED_WIDTH'(32768)) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
