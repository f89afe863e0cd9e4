// ---------------------------------------------------------------
// complex_multiply.sv : three-stage rounded, saturated complex multiply
// ---------------------------------------------------------------

module complex_multiply #(
  parameter int DATA_WIDTH  = 17,
  parameter int COEFF_WIDTH = 15,
  parameter int SHIFT       = 14,
  parameter int OUT_WIDTH   = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic signed [DATA_WIDTH-1:0]  data_re,
  input  logic signed [DATA_WIDTH-1:0]  data_im,
  input  logic signed [COEFF_WIDTH-1:0] coeff_re,
  input  logic signed [COEFF_WIDTH-1:0] coeff_im,
  output logic signed [OUT_WIDTH-1:0]   product_re,
  output logic signed [OUT_WIDTH-1:0]   product_im
);

  localparam int PRODUCT_WIDTH = DATA_WIDTH + COEFF_WIDTH + 2;
  localparam int SHIFTED_WIDTH = PRODUCT_WIDTH - SHIFT;
  localparam logic signed [PRODUCT_WIDTH-1:0] ROUND = PRODUCT_WIDTH'(1) <<< (SHIFT - 1);
  localparam logic signed [OUT_WIDTH-1:0] OUT_MAX = {1'b0, {(OUT_WIDTH-1){1'b1}}};
  localparam logic signed [OUT_WIDTH-1:0] OUT_MIN = {1'b1, {(OUT_WIDTH-1){1'b0}}};

  // ---------------------------------------------------------------
  // Pre-add
  // ---------------------------------------------------------------

  // Three real products instead of four: re = c(x + y) - y(c + s) and
  // im = c(x + y) + x(s - c), exact in integers, so rounding is unchanged.
  // Coefficients have magnitude at most 2^(COEFF_WIDTH-2) in each part and
  // |c +- s| < 2^(COEFF_WIDTH-1), so the coefficient sums keep COEFF_WIDTH.
  logic signed [DATA_WIDTH-1:0]  x_q;
  logic signed [DATA_WIDTH-1:0]  y_q;
  logic signed [DATA_WIDTH:0]    x_plus_y_q;
  logic signed [COEFF_WIDTH-1:0] c_q;
  logic signed [COEFF_WIDTH-1:0] c_plus_s_q;
  logic signed [COEFF_WIDTH-1:0] s_minus_c_q;
  logic signed [COEFF_WIDTH:0]   c_plus_s;
  logic signed [COEFF_WIDTH:0]   s_minus_c;

  assign c_plus_s  = (COEFF_WIDTH+1)'(coeff_re) + (COEFF_WIDTH+1)'(coeff_im);
  assign s_minus_c = (COEFF_WIDTH+1)'(coeff_im) - (COEFF_WIDTH+1)'(coeff_re);

  // The pipeline carries data alone, so its registers go without reset
  always_ff @(posedge clk) begin
    x_q         <= data_re;
    y_q         <= data_im;
    x_plus_y_q  <= (DATA_WIDTH+1)'(data_re) + (DATA_WIDTH+1)'(data_im);
    c_q         <= coeff_re;
    c_plus_s_q  <= c_plus_s[COEFF_WIDTH-1:0];
    s_minus_c_q <= s_minus_c[COEFF_WIDTH-1:0];
  end

  // ---------------------------------------------------------------
  // Products and sums
  // ---------------------------------------------------------------

  // The three products and their two sums are built as one tree with
  // one carry network, so only the shifted sums are registered (40 bits
  // in place of three 34-bit products).
  logic signed [PRODUCT_WIDTH-1:0] common;
  logic signed [PRODUCT_WIDTH-1:0] sum_re;
  logic signed [PRODUCT_WIDTH-1:0] sum_im;
  logic signed [SHIFTED_WIDTH-1:0] shifted_re;
  logic signed [SHIFTED_WIDTH-1:0] shifted_im;

  assign common = c_q * x_plus_y_q + ROUND;
  assign sum_re = common - y_q * c_plus_s_q;
  assign sum_im = common + x_q * s_minus_c_q;

  always_ff @(posedge clk) begin
    shifted_re <= sum_re[PRODUCT_WIDTH-1:SHIFT];
    shifted_im <= sum_im[PRODUCT_WIDTH-1:SHIFT];
  end

  // ---------------------------------------------------------------
  // Saturate
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    product_re <= saturate(shifted_re);
    product_im <= saturate(shifted_im);
  end

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    c_plus_s[COEFF_WIDTH] == c_plus_s[COEFF_WIDTH-1] && s_minus_c[COEFF_WIDTH] == s_minus_c[COEFF_WIDTH-1])
    else $error("complex_multiply: coefficient sum out of range");

  function automatic logic signed [OUT_WIDTH-1:0] saturate(input logic signed [SHIFTED_WIDTH-1:0] value);
    if (value > SHIFTED_WIDTH'(OUT_MAX)) begin
      return OUT_MAX;
    end else if (value < SHIFTED_WIDTH'(OUT_MIN)) begin
      return OUT_MIN;
    end else begin
      return value[OUT_WIDTH-1:0];
    end
  endfunction

endmodule
