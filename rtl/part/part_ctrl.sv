// ---------------------------------------------------------------
// part_ctrl.sv : window sequencing and transform slot arbiter
// ---------------------------------------------------------------

module part_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Window settings
  input  logic        in_sow,
  input  logic [19:0] cfg_region,
  input  logic [9:0]  cfg_carrier,
  output logic        window_pair,

  // Row pass
  input  logic        row_ready,
  output logic        row_grant,

  // Column pass
  input  logic        rows_done,
  input  logic        rows_done_pair,
  output logic        column_start,
  output logic [4:0]  column_start_u,
  output logic        column_start_pair,

  // Settings for the sideband
  output logic [19:0] column_region,
  output logic [19:0] crop_region,
  output logic [9:0]  crop_carrier
);

  // ---------------------------------------------------------------
  // Settings per pair
  // ---------------------------------------------------------------

  // Window parity counts from reset, so the first window takes pair A
  logic [19:0] pair_region  [2];
  logic [9:0]  pair_carrier [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pair <= 1'b1;
    end else if (in_sow) begin
      window_pair <= ~window_pair;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_settings
    logic settings_clk;

    clock_gate u_settings_gate (
      .clk       (clk),
      .enable    (in_sow & (window_pair == ~pair[0])),
      .test_mode (test_mode),
      .gated_clk (settings_clk)
    );

    always_ff @(posedge settings_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_region[pair]  <= 20'd0;
        pair_carrier[pair] <= 10'd0;
      end else begin
        pair_region[pair]  <= cfg_region;
        pair_carrier[pair] <= cfg_carrier;
      end
    end
  end

  // ---------------------------------------------------------------
  // Column pass state
  // ---------------------------------------------------------------

  logic       column_pending;
  logic [4:0] column_u;
  logic       column_pair;

  // ---------------------------------------------------------------
  // Slot arbiter
  // ---------------------------------------------------------------

  // Blocks are granted whole, 32 cycles apart at most. A row always
  // wins a free slot, and any slot left over goes to the column pass.
  logic [4:0] slot_left;
  logic       slot_free;
  logic       grant_row;
  logic       grant_column;

  assign slot_free    = (slot_left == 5'd0);
  assign grant_row    = slot_free & row_ready;
  assign grant_column = slot_free & ~row_ready & column_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_left <= 5'd0;
    end else if (grant_row | grant_column) begin
      slot_left <= 5'd31;
    end else if (!slot_free) begin
      slot_left <= slot_left - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_grant         <= 1'b0;
      column_start      <= 1'b0;
      column_start_u    <= 5'd0;
      column_start_pair <= 1'b0;
    end else begin
      row_grant         <= grant_row;
      column_start      <= grant_column;
      column_start_u    <= column_u;
      column_start_pair <= column_pair;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_pending <= 1'b0;
      column_u       <= 5'd0;
      column_pair    <= 1'b0;
    end else if (rows_done) begin
      column_pending <= 1'b1;
      column_u       <= 5'd0;
      column_pair    <= rows_done_pair;
    end else if (grant_column) begin
      column_pending <= (column_u != 5'd31);
      column_u       <= column_u + 5'd1;
    end
  end

  assign column_region = pair_region[column_pair];

  // ---------------------------------------------------------------
  // Crop settings
  // ---------------------------------------------------------------

  // Copied at the last column grant, well before column_done, and held
  // until the next window's last grant, because the pair's own copy is
  // overwritten two windows on while its crop can still be running.
  logic crop_clk;

  clock_gate u_crop_gate (
    .clk       (clk),
    .enable    (grant_column & (column_u == 5'd31)),
    .test_mode (test_mode),
    .gated_clk (crop_clk)
  );

  always_ff @(posedge crop_clk or negedge rst_n) begin
    if (!rst_n) begin
      crop_region  <= 20'd0;
      crop_carrier <= 10'd0;
    end else begin
      crop_region  <= pair_region[column_pair];
      crop_carrier <= pair_carrier[column_pair];
    end
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) !(rows_done && column_pending))
    else $error("part_ctrl: rows of a window finished before the previous column pass");

endmodule
