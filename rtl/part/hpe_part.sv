// ---------------------------------------------------------------
// hpe_part.sv : one window column, transform to field stream
// ---------------------------------------------------------------

module hpe_part #(
  parameter int TWIDDLE_WIDTH = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,

  input  logic        win_valid,
  input  logic        win_sol,
  input  logic        win_sow,
  input  logic [23:0] win_data,
  input  logic [19:0] cfg_region,
  input  logic [9:0]  cfg_carrier,

  output logic        fld_request,
  input  logic        fld_grant,
  output logic        fld_valid,
  output logic        fld_last,
  output logic [31:0] fld_data,

  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail
);

  localparam int TAG_WIDTH   = 7;
  localparam int QUEUE_DEPTH = 2;

  // A sideband read in cycle t returns its data in cycle t + 4: command
  // register, macro, bank output register, select register.
  localparam int SB_READ_LATENCY = 4;

  // Chains are stitched by the flow
  assign scan_out = 20'd0;

  // ---------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------

  // Assertions sample the reset as a plain signal
  /* verilator lint_off SYNCASYNCNET */
  logic reset_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  // ---------------------------------------------------------------
  // Input pin registers
  // ---------------------------------------------------------------

  logic        win_valid_q;
  logic        win_sol_q;
  logic        win_sow_q;
  logic [23:0] win_data_q;
  logic [19:0] cfg_region_q;
  logic [9:0]  cfg_carrier_q;
  logic        fld_grant_q;
  logic        bist_start_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      win_valid_q   <= 1'b0;
      win_sol_q     <= 1'b0;
      win_sow_q     <= 1'b0;
      win_data_q    <= 24'd0;
      cfg_region_q  <= 20'd0;
      cfg_carrier_q <= 10'd0;
      fld_grant_q   <= 1'b0;
      bist_start_q  <= 1'b0;
    end else begin
      win_valid_q   <= win_valid;
      win_sol_q     <= win_sol;
      win_sow_q     <= win_sow;
      win_data_q    <= win_data;
      cfg_region_q  <= cfg_region;
      cfg_carrier_q <= cfg_carrier;
      fld_grant_q   <= fld_grant;
      bist_start_q  <= bist_start;
    end
  end

  // ---------------------------------------------------------------
  // Window sequencing and slot arbiter
  // ---------------------------------------------------------------

  logic        window_pair;
  logic        row_ready;
  logic        row_grant;
  logic        rows_done;
  logic        rows_done_pair;
  logic        column_start;
  logic [4:0]  column_start_u;
  logic        column_start_pair;
  logic [19:0] column_region;
  logic [19:0] crop_region;
  logic [9:0]  crop_carrier;

  part_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .in_sow            (win_valid_q & win_sow_q),
    .cfg_region        (cfg_region_q),
    .cfg_carrier       (cfg_carrier_q),
    .window_pair       (window_pair),
    .row_ready         (row_ready),
    .row_grant         (row_grant),
    .rows_done         (rows_done),
    .rows_done_pair    (rows_done_pair),
    .column_start      (column_start),
    .column_start_u    (column_start_u),
    .column_start_pair (column_start_pair),
    .column_region     (column_region),
    .crop_region       (crop_region),
    .crop_carrier      (crop_carrier)
  );

  // ---------------------------------------------------------------
  // Line buffer
  // ---------------------------------------------------------------

  logic                 line_valid;
  logic                 line_first;
  logic [15:0]          line_re;
  logic [15:0]          line_im;
  logic [TAG_WIDTH-1:0] line_tag;

  line_buffer #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_lb (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .in_valid    (win_valid_q),
    .in_sol      (win_sol_q),
    .in_sow      (win_sow_q),
    .in_data     (win_data_q),
    .window_pair (window_pair),
    .row_ready   (row_ready),
    .row_grant   (row_grant),
    .out_valid   (line_valid),
    .out_first   (line_first),
    .out_re      (line_re),
    .out_im      (line_im),
    .out_tag     (line_tag)
  );

  // ---------------------------------------------------------------
  // Transform
  // ---------------------------------------------------------------

  logic                 column_valid;
  logic                 column_first;
  logic [15:0]          column_re;
  logic [15:0]          column_im;
  logic [TAG_WIDTH-1:0] column_tag;
  logic                 fft_valid;
  logic                 fft_first;
  logic [4:0]           fft_index;
  logic [15:0]          fft_re;
  logic [15:0]          fft_im;
  logic [TAG_WIDTH-1:0] fft_tag;

  // The arbiter never overlaps row and column blocks, so a plain
  // select on the row valid feeds the transform.
  fft32 #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH),
    .TAG_WIDTH     (TAG_WIDTH)
  ) u_fft (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .in_valid  (line_valid | column_valid),
    .in_first  (line_valid ? line_first : column_first),
    .in_re     (line_valid ? line_re : column_re),
    .in_im     (line_valid ? line_im : column_im),
    .in_tag    (line_valid ? line_tag : column_tag),
    .out_valid (fft_valid),
    .out_first (fft_first),
    .out_index (fft_index),
    .out_re    (fft_re),
    .out_im    (fft_im),
    .out_tag   (fft_tag),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // ---------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------

  logic                 column_done;
  logic                 column_pair;
  logic                 sb_read;
  logic                 sb_read_pair;
  logic [4:0]           sb_read_v;
  logic [4:0]           sb_read_u;
  logic                 sb_read_valid;
  logic [15:0]          sb_read_re;
  logic [15:0]          sb_read_im;
  logic                 sb_write;
  logic                 sb_write_pair;
  logic [4:0]           sb_write_v;
  logic [4:0]           sb_write_u;
  logic [15:0]          sb_write_re;
  logic [15:0]          sb_write_im;
  logic [1:0]           sb_write_busy;
  logic                 sideband_done;
  logic [3:0]           bank_enable;
  logic [3:0]           bank_write;
  logic [4*9-1:0]       bank_address;
  logic [4*32-1:0]      bank_write_data;
  logic [4*32-1:0]      bank_read_data;
  logic [4*32-1:0]      bank_output;
  logic                 bist_busy;
  logic                 bist_done_engine;
  logic [3:0]           bist_fail_engine;
  logic                 mem_enable;
  logic                 mem_men;
  logic                 mem_write;
  logic                 mem_read;
  logic [8:0]           mem_address;
  logic [31:0]          mem_write_data;

  bank_ctrl #(
    .TAG_WIDTH   (TAG_WIDTH),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_banks (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .bist_active       (mem_enable),
    .column_start      (column_start),
    .column_start_u    (column_start_u),
    .column_start_pair (column_start_pair),
    .column_valid      (column_valid),
    .column_first      (column_first),
    .column_re         (column_re),
    .column_im         (column_im),
    .column_tag        (column_tag),
    .result_valid      (fft_valid),
    .result_index      (fft_index),
    .result_re         (fft_re),
    .result_im         (fft_im),
    .result_tag        (fft_tag),
    .rows_done         (rows_done),
    .rows_done_pair    (rows_done_pair),
    .column_done       (column_done),
    .column_pair       (column_pair),
    .sb_read           (sb_read),
    .sb_read_pair      (sb_read_pair),
    .sb_read_v         (sb_read_v),
    .sb_read_u         (sb_read_u),
    .sb_read_valid     (sb_read_valid),
    .sb_read_re        (sb_read_re),
    .sb_read_im        (sb_read_im),
    .sb_write          (sb_write),
    .sb_write_pair     (sb_write_pair),
    .sb_write_v        (sb_write_v),
    .sb_write_u        (sb_write_u),
    .sb_write_re       (sb_write_re),
    .sb_write_im       (sb_write_im),
    .sb_write_busy     (sb_write_busy),
    .sideband_done     (sideband_done),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data),
    .bank_output       (bank_output)
  );

  sram_sp_512x32 u_bank0 (
    .clk             (clk),
    .enable          (bank_enable[0]),
    .write           (bank_write[0]),
    .address         (bank_address[8:0]),
    .write_data      (bank_write_data[31:0]),
    .read_data       (bank_read_data[31:0]),
    .bist_enable     (mem_enable),
    .bist_men        (mem_men),
    .bist_write      (mem_write),
    .bist_read       (mem_read),
    .bist_address    (mem_address),
    .bist_write_data (mem_write_data)
  );

  sram_sp_512x32 u_bank1 (
    .clk             (clk),
    .enable          (bank_enable[1]),
    .write           (bank_write[1]),
    .address         (bank_address[17:9]),
    .write_data      (bank_write_data[63:32]),
    .read_data       (bank_read_data[63:32]),
    .bist_enable     (mem_enable),
    .bist_men        (mem_men),
    .bist_write      (mem_write),
    .bist_read       (mem_read),
    .bist_address    (mem_address),
    .bist_write_data (mem_write_data)
  );

  sram_sp_512x32 u_bank2 (
    .clk             (clk),
    .enable          (bank_enable[2]),
    .write           (bank_write[2]),
    .address         (bank_address[26:18]),
    .write_data      (bank_write_data[95:64]),
    .read_data       (bank_read_data[95:64]),
    .bist_enable     (mem_enable),
    .bist_men        (mem_men),
    .bist_write      (mem_write),
    .bist_read       (mem_read),
    .bist_address    (mem_address),
    .bist_write_data (mem_write_data)
  );

  sram_sp_512x32 u_bank3 (
    .clk             (clk),
    .enable          (bank_enable[3]),
    .write           (bank_write[3]),
    .address         (bank_address[35:27]),
    .write_data      (bank_write_data[127:96]),
    .read_data       (bank_read_data[127:96]),
    .bist_enable     (mem_enable),
    .bist_men        (mem_men),
    .bist_write      (mem_write),
    .bist_read       (mem_read),
    .bist_address    (mem_address),
    .bist_write_data (mem_write_data)
  );

  // ---------------------------------------------------------------
  // Sideband
  // ---------------------------------------------------------------

  logic        sb_fld_request;
  logic        sb_fld_valid;
  logic        sb_fld_last;
  logic [31:0] sb_fld_data;

  sideband #(
    .TWIDDLE_WIDTH   (TWIDDLE_WIDTH),
    .SB_READ_LATENCY (SB_READ_LATENCY)
  ) u_sideband (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .tap_valid     (fft_valid & fft_tag[6]),
    .tap_first     (fft_first),
    .tap_index     (fft_index),
    .tap_re        (fft_re),
    .tap_im        (fft_im),
    .tap_u         (fft_tag[4:0]),
    .tap_pair      (fft_tag[5]),
    .column_region (column_region),
    .crop_region   (crop_region),
    .crop_carrier  (crop_carrier),
    .column_done   (column_done),
    .column_pair   (column_pair),
    .sb_read       (sb_read),
    .sb_read_pair  (sb_read_pair),
    .sb_read_v     (sb_read_v),
    .sb_read_u     (sb_read_u),
    .sb_read_valid (sb_read_valid),
    .sb_read_re    (sb_read_re),
    .sb_read_im    (sb_read_im),
    .sb_write      (sb_write),
    .sb_write_pair (sb_write_pair),
    .sb_write_v    (sb_write_v),
    .sb_write_u    (sb_write_u),
    .sb_write_re   (sb_write_re),
    .sb_write_im   (sb_write_im),
    .sb_write_busy (sb_write_busy),
    .sideband_done (sideband_done),
    .fld_request   (sb_fld_request),
    .fld_grant     (fld_grant_q),
    .fld_valid     (sb_fld_valid),
    .fld_last      (sb_fld_last),
    .fld_data      (sb_fld_data)
  );

  // ---------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------

  mbist_engine #(
    .NUM_PORTS    (4),
    .ADDR_WIDTH   (9),
    .DEPTH        (512),
    .READ_LATENCY (2)
  ) u_mbist (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (bist_start_q),
    .busy           (bist_busy),
    .done           (bist_done_engine),
    .fail           (bist_fail_engine),
    .mem_enable     (mem_enable),
    .mem_men        (mem_men),
    .mem_write      (mem_write),
    .mem_read       (mem_read),
    .mem_address    (mem_address),
    .mem_write_data (mem_write_data),
    .mem_read_data  (bank_output)
  );

  // ---------------------------------------------------------------
  // Output pin registers
  // ---------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fld_request <= 1'b0;
      fld_valid   <= 1'b0;
      fld_last    <= 1'b0;
      fld_data    <= 32'd0;
      bist_done   <= 1'b0;
      bist_fail   <= 4'd0;
    end else begin
      fld_request <= sb_fld_request;
      fld_valid   <= sb_fld_valid;
      fld_last    <= sb_fld_last;
      fld_data    <= sb_fld_data;
      bist_done   <= bist_done_engine;
      bist_fail   <= bist_fail_engine;
    end
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n) !(line_valid && column_valid))
    else $error("hpe_part: row and column blocks overlap at the transform");

  assert property (@(posedge clk) disable iff (!reset_n) !((line_valid || column_valid) && bist_busy))
    else $error("hpe_part: transform traffic during memory BIST");

endmodule
