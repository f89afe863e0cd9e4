// ---------------------------------------------------------------
// fft_bank_stage.sv : delay-feedback butterfly stage on two banks
// ---------------------------------------------------------------

module fft_bank_stage #(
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
  localparam int DEPTH    = SPAN / 2;
  localparam logic [POSITION_WIDTH-1:0] LAST = '1;

  // ---------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------

  // The line of SPAN entries is split into two shift registers of SPAN / 2,
  // taken in turn: a bit that toggles on every clock picks the bank that
  // gives up its head and takes the push, so each bank shifts on every
  // other clock and a push reaches its bank's head after SPAN / 2 - 1 more
  // shifts, SPAN cycles later, as in one line that shifts on every clock.
  // The clock reaches half the entries of a single line, and the read is
  // a choice of two.
  //
  // Both banks are gated off once the last difference of a block has
  // reached its bank's head: a difference pushed at the block's last input
  // gets there at its bank's SPAN / 2 - 1-th shift after it, SPAN - 2
  // cycles later, and is read two cycles after that, so the line runs
  // SPAN - 2 cycles past that input. Within that window the banks take
  // turns on every clock, valid or not, so the output block keeps its
  // fixed offset of SPAN + 1 cycles from the input block; outside it the
  // line holds nothing that is read.
  logic [SPAN_BIT:0]          drain_count;
  logic                       line_enable;
  logic                       bank_pointer;
  logic signed [DATA_WIDTH:0] head_re [2];
  logic signed [DATA_WIDTH:0] head_im [2];
  logic signed [DATA_WIDTH:0] oldest_re;
  logic signed [DATA_WIDTH:0] oldest_im;
  logic signed [DATA_WIDTH:0] push_re;
  logic signed [DATA_WIDTH:0] push_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (in_valid) begin
      drain_count <= (SPAN_BIT+1)'(SPAN - 2);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - (SPAN_BIT+1)'(1);
    end
  end

  assign line_enable = in_valid | (drain_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_pointer <= 1'b0;
    end else begin
      bank_pointer <= ~bank_pointer;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_half
    logic                       bank_clk;
    logic signed [DATA_WIDTH:0] delay_re [DEPTH];
    logic signed [DATA_WIDTH:0] delay_im [DEPTH];

    clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (line_enable & (bank_pointer == b[0])),
      .test_mode (test_mode),
      .gated_clk (bank_clk)
    );

    // Data registers behind the valid go without reset
    always_ff @(posedge bank_clk) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        delay_re[i] <= delay_re[i+1];
        delay_im[i] <= delay_im[i+1];
      end
      delay_re[DEPTH-1] <= push_re;
      delay_im[DEPTH-1] <= push_im;
    end

    assign head_re[b] = delay_re[0];
    assign head_im[b] = delay_im[0];
  end

  assign oldest_re = head_re[bank_pointer];
  assign oldest_im = head_im[bank_pointer];

  // ---------------------------------------------------------------
  // Butterfly
  // ---------------------------------------------------------------

  logic                       butterfly;
  logic signed [DATA_WIDTH:0] sum_re;
  logic signed [DATA_WIDTH:0] sum_im;
  logic signed [DATA_WIDTH:0] difference_re;
  logic signed [DATA_WIDTH:0] difference_im;

  assign butterfly     = in_valid & in_position[SPAN_BIT];
  assign sum_re        = oldest_re + (DATA_WIDTH+1)'(in_re);
  assign sum_im        = oldest_im + (DATA_WIDTH+1)'(in_im);
  assign difference_re = oldest_re - (DATA_WIDTH+1)'(in_re);
  assign difference_im = oldest_im - (DATA_WIDTH+1)'(in_im);
  assign push_re       = butterfly ? difference_re : (DATA_WIDTH+1)'(in_re);
  assign push_im       = butterfly ? difference_im : (DATA_WIDTH+1)'(in_im);

  always_ff @(posedge clk) begin
    out_re <= butterfly ? sum_re : oldest_re;
    out_im <= butterfly ? sum_im : oldest_im;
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
