// ---------------------------------------------------------------
// field_combine_tb.sv : combine, CORDIC and tilt against the model
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module field_combine_tb;

  localparam int FRAMES        = 10;
  localparam int BEATS         = 69;
  localparam int ROW_PERIOD    = 700;
  localparam int PART_LATENCY  = 3;
  localparam int WATCHDOG      = 200000;

  // ---------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------

  real  period_ns = 8.47;
  logic clk       = 1'b0;
  logic rst_n     = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------

  logic [31:0] weights [512];
  logic [31:0] streams [FRAMES*16*BEATS];
  logic [15:0] tags    [FRAMES*4];
  logic [31:0] expect_words [FRAMES*64];

  initial begin
    $readmemh("tests/cases/topdp/weights.hex", weights);
    $readmemh("tests/cases/topdp/streams.hex", streams);
    $readmemh("tests/cases/topdp/tags.hex", tags);
    $readmemh("tests/cases/topdp/expect.hex", expect_words);
  end

  // ---------------------------------------------------------------
  // Devices under test
  // ---------------------------------------------------------------

  logic [3:0]   fld_request = '0;
  logic [3:0]   fld_valid   = '0;
  logic [3:0]   fld_last    = '0;
  logic [127:0] fld_data    = '0;
  logic [3:0]   fld_grant;

  logic         row_tag_valid    = 1'b0;
  logic [11:0]  row_tag_frame    = '0;
  logic         row_tag_bad      = 1'b0;
  logic         row_tag_settings = 1'b0;
  logic         weight_update    = 1'b0;

  logic         weights_enable;
  logic         weights_write;
  logic [8:0]   weights_address;
  logic [31:0]  weights_write_data;
  logic [31:0]  weights_read_data;

  logic         host_request    = 1'b0;
  logic         host_write      = 1'b0;
  logic [8:0]   host_address    = '0;
  logic [31:0]  host_write_data = '0;
  logic         host_ack;
  logic [31:0]  host_read_data;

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
  logic         combine_idle;

  logic         cordic_valid;
  logic [15:0]  piston;
  logic [15:0]  magnitude;
  logic         tilt_done;
  logic [15:0]  tilt_x;
  logic [15:0]  tilt_y;

  logic         frame_accepted = 1'b0;
  logic         slot_read_done = 1'b0;
  logic         packet_sent    = 1'b0;
  logic         results_enable;
  logic         results_write;
  logic [7:0]   results_address;
  logic [31:0]  results_write_data;
  logic         slot_available;
  logic [1:0]   slot_index;
  logic         stream_read_accept;
  logic         stream_read_valid;
  logic [31:0]  stream_read_data;
  logic [2:0]   slot_taken;
  logic [2:0]   slot_completed;
  logic [2:0]   slot_sent;
  logic [2:0]   taken_gray;
  logic [2:0]   completed_gray;
  logic [11:0]  last_frame;
  logic         frame_dropped;
  logic         pipeline_idle;

  field_combine u_combine (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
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
    .combine_idle       (combine_idle)
  );

  sram_sp_512x32 u_weights (
    .clk             (clk),
    .enable          (weights_enable),
    .write           (weights_write),
    .address         (weights_address),
    .write_data      (weights_write_data),
    .read_data       (weights_read_data),
    .bist_enable     (1'b0),
    .bist_men        (1'b0),
    .bist_write      (1'b0),
    .bist_read       (1'b0),
    .bist_address    (9'd0),
    .bist_write_data (32'd0)
  );

  phase_cordic u_cordic (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .in_valid      (rec_start),
    .in_x          (rec_x),
    .in_y          (rec_y),
    .out_valid     (cordic_valid),
    .out_piston    (piston),
    .out_magnitude (magnitude)
  );

  tilt_unit u_tilt (
    .clk       (clk),
    .rst_n     (rst_n),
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

  result_store u_store (
    .clk                 (clk),
    .rst_n               (rst_n),
    .frame_accepted      (frame_accepted),
    .framer_idle         (1'b1),
    .camera_hold         (1'b0),
    .bist_flush          (1'b0),
    .rec_start           (rec_start),
    .rec_frame           (rec_frame),
    .rec_channel         (rec_channel),
    .rec_flags           (rec_flags),
    .rec_peak_u          (rec_peak_u),
    .rec_peak_v          (rec_peak_v),
    .rec_peak_m          (rec_peak_m),
    .cordic_valid        (cordic_valid),
    .piston              (piston),
    .magnitude           (magnitude),
    .tilt_done           (tilt_done),
    .tilt_x              (tilt_x),
    .tilt_y              (tilt_y),
    .rec_done            (rec_done),
    .results_enable      (results_enable),
    .results_write       (results_write),
    .results_address     (results_address),
    .results_write_data  (results_write_data),
    .results_read_data   (32'd0),
    .slot_available      (slot_available),
    .slot_index          (slot_index),
    .slot_read_done      (slot_read_done),
    .stream_read_request (1'b0),
    .stream_read_address (8'd0),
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

  // ---------------------------------------------------------------
  // Error count and watchdog
  // ---------------------------------------------------------------

  // Stimulus changes 1 ns after the edge, clear of every flip-flop's sample
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  int errors     = 0;
  int host_reads = 0;
  bit traffic_on = 1'b0;

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("watchdog: no finish after %0d cycles", WATCHDOG);
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------
  // Host accesses
  // ---------------------------------------------------------------

  task automatic host_access(input logic write, input logic [8:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    host_request    <= 1'b1;
    host_write      <= write;
    host_address    <= address;
    host_write_data <= data;
    do tick(); while (!host_ack);
    read_data = host_read_data;
    host_request <= 1'b0;
    tick();
  endtask

  // ---------------------------------------------------------------
  // Partition models
  // ---------------------------------------------------------------

  // Each model registers the grant at its pin and starts beat 0 a fixed
  // number of cycles later, as the partition does.
  int ready_time [4][FRAMES*4];
  int request_time [4];
  int worst_wait = 0;
  int grant_time [4];
  logic [3:0] grant_pin = '0;

  always @(posedge clk) begin
    grant_pin <= fld_grant;
  end

  for (genvar c = 0; c < 4; c++) begin : g_part
    initial begin
      wait (traffic_on);
      for (int w = 0; w < FRAMES * 4; w++) begin
        while (cycle < ready_time[c][w]) tick();
        fld_request[c] <= 1'b1;
        request_time[c] = cycle;
        do tick(); while (!grant_pin[c]);
        if (cycle - request_time[c] > worst_wait) begin
          worst_wait = cycle - request_time[c];
        end
        repeat (PART_LATENCY - 1) tick();
        for (int b = 0; b < BEATS; b++) begin
          tick();
          fld_request[c]          <= 1'b0;
          fld_valid[c]            <= 1'b1;
          fld_last[c]             <= (b == BEATS - 1);
          fld_data[32*c +: 32]    <= streams[((w * 4) + c) * BEATS + b];
        end
        tick();
        fld_valid[c] <= 1'b0;
        fld_last[c]  <= 1'b0;
        fld_data[32*c +: 32] <= 32'hdead_beef;
      end
    end
  end

  // ---------------------------------------------------------------
  // Record checks
  // ---------------------------------------------------------------

  logic [31:0] slot_words [256];
  int frames_checked = 0;
  int worst_grant_to_record = 0;
  logic [2:0] completed_seen = '0;

  always @(posedge clk) begin
    if (results_enable && results_write) begin
      slot_words[results_address] = results_write_data;
    end
    for (int c = 0; c < 4; c++) begin
      if (fld_grant[c]) begin
        grant_time[c] = cycle;
      end
    end
    if (results_enable && results_write && (results_address[1:0] == 2'd3)) begin
      if (cycle - grant_time[results_address[3:2]] > worst_grant_to_record) begin
        worst_grant_to_record = cycle - grant_time[results_address[3:2]];
      end
    end
  end

  initial begin
    @(posedge rst_n);
    forever begin
      tick();
      if (slot_completed != completed_seen) begin
        for (int i = 0; i < 64; i++) begin
          if (slot_words[64 * completed_seen[1:0] + i] !== expect_words[64 * frames_checked + i]) begin
            errors++;
            $display("frame %0d word %0d: got %08x, expected %08x", frames_checked, i,
                     slot_words[64 * completed_seen[1:0] + i], expect_words[64 * frames_checked + i]);
          end
        end
        frames_checked++;
        completed_seen = completed_seen + 3'd1;
        slot_read_done <= 1'b1;
        packet_sent    <= 1'b1;
        tick();
        slot_read_done <= 1'b0;
        packet_sent    <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Host traffic during streams
  // ---------------------------------------------------------------

  initial begin
    logic [31:0] data;
    logic [8:0]  address;
    wait (traffic_on);
    while (traffic_on) begin
      address = 9'($urandom_range(0, 511));
      host_access(1'b0, address, 32'd0, data);
      host_reads++;
      if (data !== weights[address]) begin
        errors++;
        $display("host read %0d during combine: got %08x, expected %08x", address, data, weights[address]);
      end
      repeat ($urandom_range(0, 20)) tick();
    end
  end

  // ---------------------------------------------------------------
  // Four requests in one cycle
  // ---------------------------------------------------------------

  // With +same_cycle every partition requests in the same cycle of each
  // row, so the grants must come in partition order and the last one
  // within three lane periods of 76 cycles.
  localparam int WAIT_BOUND = 228;

  bit         same_cycle = 1'b0;
  int         rise_time [4];
  int         order_wait [4];
  int         same_cycle_rows = 0;
  int         same_cycle_worst = 0;
  logic [1:0] next_grant = '0;
  logic [3:0] request_seen = '0;

  initial begin
    same_cycle = $test$plusargs("same_cycle");
  end

  always @(posedge clk) begin
    if (same_cycle && rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if (fld_request[c] && !request_seen[c]) begin
          rise_time[c] = cycle;
        end
      end
      request_seen <= fld_request;

      if (fld_grant != 4'd0) begin
        if (fld_grant != (4'b0001 << next_grant)) begin
          errors++;
          $display("cycle %0d: grant %b, expected partition %0d next", cycle, fld_grant, next_grant);
        end
        for (int c = 0; c < 4; c++) begin
          if (fld_grant[c]) begin
            order_wait[c] = cycle - rise_time[c];
            if (order_wait[c] > same_cycle_worst) begin
              same_cycle_worst = order_wait[c];
            end
            if (order_wait[c] > WAIT_BOUND) begin
              errors++;
              $display("cycle %0d: partition %0d waited %0d cycles, bound %0d", cycle, c, order_wait[c],
                       WAIT_BOUND);
            end
          end
        end
        if (next_grant == 2'd3) begin
          if ((rise_time[1] != rise_time[0]) || (rise_time[2] != rise_time[0]) || (rise_time[3] != rise_time[0])) begin
            errors++;
            $display("cycle %0d: requests of the row rose at %0d, %0d, %0d and %0d", cycle, rise_time[0],
                     rise_time[1], rise_time[2], rise_time[3]);
          end
          same_cycle_rows++;
        end
        next_grant <= next_grant + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  initial begin
    logic [31:0] data;
    int start;

    repeat (5) tick();
    rst_n <= 1'b1;
    repeat (3) tick();

    $display("reset done at %0d", cycle);
    // Weights through the host port, then a read-back
    for (int a = 0; a < 512; a++) begin
      host_access(1'b1, 9'(a), weights[a], data);
    end
    for (int a = 0; a < 512; a += 37) begin
      host_access(1'b0, 9'(a), 32'd0, data);
      if (data !== weights[a]) begin
        errors++;
        $display("weight %0d read back %08x, expected %08x", a, data, weights[a]);
      end
    end

    $display("weights loaded at %0d", cycle);
    // Rows with request times spread over the partitions
    start = cycle + 20;
    for (int w = 0; w < FRAMES * 4; w++) begin
      for (int c = 0; c < 4; c++) begin
        if (same_cycle) begin
          ready_time[c][w] = start + w * ROW_PERIOD;
        end else begin
          ready_time[c][w] = start + w * ROW_PERIOD + 16 * c + ((w % 3 == 1) ? 40 * (3 - c) : 0);
        end
      end
    end
    traffic_on = 1'b1;

    for (int w = 0; w < FRAMES * 4; w++) begin
      while (cycle < start + w * ROW_PERIOD - 10) tick();
      frame_accepted   <= (w % 4 == 0);
      row_tag_valid    <= 1'b1;
      row_tag_frame    <= tags[w][13:2];
      row_tag_bad      <= tags[w][1];
      row_tag_settings <= tags[w][0];
      weight_update    <= tags[w][14];
      tick();
      frame_accepted <= 1'b0;
      row_tag_valid  <= 1'b0;
    end

    while (frames_checked < FRAMES && cycle < start + (FRAMES * 4 + 2) * ROW_PERIOD) tick();
    traffic_on = 1'b0;
    repeat (50) tick();

    if (frames_checked != FRAMES) begin
      errors++;
      $display("%0d of %0d frames completed", frames_checked, FRAMES);
    end
    if (host_reads < 10) begin
      errors++;
      $display("only %0d host reads ran during the combine", host_reads);
    end
    $display("worst grant wait %0d cycles, grant to last record word %0d cycles, %0d host reads",
             worst_wait, worst_grant_to_record, host_reads);
    $display("FIGURE grant_wait_cycles %0d", worst_wait);
    $display("FIGURE grant_to_record_cycles %0d", worst_grant_to_record);
    if (same_cycle) begin
      if (same_cycle_rows != FRAMES * 4) begin
        errors++;
        $display("%0d of %0d rows granted with four requests in one cycle", same_cycle_rows, FRAMES * 4);
      end
      $display("FIGURE same_cycle_rows %0d", same_cycle_rows);
      $display("FIGURE same_cycle_grant_wait_cycles %0d", same_cycle_worst);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
