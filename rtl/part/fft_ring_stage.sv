// ---------------------------------------------------------------
// fft_ring_stage.sv : delay-feedback butterfly stage on a gated ring
// ---------------------------------------------------------------

module fft_ring_stage #(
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
  // Delay line
  // ---------------------------------------------------------------

  // The line is a ring of SPAN entries with a clock gate each, so that a
  // clock reaches one entry per cycle instead of the whole shift register.
  // The entry at the pointer is read before it is written, which delays a
  // push by exactly SPAN cycles. The pointer moves on every clock, valid
  // or not, as the shift register did, so the output block keeps its
  // offset of SPAN + 1 cycles from the input block.
  localparam int POINTER_WIDTH = $clog2(SPAN);

  logic signed [DATA_WIDTH:0] oldest_re;
  logic signed [DATA_WIDTH:0] oldest_im;
  logic signed [DATA_WIDTH:0] push_re;
  logic signed [DATA_WIDTH:0] push_im;

  logic [POINTER_WIDTH-1:0]   pointer;
  logic [SPAN-1:0]            entry_enable;
  logic signed [DATA_WIDTH:0] entry_re [SPAN];
  logic signed [DATA_WIDTH:0] entry_im [SPAN];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + POINTER_WIDTH'(1);
    end
  end

  for (genvar e = 0; e < SPAN; e++) begin : g_entry
    logic entry_clk;

    assign entry_enable[e] = pointer == POINTER_WIDTH'(e);

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_enable[e]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    // Data registers behind the valid go without reset. Each entry is a
    // register of its own block, since an array written under SPAN
    // clocks would be inferred as a memory.
    logic signed [DATA_WIDTH:0] value_re;
    logic signed [DATA_WIDTH:0] value_im;

    always_ff @(posedge entry_clk) begin
      value_re <= push_re;
      value_im <= push_im;
    end

    assign entry_re[e] = value_re;
    assign entry_im[e] = value_im;
  end

  assign oldest_re = entry_re[pointer];
  assign oldest_im = entry_im[pointer];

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
