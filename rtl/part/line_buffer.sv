// ---------------------------------------------------------------
// line_buffer.sv : two window lines feeding the row transform
// ---------------------------------------------------------------

module line_buffer #(
  parameter int TAG_WIDTH    = 7,
  parameter int LAUNCH_DELAY = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 in_valid,
  input  logic                 in_sol,
  input  logic                 in_sow,
  input  logic [23:0]          in_data,
  input  logic                 window_pair,

  output logic                 row_ready,
  input  logic                 row_grant,

  output logic                 out_valid,
  output logic                 out_first,
  output logic [15:0]          out_re,
  output logic [15:0]          out_im,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // ---------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------

  logic       write_half;
  logic [3:0] write_pair;
  logic [4:0] line_count;
  logic       target_half;
  logic [3:0] target_pair;
  logic [4:0] target_line;
  logic       line_complete;

  assign target_half   = in_sol ? ~write_half : write_half;
  assign target_pair   = in_sol ? 4'd0 : write_pair;
  assign target_line   = in_sow ? 5'd0 : (in_sol ? line_count + 5'd1 : line_count);
  assign line_complete = in_valid & (target_pair == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b1;
      write_pair <= 4'd0;
      line_count <= 5'd31;
    end else if (in_valid) begin
      write_half <= target_half;
      write_pair <= target_pair + 4'd1;
      line_count <= target_line;
    end
  end

  // Pair storage, one clock gate per 24-bit pair register. Each pair is
  // a register of its own block, since an array without reset written
  // under 32 clocks would be inferred as a memory.
  logic [23:0] store [2][16];

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar pair = 0; pair < 16; pair++) begin : g_pair
      logic gated_clk;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (in_valid & (target_half == half[0]) & (target_pair == pair[3:0])),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      logic [23:0] pair_data;

      always_ff @(posedge gated_clk) begin
        pair_data <= in_data;
      end

      assign store[half][pair] = pair_data;
    end
  end

  // ---------------------------------------------------------------
  // Ready flags and row tags per half
  // ---------------------------------------------------------------

  logic [1:0]           ready;
  logic [TAG_WIDTH-1:0] half_tag [2];
  logic                 grant_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready       <= 2'b00;
      half_tag[0] <= '0;
      half_tag[1] <= '0;
      grant_half  <= 1'b0;
    end else begin
      if (line_complete) begin
        ready[target_half]    <= 1'b1;
        half_tag[target_half] <= {1'b0, window_pair, target_line};
      end
      if (row_grant) begin
        ready[grant_half] <= 1'b0;
        grant_half        <= ~grant_half;
      end
    end
  end

  assign row_ready = ready[grant_half];

  // ---------------------------------------------------------------
  // Launch delay
  // ---------------------------------------------------------------

  // A grant launches its read LAUNCH_DELAY cycles later, so that row
  // points reach the transform in the slot the arbiter reserved for
  // them, level with column points that pass the bank pipeline.
  logic [LAUNCH_DELAY-1:0] launch;
  logic [LAUNCH_DELAY-1:0] launch_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch      <= '0;
      launch_half <= '0;
    end else begin
      launch      <= {launch[LAUNCH_DELAY-2:0], row_grant};
      launch_half <= {launch_half[LAUNCH_DELAY-2:0], grant_half};
    end
  end

  // ---------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------

  logic                 read_active;
  logic                 read_half;
  logic [4:0]           read_index;
  logic [TAG_WIDTH-1:0] read_tag;
  logic [23:0]          read_pair_data;
  logic [11:0]          read_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_half   <= 1'b0;
      read_index  <= 5'd0;
      read_tag    <= '0;
    end else if (launch[LAUNCH_DELAY-1]) begin
      read_active <= 1'b1;
      read_half   <= launch_half[LAUNCH_DELAY-1];
      read_index  <= 5'd0;
      read_tag    <= half_tag[launch_half[LAUNCH_DELAY-1]];
    end else if (read_active) begin
      read_active <= (read_index != 5'd31);
      read_index  <= read_index + 5'd1;
    end
  end

  assign read_pair_data = store[read_half][read_index[4:1]];
  assign read_pixel     = read_index[0] ? read_pair_data[23:12] : read_pair_data[11:0];

  // Output register
  logic [11:0] pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_tag   <= '0;
    end else begin
      out_valid <= read_active;
      out_first <= read_active & (read_index == 5'd0);
      out_tag   <= read_tag;
    end
  end

  always_ff @(posedge clk) begin
    pixel <= read_pixel;
  end

  assign out_re = {1'b0, pixel, 3'b000};
  assign out_im = 16'd0;

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  // A line must never complete into a half whose row is still unread
  assert property (@(posedge clk) disable iff (!rst_n) !(line_complete && ready[target_half]))
    else $error("line_buffer: line completed over an unread row");

  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && read_active && (target_half == read_half)))
    else $error("line_buffer: write into the half being read");

  assert property (@(posedge clk) disable iff (!rst_n) !(launch[LAUNCH_DELAY-1] && read_active && (read_index != 5'd31)))
    else $error("line_buffer: row launched during another row");

endmodule
