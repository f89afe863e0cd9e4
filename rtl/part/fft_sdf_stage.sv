// ---------------------------------------------------------------
// fft_sdf_stage.sv : radix-2 delay-feedback butterfly stage
// ---------------------------------------------------------------

module fft_sdf_stage #(
  parameter int SPAN           = 16,
  parameter int DATA_WIDTH     = 16,
  parameter int POSITION_WIDTH = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         in_valid,
  input  logic [POSITION_WIDTH-1:0]    in_position,
  input  logic signed [DATA_WIDTH-1:0] in_re,
  input  logic signed [DATA_WIDTH-1:0] in_im,
  output logic                         out_valid,
  output logic [POSITION_WIDTH-1:0]    out_position,
  output logic signed [DATA_WIDTH:0]   out_re,
  output logic signed [DATA_WIDTH:0]   out_im
);

  localparam int SPAN_BIT = $clog2(SPAN);
  localparam logic [POSITION_WIDTH-1:0] LAST = '1;

  // ---------------------------------------------------------------
  // Butterfly
  // ---------------------------------------------------------------

  // The delay line shifts on every clock from a block's first input until
  // the last difference that the block pushed has reached its head, and
  // is gated off after that. A difference pushed at the block's last input
  // is read SPAN cycles later, so SPAN - 1 more shifts bring it there.
  // Within that window the line shifts on every clock, valid or not, so
  // the output block keeps its fixed offset of SPAN + 1 cycles from the
  // input block; outside it the line holds nothing that is read.
  logic signed [DATA_WIDTH:0] delay_re [SPAN];
  logic signed [DATA_WIDTH:0] delay_im [SPAN];
  logic                       butterfly;
  logic signed [DATA_WIDTH:0] sum_re;
  logic signed [DATA_WIDTH:0] sum_im;
  logic signed [DATA_WIDTH:0] difference_re;
  logic signed [DATA_WIDTH:0] difference_im;
  logic signed [DATA_WIDTH:0] push_re;
  logic signed [DATA_WIDTH:0] push_im;
  logic [SPAN_BIT:0]          drain_count;
  logic                       line_clk;

  assign butterfly     = in_valid & in_position[SPAN_BIT];
  assign sum_re        = delay_re[0] + (DATA_WIDTH+1)'(in_re);
  assign sum_im        = delay_im[0] + (DATA_WIDTH+1)'(in_im);
  assign difference_re = delay_re[0] - (DATA_WIDTH+1)'(in_re);
  assign difference_im = delay_im[0] - (DATA_WIDTH+1)'(in_im);
  assign push_re       = butterfly ? difference_re : (DATA_WIDTH+1)'(in_re);
  assign push_im       = butterfly ? difference_im : (DATA_WIDTH+1)'(in_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (in_valid) begin
      drain_count <= (SPAN_BIT+1)'(SPAN - 1);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - (SPAN_BIT+1)'(1);
    end
  end

  clock_gate u_line_gate (
    .clk       (clk),
    .enable    (in_valid | (drain_count != '0)),
    .test_mode (test_mode),
    .gated_clk (line_clk)
  );

  // Data registers behind the valid go without reset
  always_ff @(posedge line_clk) begin
    for (int i = 0; i < SPAN - 1; i++) begin
      delay_re[i] <= delay_re[i+1];
      delay_im[i] <= delay_im[i+1];
    end
    delay_re[SPAN-1] <= push_re;
    delay_im[SPAN-1] <= push_im;
  end

  always_ff @(posedge clk) begin
    out_re <= butterfly ? sum_re : delay_re[0];
    out_im <= butterfly ? sum_im : delay_im[0];
  end

  // ---------------------------------------------------------------
  // Output position
  // ---------------------------------------------------------------

  logic                      start;
  logic                      next_valid;
  logic [POSITION_WIDTH-1:0] next_position;

  assign start         = in_valid & (in_position == POSITION_WIDTH'(SPAN));
  assign next_valid    = start | (out_valid & (out_position != LAST));
  assign next_position = start ? '0 : out_position + POSITION_WIDTH'(out_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_position <= '0;
    end else begin
      out_valid    <= next_valid;
      out_position <= next_position;
    end
  end

endmodule
