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
  logic signed [DATA_WIDTH-1:0]  x_q;
  logic signed [DATA_WIDTH-1:0]  y_q;
  logic signed [DATA_WIDTH:0]    x_plus_y_q;
  logic signed [COEFF_WIDTH-1:0] c_q;
  logic signed [COEFF_WIDTH:0]   c_plus_s_q;
  logic signed [COEFF_WIDTH:0]   s_minus_c_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_q         <= '0;
      y_q         <= '0;
      x_plus_y_q  <= '0;
      c_q         <= '0;
      c_plus_s_q  <= '0;
      s_minus_c_q <= '0;
    end else begin
      x_q         <= data_re;
      y_q         <= data_im;
      x_plus_y_q  <= (DATA_WIDTH+1)'(data_re) + (DATA_WIDTH+1)'(data_im);
      c_q         <= coeff_re;
      c_plus_s_q  <= (COEFF_WIDTH+1)'(coeff_re) + (COEFF_WIDTH+1)'(coeff_im);
      s_minus_c_q <= (COEFF_WIDTH+1)'(coeff_im) - (COEFF_WIDTH+1)'(coeff_re);
    end
  end

  // ---------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------

  logic signed [PRODUCT_WIDTH-1:0] common_q;
  logic signed [PRODUCT_WIDTH-1:0] real_part_q;
  logic signed [PRODUCT_WIDTH-1:0] imag_part_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      common_q    <= '0;
      real_part_q <= '0;
      imag_part_q <= '0;
    end else begin
      common_q    <= c_q * x_plus_y_q + ROUND;
      real_part_q <= y_q * c_plus_s_q;
      imag_part_q <= x_q * s_minus_c_q;
    end
  end

  // ---------------------------------------------------------------
  // Sum, shift, saturate
  // ---------------------------------------------------------------

  logic signed [PRODUCT_WIDTH-1:0] sum_re;
  logic signed [PRODUCT_WIDTH-1:0] sum_im;
  logic signed [SHIFTED_WIDTH-1:0] shifted_re;
  logic signed [SHIFTED_WIDTH-1:0] shifted_im;

  assign sum_re     = common_q - real_part_q;
  assign sum_im     = common_q + imag_part_q;
  assign shifted_re = sum_re[PRODUCT_WIDTH-1:SHIFT];
  assign shifted_im = sum_im[PRODUCT_WIDTH-1:SHIFT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_re <= saturate(shifted_re);
      product_im <= saturate(shifted_im);
    end
  end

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
