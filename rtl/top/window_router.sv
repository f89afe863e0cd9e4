// ---------------------------------------------------------------
// window_router.sv : pixel pair broadcast to the partitions
// ---------------------------------------------------------------

module window_router (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pair_valid,
  input  logic [23:0]  pair_data,
  input  logic [5:0]   pair_index,
  input  logic [6:0]   pair_line,

  input  logic [19:0]  committed_region,
  input  logic [159:0] committed_carriers,

  output logic [3:0]   win_valid,
  output logic [3:0]   win_sol,
  output logic [3:0]   win_sow,
  output logic [95:0]  win_data,
  output logic [19:0]  cfg_region,
  output logic [39:0]  cfg_carrier
);

  // ---------------------------------------------------------------
  // First stage
  // ---------------------------------------------------------------

  logic        stage_valid;
  logic [23:0] stage_data;
  logic [5:0]  stage_index;
  logic [6:0]  stage_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_index <= '0;
      stage_line  <= '0;
    end else begin
      stage_valid <= pair_valid;
      if (pair_valid) begin
        stage_index <= pair_index;
        stage_line  <= pair_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      stage_data <= pair_data;
    end
  end

  // ---------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------

  logic [1:0] column;
  logic [1:0] row;
  logic       line_first;
  logic       window_first;
  logic       row_first;

  assign column       = stage_index[5:4];
  assign row          = stage_line[6:5];
  assign line_first   = (stage_index[3:0] == 4'd0);
  assign window_first = line_first & (stage_line[4:0] == 5'd0);
  assign row_first    = stage_valid & window_first & (column == 2'd0);

  // ---------------------------------------------------------------
  // Second stage, one copy per partition
  // ---------------------------------------------------------------

  for (genvar c = 0; c < 4; c++) begin : g_part
    logic selected;

    assign selected = stage_valid & (column == c);

    always_ff @(posedge clk) begin
      if (selected) begin
        win_data[24*c +: 24] <= stage_data;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        win_valid[c]            <= 1'b0;
        win_sol[c]              <= 1'b0;
        win_sow[c]              <= 1'b0;
        cfg_carrier[10*c +: 10] <= '0;
      end else begin
        win_valid[c] <= selected;
        win_sol[c]   <= selected & line_first;
        win_sow[c]   <= selected & window_first;
        // Loaded at the row's first pair, ahead of every partition's win_sow
        if (row_first) begin
          cfg_carrier[10*c +: 10] <= committed_carriers[10*(4*row + c) +: 10];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_region <= '0;
    end else if (row_first) begin
      cfg_region <= committed_region;
    end
  end

endmodule
