// ---------------------------------------------------------------
// field_combine_lane.sv : one complex multiply-accumulate lane
// ---------------------------------------------------------------

module field_combine_lane (
  input  logic        clk,

  input  logic        sample_load,
  input  logic [31:0] sample,
  input  logic [15:0] weight,
  input  logic        accumulate_valid,
  input  logic        accumulate_first,
  input  logic        accumulate_last,

  output logic [21:0] sum_re,
  output logic [21:0] sum_im
);

  // ---------------------------------------------------------------
  // Sample delay to meet the weight
  // ---------------------------------------------------------------

  logic [31:0] sample_delay1;
  logic [31:0] sample_delay2;

  always_ff @(posedge clk) begin
    if (sample_load) begin
      sample_delay1 <= sample;
    end
    sample_delay2 <= sample_delay1;
  end

  // ---------------------------------------------------------------
  // Partial products, 16 x 8 each
  // ---------------------------------------------------------------

  logic signed [15:0] weight_signed;
  logic signed [8:0]  re_low;
  logic signed [7:0]  re_high;
  logic signed [8:0]  im_low;
  logic signed [7:0]  im_high;
  logic signed [23:0] re_low_product;
  logic signed [23:0] re_high_product;
  logic signed [23:0] im_low_product;
  logic signed [23:0] im_high_product;

  assign weight_signed = weight;
  assign re_low        = {1'b0, sample_delay2[7:0]};
  assign re_high       = sample_delay2[15:8];
  assign im_low        = {1'b0, sample_delay2[23:16]};
  assign im_high       = sample_delay2[31:24];

  always_ff @(posedge clk) begin
    re_low_product  <= weight_signed * re_low;
    re_high_product <= weight_signed * re_high;
    im_low_product  <= weight_signed * im_low;
    im_high_product <= weight_signed * im_high;
  end

  // ---------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------

  logic signed [31:0] re_product;
  logic signed [31:0] im_product;

  always_ff @(posedge clk) begin
    re_product <= (32'(re_high_product) <<< 8) + 32'(re_low_product);
    im_product <= (32'(im_high_product) <<< 8) + 32'(im_low_product);
  end

  // ---------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------

  // The stages load on every cycle of the gated clock. Values between
  // streams are never used, because the first beat restarts the sum.

  logic signed [37:0] re_sum;
  logic signed [37:0] im_sum;
  logic signed [37:0] re_sum_next;
  logic signed [37:0] im_sum_next;

  assign re_sum_next = (accumulate_first ? 38'sd0 : re_sum) + 38'(re_product);
  assign im_sum_next = (accumulate_first ? 38'sd0 : im_sum) + 38'(im_product);

  always_ff @(posedge clk) begin
    re_sum <= re_sum_next;
    im_sum <= im_sum_next;
    if (accumulate_valid & accumulate_last) begin
      sum_re <= re_sum_next[37:16];
      sum_im <= im_sum_next[37:16];
    end
  end

endmodule
