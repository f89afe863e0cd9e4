// ---------------------------------------------------------------
// hpe_top.sv : holographic phase extractor top level
// ---------------------------------------------------------------

module hpe_top #(
  parameter logic [31:0] IDCODE = 32'h2485_0001
) (
  input  logic        clk,
  input  logic        rst_n,

  // Camera
  input  logic        pix_frame,
  input  logic        pix_line,
  input  logic        pix_valid,
  input  logic [23:0] pix_data,

  // Results stream
  output logic [31:0] axis_tdata,
  output logic        axis_tvalid,
  output logic        axis_tlast,
  input  logic        axis_tready,

  // Register bus
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // JTAG
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [95:0] scan_out
);

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------
  logic clk_rst_n;
  logic apb_rst_n;
  logic tap_rst_n;

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  reset_sync u_tap_reset (
    .clk       (jtag_tck),
    .rst_in_n  (jtag_trst_n),
    .test_mode (test_mode),
    .rst_out_n (tap_rst_n)
  );

  // ---------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------
  // The top's own chains [95:80] are stitched by the flow
  assign scan_out[95:80] = '0;

  // ---------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------
  // Settings
  logic         ctrl_enable;
  logic         weight_update;
  logic [19:0]  committed_region;
  logic [159:0] committed_carriers;
  logic         settings_index;

  // Framing events
  logic         frame_accepted;
  logic         frame_refused;
  logic         frame_error;
  logic         extra_line;
  logic         frame_dropped;
  logic         framer_idle;

  // Captured pairs
  logic         pair_valid;
  logic [23:0]  pair_data;
  logic [5:0]   pair_index;
  logic [6:0]   pair_line;
  logic         row_tag_valid;
  logic [11:0]  row_tag_frame;
  logic         row_tag_bad;
  logic         row_tag_settings;

  // Partitions
  logic [3:0]   win_valid;
  logic [3:0]   win_sol;
  logic [3:0]   win_sow;
  logic [95:0]  win_data;
  logic [19:0]  cfg_region;
  logic [39:0]  cfg_carrier;
  logic [3:0]   fld_request;
  logic [3:0]   fld_grant;
  logic [3:0]   fld_valid;
  logic [3:0]   fld_last;
  logic [127:0] fld_data;
  logic [3:0]   part_done;
  logic [15:0]  part_fail;

  // Weights memory
  logic         weights_enable;
  logic         weights_write;
  logic [8:0]   weights_address;
  logic [31:0]  weights_write_data;
  logic [31:0]  weights_read_data;
  logic         host_request;
  logic         host_write;
  logic [8:0]   host_address;
  logic [31:0]  host_write_data;
  logic         host_ack;
  logic [31:0]  host_read_data;

  // Records
  logic         rec_start;
  logic [21:0]  rec_x;
  logic [21:0]  rec_y;
  logic [4:0]   rec_peak_u;
  logic [4:0]   rec_peak_v;
  logic [4:0]   rec_carrier_u;
  logic [4:0]   rec_carrier_v;
  logic [20:0]  rec_den;
  logic [19:0]  rec_numx;
  logic [19:0]  rec_numy;
  logic [31:0]  rec_peak_m;
  logic [3:0]   rec_channel;
  logic [11:0]  rec_frame;
  logic [5:0]   rec_flags;
  logic         rec_done;
  logic         cordic_valid;
  logic [15:0]  cordic_piston;
  logic [15:0]  cordic_magnitude;
  logic         tilt_done;
  logic [15:0]  tilt_x;
  logic [15:0]  tilt_y;

  // Results memory
  logic         results_enable_a;
  logic         results_write_a;
  logic [7:0]   results_address_a;
  logic [31:0]  results_write_data_a;
  logic [31:0]  results_read_data_a;
  logic         results_enable_b;
  logic [7:0]   results_address_b;
  logic [31:0]  results_read_data_b;
  logic         portb_clk;
  logic [2:0]   taken_gray;
  logic [2:0]   completed_gray;
  logic [2:0]   slot_completed;
  logic [2:0]   slot_taken;
  logic [2:0]   slot_sent;
  logic [11:0]  last_frame;
  logic         pipeline_idle;

  // Register crossing
  logic         reg_request;
  logic         reg_write;
  logic [11:0]  reg_address;
  logic [31:0]  reg_write_data;
  logic         reg_ack;
  logic [31:0]  reg_read_data;

  // BIST control
  logic         apb_bist_start;
  logic         tap_bist_request;
  logic         tap_bist_request_seen;
  logic         camera_hold;
  logic         bist_flush;
  logic         weight_update_set;
  logic         portb_block;
  logic         portb_blocked;
  logic         portb_select;
  logic         portb_select_seen;
  logic         bist_run;
  logic         part_bist_start;
  logic         bist_done;
  logic         bist_busy;
  logic [17:0]  bist_fail;

  // ---------------------------------------------------------------
  // Camera path
  // ---------------------------------------------------------------
  pixel_capture u_capture (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .pix_frame        (pix_frame),
    .pix_line         (pix_line),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .ctrl_enable      (ctrl_enable),
    .camera_hold      (camera_hold),
    .settings_index   (settings_index),
    .frame_accepted   (frame_accepted),
    .frame_refused    (frame_refused),
    .frame_error      (frame_error),
    .extra_line       (extra_line),
    .framer_idle      (framer_idle),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .pair_index       (pair_index),
    .pair_line        (pair_line),
    .row_tag_valid    (row_tag_valid),
    .row_tag_frame    (row_tag_frame),
    .row_tag_bad      (row_tag_bad),
    .row_tag_settings (row_tag_settings)
  );

  window_router u_router (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .pair_valid         (pair_valid),
    .pair_data          (pair_data),
    .pair_index         (pair_index),
    .pair_line          (pair_line),
    .committed_region   (committed_region),
    .committed_carriers (committed_carriers),
    .win_valid          (win_valid),
    .win_sol            (win_sol),
    .win_sow            (win_sow),
    .win_data           (win_data),
    .cfg_region         (cfg_region),
    .cfg_carrier        (cfg_carrier)
  );

  // ---------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------
  // The partition is hardened with its own default twiddle width, so it
  // takes no parameter here
  hpe_part u_part0 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:0]),
    .scan_out    (scan_out[19:0]),
    .win_valid   (win_valid[0]),
    .win_sol     (win_sol[0]),
    .win_sow     (win_sow[0]),
    .win_data    (win_data[23:0]),
    .cfg_region  (cfg_region),
    .cfg_carrier (cfg_carrier[9:0]),
    .fld_request (fld_request[0]),
    .fld_grant   (fld_grant[0]),
    .fld_valid   (fld_valid[0]),
    .fld_last    (fld_last[0]),
    .fld_data    (fld_data[31:0]),
    .bist_start  (part_bist_start),
    .bist_done   (part_done[0]),
    .bist_fail   (part_fail[3:0])
  );

  hpe_part u_part1 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:20]),
    .scan_out    (scan_out[39:20]),
    .win_valid   (win_valid[1]),
    .win_sol     (win_sol[1]),
    .win_sow     (win_sow[1]),
    .win_data    (win_data[47:24]),
    .cfg_region  (cfg_region),
    .cfg_carrier (cfg_carrier[19:10]),
    .fld_request (fld_request[1]),
    .fld_grant   (fld_grant[1]),
    .fld_valid   (fld_valid[1]),
    .fld_last    (fld_last[1]),
    .fld_data    (fld_data[63:32]),
    .bist_start  (part_bist_start),
    .bist_done   (part_done[1]),
    .bist_fail   (part_fail[7:4])
  );

  hpe_part u_part2 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[59:40]),
    .scan_out    (scan_out[59:40]),
    .win_valid   (win_valid[2]),
    .win_sol     (win_sol[2]),
    .win_sow     (win_sow[2]),
    .win_data    (win_data[71:48]),
    .cfg_region  (cfg_region),
    .cfg_carrier (cfg_carrier[29:20]),
    .fld_request (fld_request[2]),
    .fld_grant   (fld_grant[2]),
    .fld_valid   (fld_valid[2]),
    .fld_last    (fld_last[2]),
    .fld_data    (fld_data[95:64]),
    .bist_start  (part_bist_start),
    .bist_done   (part_done[2]),
    .bist_fail   (part_fail[11:8])
  );

  hpe_part u_part3 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[79:60]),
    .scan_out    (scan_out[79:60]),
    .win_valid   (win_valid[3]),
    .win_sol     (win_sol[3]),
    .win_sow     (win_sow[3]),
    .win_data    (win_data[95:72]),
    .cfg_region  (cfg_region),
    .cfg_carrier (cfg_carrier[39:30]),
    .fld_request (fld_request[3]),
    .fld_grant   (fld_grant[3]),
    .fld_valid   (fld_valid[3]),
    .fld_last    (fld_last[3]),
    .fld_data    (fld_data[127:96]),
    .bist_start  (part_bist_start),
    .bist_done   (part_done[3]),
    .bist_fail   (part_fail[15:12])
  );

  // ---------------------------------------------------------------
  // Combine, phase and tilt
  // ---------------------------------------------------------------
  field_combine u_combine (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .test_mode          (test_mode),
    .fld_request        (fld_request),
    .fld_valid          (fld_valid),
    .fld_last           (fld_last),
    .fld_data           (fld_data),
    .fld_grant          (fld_grant),
    .row_tag_valid      (row_tag_valid),
    .row_tag_frame      (row_tag_frame),
    .row_tag_bad        (row_tag_bad),
    .row_tag_settings   (row_tag_settings),
    .weight_update      (weight_update),
    .weights_enable     (weights_enable),
    .weights_write      (weights_write),
    .weights_address    (weights_address),
    .weights_write_data (weights_write_data),
    .weights_read_data  (weights_read_data),
    .host_request       (host_request),
    .host_write         (host_write),
    .host_address       (host_address),
    .host_write_data    (host_write_data),
    .host_ack           (host_ack),
    .host_read_data     (host_read_data),
    .rec_start          (rec_start),
    .rec_x              (rec_x),
    .rec_y              (rec_y),
    .rec_peak_u         (rec_peak_u),
    .rec_peak_v         (rec_peak_v),
    .rec_carrier_u      (rec_carrier_u),
    .rec_carrier_v      (rec_carrier_v),
    .rec_den            (rec_den),
    .rec_numx           (rec_numx),
    .rec_numy           (rec_numy),
    .rec_peak_m         (rec_peak_m),
    .rec_channel        (rec_channel),
    .rec_frame          (rec_frame),
    .rec_flags          (rec_flags),
    .rec_done           (rec_done),
    /* verilator lint_off PINCONNECTEMPTY */
    .combine_idle       ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  phase_cordic u_cordic (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .test_mode     (test_mode),
    .in_valid      (rec_start),
    .in_x          (rec_x),
    .in_y          (rec_y),
    .out_valid     (cordic_valid),
    .out_piston    (cordic_piston),
    .out_magnitude (cordic_magnitude)
  );

  tilt_unit u_tilt (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .start     (rec_start),
    .peak_u    (rec_peak_u),
    .peak_v    (rec_peak_v),
    .carrier_u (rec_carrier_u),
    .carrier_v (rec_carrier_v),
    .den       (rec_den),
    .numx      (rec_numx),
    .numy      (rec_numy),
    .done      (tilt_done),
    .tilt_x    (tilt_x),
    .tilt_y    (tilt_y)
  );

  // ---------------------------------------------------------------
  // Results store and stream
  // ---------------------------------------------------------------
  logic        slot_available;
  logic [1:0]  slot_index;
  logic        slot_read_done;
  logic        stream_read_request;
  logic [7:0]  stream_read_address;
  logic        stream_read_accept;
  logic        stream_read_valid;
  logic [31:0] stream_read_data;
  logic        packet_sent;

  result_store u_store (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .frame_accepted      (frame_accepted),
    .framer_idle         (framer_idle),
    .camera_hold         (camera_hold),
    .bist_flush          (bist_flush),
    .rec_start           (rec_start),
    .rec_frame           (rec_frame),
    .rec_channel         (rec_channel),
    .rec_flags           (rec_flags),
    .rec_peak_u          (rec_peak_u),
    .rec_peak_v          (rec_peak_v),
    .rec_peak_m          (rec_peak_m),
    .cordic_valid        (cordic_valid),
    .piston              (cordic_piston),
    .magnitude           (cordic_magnitude),
    .tilt_done           (tilt_done),
    .tilt_x              (tilt_x),
    .tilt_y              (tilt_y),
    .rec_done            (rec_done),
    .results_enable      (results_enable_a),
    .results_write       (results_write_a),
    .results_address     (results_address_a),
    .results_write_data  (results_write_data_a),
    .results_read_data   (results_read_data_a),
    .slot_available      (slot_available),
    .slot_index          (slot_index),
    .slot_read_done      (slot_read_done),
    .stream_read_request (stream_read_request),
    .stream_read_address (stream_read_address),
    .stream_read_accept  (stream_read_accept),
    .stream_read_valid   (stream_read_valid),
    .stream_read_data    (stream_read_data),
    .packet_sent         (packet_sent),
    .slot_taken          (slot_taken),
    .slot_completed      (slot_completed),
    .slot_sent           (slot_sent),
    .taken_gray          (taken_gray),
    .completed_gray      (completed_gray),
    .last_frame          (last_frame),
    .frame_dropped       (frame_dropped),
    .pipeline_idle       (pipeline_idle)
  );

  axis_streamer u_stream (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .test_mode           (test_mode),
    .axis_tdata          (axis_tdata),
    .axis_tvalid         (axis_tvalid),
    .axis_tlast          (axis_tlast),
    .axis_tready         (axis_tready),
    .slot_available      (slot_available),
    .slot_index          (slot_index),
    .slot_read_done      (slot_read_done),
    .stream_read_request (stream_read_request),
    .stream_read_address (stream_read_address),
    .stream_read_accept  (stream_read_accept),
    .stream_read_valid   (stream_read_valid),
    .stream_read_data    (stream_read_data),
    .packet_sent         (packet_sent),
    .bist_flush          (bist_flush)
  );

  // ---------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------
  logic        weights_bist_enable;
  logic        weights_bist_men;
  logic        weights_bist_write;
  logic        weights_bist_read;
  logic [8:0]  weights_bist_address;
  logic [31:0] weights_bist_write_data;
  logic [31:0] weights_captured;
  logic        weights_bist_done;
  logic        weights_bist_fail;

  sram_sp_512x32 u_weights (
    .clk             (clk),
    .enable          (weights_enable),
    .write           (weights_write),
    .address         (weights_address),
    .write_data      (weights_write_data),
    .read_data       (weights_read_data),
    .bist_enable     (weights_bist_enable),
    .bist_men        (weights_bist_men),
    .bist_write      (weights_bist_write),
    .bist_read       (weights_bist_read),
    .bist_address    (weights_bist_address),
    .bist_write_data (weights_bist_write_data)
  );

  logic        results_bist_enable;
  logic        results_bist_men;
  logic        results_bist_write;
  logic        results_bist_read;
  logic [7:0]  results_bist_address;
  logic [31:0] results_bist_write_data;
  logic [31:0] results_captured_a;
  logic [31:0] results_captured_b;
  logic        results_bist_done;
  logic        results_bist_fail;
  logic        results_start;
  logic        results_pass_b;
  logic        weights_start;

  // One engine tests port A, then port B, so the two ports never meet
  sram_dp_256x32 u_results (
    .clk_a             (clk),
    .enable_a          (results_enable_a),
    .write_a           (results_write_a),
    .address_a         (results_address_a),
    .write_data_a      (results_write_data_a),
    .read_data_a       (results_read_data_a),
    .clk_b             (portb_clk),
    .enable_b          (results_enable_b),
    .address_b         (results_address_b),
    .read_data_b       (results_read_data_b),
    .bist_enable_a     (results_bist_enable & ~results_pass_b),
    .bist_men_a        (results_bist_men & ~results_pass_b),
    .bist_write_a      (results_bist_write & ~results_pass_b),
    .bist_read_a       (results_bist_read & ~results_pass_b),
    .bist_address_a    (results_bist_address),
    .bist_write_data_a (results_bist_write_data),
    .bist_enable_b     (results_bist_enable & results_pass_b),
    .bist_men_b        (results_bist_men & results_pass_b),
    .bist_write_b      (results_bist_write & results_pass_b),
    .bist_read_b       (results_bist_read & results_pass_b),
    .bist_address_b    (results_bist_address),
    .bist_write_data_b (results_bist_write_data)
  );

  clock_mux u_portb_clock (
    .clk0      (apb_pclk),
    .rst0_n    (apb_rst_n),
    .clk1      (clk),
    .rst1_n    (clk_rst_n),
    .select    (portb_select),
    .test_mode (test_mode),
    .clk_out   (portb_clk)
  );

  // ---------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------
  mbist_engine #(
    .NUM_PORTS    (1),
    .ADDR_WIDTH   (9),
    .DEPTH        (512),
    .READ_LATENCY (2)
  ) u_mbist_weights (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .start          (weights_start),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy           (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done           (weights_bist_done),
    .fail           (weights_bist_fail),
    .mem_enable     (weights_bist_enable),
    .mem_men        (weights_bist_men),
    .mem_write      (weights_bist_write),
    .mem_read       (weights_bist_read),
    .mem_address    (weights_bist_address),
    .mem_write_data (weights_bist_write_data),
    .mem_read_data  (weights_captured)
  );

  mbist_engine #(
    .NUM_PORTS    (1),
    .ADDR_WIDTH   (8),
    .DEPTH        (256),
    .READ_LATENCY (2)
  ) u_mbist_results (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .start          (results_start),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy           (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done           (results_bist_done),
    .fail           (results_bist_fail),
    .mem_enable     (results_bist_enable),
    .mem_men        (results_bist_men),
    .mem_write      (results_bist_write),
    .mem_read       (results_bist_read),
    .mem_address    (results_bist_address),
    .mem_write_data (results_bist_write_data),
    .mem_read_data  (results_pass_b ? results_captured_b : results_captured_a)
  );

  bist_capture u_capture_weights (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .enable    (bist_run),
    .test_mode (test_mode),
    .read_data (weights_read_data),
    .captured  (weights_captured)
  );

  bist_capture u_capture_results_a (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .enable    (bist_run),
    .test_mode (test_mode),
    .read_data (results_read_data_a),
    .captured  (results_captured_a)
  );

  // Port B runs on clk through the multiplexer while BIST holds it
  bist_capture u_capture_results_b (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .enable    (bist_run),
    .test_mode (test_mode),
    .read_data (results_read_data_b),
    .captured  (results_captured_b)
  );

  bist_sequencer u_bist (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .apb_rst_n         (apb_rst_n),
    .apb_start         (apb_bist_start),
    .tap_request       (tap_bist_request),
    .tap_request_seen  (tap_bist_request_seen),
    .camera_hold       (camera_hold),
    .pipeline_idle     (pipeline_idle),
    .bist_flush        (bist_flush),
    .weight_update_set (weight_update_set),
    .portb_block       (portb_block),
    .portb_blocked     (portb_blocked),
    .portb_select      (portb_select),
    .portb_select_seen (portb_select_seen),
    .run               (bist_run),
    .weights_start     (weights_start),
    .weights_done      (weights_bist_done),
    .weights_fail      (weights_bist_fail),
    .results_start     (results_start),
    .results_pass_b    (results_pass_b),
    .results_done      (results_bist_done),
    .results_fail      (results_bist_fail),
    .part_start        (part_bist_start),
    .part_done         (part_done),
    .part_fail         (part_fail),
    .status_done       (bist_done),
    .status_busy       (bist_busy),
    .status_fail       (bist_fail)
  );

  // ---------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------
  apb_bridge u_apb (
    .apb_pclk            (apb_pclk),
    .apb_rst_n           (apb_rst_n),
    .test_mode           (test_mode),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .results_enable_b    (results_enable_b),
    .results_address_b   (results_address_b),
    .results_read_data_b (results_read_data_b),
    .taken_gray          (taken_gray),
    .completed_gray      (completed_gray),
    .portb_block         (portb_block),
    .portb_blocked       (portb_blocked),
    .portb_select        (portb_select),
    .portb_select_seen   (portb_select_seen),
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .reg_request         (reg_request),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_ack             (reg_ack),
    .reg_read_data       (reg_read_data)
  );

  reg_file u_regs (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_ack           (reg_ack),
    .reg_read_data     (reg_read_data),
    .ctrl_enable       (ctrl_enable),
    .weight_update     (weight_update),
    .region            (committed_region),
    .carriers          (committed_carriers),
    .settings_index    (settings_index),
    .frame_accepted    (frame_accepted),
    .frame_refused     (frame_refused),
    .frame_error       (frame_error),
    .extra_line        (extra_line),
    .frame_dropped     (frame_dropped),
    .slot_completed    (slot_completed),
    .slot_taken        (slot_taken),
    .slot_sent         (slot_sent),
    .last_frame        (last_frame),
    .bist_start        (apb_bist_start),
    .weight_update_set (weight_update_set),
    .bist_done         (bist_done),
    .bist_busy         (bist_busy),
    .bist_fail         (bist_fail),
    .host_request      (host_request),
    .host_write        (host_write),
    .host_address      (host_address),
    .host_write_data   (host_write_data),
    .host_ack          (host_ack),
    .host_read_data    (host_read_data)
  );

  // ---------------------------------------------------------------
  // JTAG
  // ---------------------------------------------------------------
  jtag_tap #(
    .IDCODE (IDCODE)
  ) u_tap (
    .tck               (jtag_tck),
    .tap_rst_n         (tap_rst_n),
    .tms               (jtag_tms),
    .tdi               (jtag_tdi),
    .tdo               (jtag_tdo),
    .tdo_en            (jtag_tdo_en),
    .bist_request      (tap_bist_request),
    .bist_request_seen (tap_bist_request_seen),
    .bist_done         (bist_done),
    .bist_busy         (bist_busy),
    .bist_fail         (bist_fail)
  );

endmodule
