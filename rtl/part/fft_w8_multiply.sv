// ---------------------------------------------------------------
// fft_w8_multiply.sv : three-stage multiply by W8 powers
// ---------------------------------------------------------------

module fft_w8_multiply #(
  parameter int TWIDDLE_WIDTH = 14
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         rotation,
  input  logic signed [16:0] data_re,
  input  logic signed [16:0] data_im,
  output logic signed [15:0] product_re,
  output logic signed [15:0] product_im
);

  // Twiddles k = 4 and 12 are (c8, -c8) and (-c8, -c8) with c8 = tw_re[4]
  // at every supported width, so one constant multiplier per part serves
  // both. The twiddle generator checks that symmetry.
  localparam int PRODUCT_WIDTH = 18 + TWIDDLE_WIDTH;
  localparam logic signed [PRODUCT_WIDTH-1:0] ROUND = PRODUCT_WIDTH'(1) <<< (TWIDDLE_WIDTH - 1);

  // ---------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------

  // rotation 0: (x + 1, y + 1) halved later, rnd(v, 1)
  // rotation 1: (x + y, y - x) times c8
  // rotation 2: (y + 1, ~x + 2) halved later, multiply by -i
  // rotation 3: (y - x, -x - y - 1) times c8, with c8 added back to im
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [17:0] re_a;
  logic signed [17:0] re_b;
  logic               re_carry;
  logic signed [17:0] im_a;
  logic signed [17:0] im_b;
  logic               im_carry;

  assign x = 18'(data_re);
  assign y = 18'(data_im);

  always_comb begin
    case (rotation)
      2'd0: begin
        re_a     = x;
        re_b     = '0;
        re_carry = 1'b1;
        im_a     = y;
        im_b     = '0;
        im_carry = 1'b1;
      end
      2'd1: begin
        re_a     = x;
        re_b     = y;
        re_carry = 1'b0;
        im_a     = y;
        im_b     = ~x;
        im_carry = 1'b1;
      end
      2'd2: begin
        re_a     = y;
        re_b     = '0;
        re_carry = 1'b1;
        im_a     = ~x;
        im_b     = 18'sd1;
        im_carry = 1'b1;
      end
      default: begin
        re_a     = y;
        re_b     = ~x;
        re_carry = 1'b1;
        im_a     = ~x;
        im_b     = ~y;
        im_carry = 1'b1;
      end
    endcase
  end

  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;
  logic               multiply;
  logic               negated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply <= 1'b0;
      negated  <= 1'b0;
    end else begin
      multiply <= rotation[0];
      negated  <= rotation == 2'd3;
    end
  end

  // Data registers behind the stage's valid go without reset
  always_ff @(posedge clk) begin
    operand_re <= re_a + re_b + {17'd0, re_carry};
    operand_im <= im_a + im_b + {17'd0, im_carry};
  end

  // ---------------------------------------------------------------
  // Constant multiply
  // ---------------------------------------------------------------

  logic signed [TWIDDLE_WIDTH-1:0] c8;
  logic signed [PRODUCT_WIDTH-1:0] c8_wide;
  logic signed [PRODUCT_WIDTH-1:0] scaled_re;
  logic signed [PRODUCT_WIDTH-1:0] scaled_im;
  logic signed [17:0]              shifted_re;
  logic signed [17:0]              shifted_im;
  logic signed [17:0]              result_re;
  logic signed [17:0]              result_im;

  twiddle_rom #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
  ) u_c8 (
    .index      (4'd4),
    .twiddle_re (c8),
    .twiddle_im ()
  );

  assign c8_wide   = PRODUCT_WIDTH'(c8);
  assign scaled_re = operand_re * c8_wide + ROUND;
  assign scaled_im = operand_im * c8_wide + (negated ? ROUND + c8_wide : ROUND);

  assign shifted_re = scaled_re[TWIDDLE_WIDTH+17:TWIDDLE_WIDTH];
  assign shifted_im = scaled_im[TWIDDLE_WIDTH+17:TWIDDLE_WIDTH];

  always_ff @(posedge clk) begin
    result_re <= multiply ? shifted_re : operand_re >>> 1;
    result_im <= multiply ? shifted_im : operand_im >>> 1;
  end

  // ---------------------------------------------------------------
  // Saturate
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    product_re <= saturate(result_re);
    product_im <= saturate(result_im);
  end

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
