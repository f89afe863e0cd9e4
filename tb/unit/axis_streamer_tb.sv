// ---------------------------------------------------------------
// axis_streamer_tb.sv : result slots and packets under backpressure
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module axis_streamer_tb;

  localparam int WATCHDOG = 300000;
  localparam int MAX_FRAMES = 128;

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
  // Devices under test
  // ---------------------------------------------------------------

  logic        frame_accepted = 1'b0;
  logic        camera_hold    = 1'b0;
  logic        bist_flush     = 1'b0;
  logic        rec_start      = 1'b0;
  logic [11:0] rec_frame      = '0;
  logic [3:0]  rec_channel    = '0;
  logic [5:0]  rec_flags      = '0;
  logic [4:0]  rec_peak_u     = '0;
  logic [4:0]  rec_peak_v     = '0;
  logic [31:0] rec_peak_m     = '0;
  logic        cordic_valid   = 1'b0;
  logic [15:0] piston         = '0;
  logic [15:0] magnitude      = '0;
  logic        tilt_done      = 1'b0;
  logic [15:0] tilt_x         = '0;
  logic [15:0] tilt_y         = '0;
  logic        rec_done;

  logic        results_enable;
  logic        results_write;
  logic [7:0]  results_address;
  logic [31:0] results_write_data;
  logic [31:0] results_read_data;
  logic [31:0] port_b_data;

  logic        slot_available;
  logic [1:0]  slot_index;
  logic        slot_read_done;
  logic        stream_read_request;
  logic [7:0]  stream_read_address;
  logic        stream_read_accept;
  logic        stream_read_valid;
  logic [31:0] stream_read_data;
  logic        packet_sent;
  logic [2:0]  slot_taken;
  logic [2:0]  slot_completed;
  logic [2:0]  slot_sent;
  logic [2:0]  taken_gray;
  logic [2:0]  completed_gray;
  logic [11:0] last_frame;
  logic        frame_dropped;
  logic        pipeline_idle;

  logic [31:0] axis_tdata;
  logic        axis_tvalid;
  logic        axis_tlast;
  logic        axis_tready = 1'b0;

  result_store u_store (
    .clk                 (clk),
    .rst_n               (rst_n),
    .frame_accepted      (frame_accepted),
    .framer_idle         (1'b1),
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
    .results_read_data   (results_read_data),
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

  sram_dp_256x32 u_results (
    .clk_a             (clk),
    .enable_a          (results_enable),
    .write_a           (results_write),
    .address_a         (results_address),
    .write_data_a      (results_write_data),
    .read_data_a       (results_read_data),
    .clk_b             (clk),
    .enable_b          (1'b0),
    .address_b         (8'd0),
    .read_data_b       (port_b_data),
    .bist_enable_a     (1'b0),
    .bist_men_a        (1'b0),
    .bist_write_a      (1'b0),
    .bist_read_a       (1'b0),
    .bist_address_a    (8'd0),
    .bist_write_data_a (32'd0),
    .bist_enable_b     (1'b0),
    .bist_men_b        (1'b0),
    .bist_write_b      (1'b0),
    .bist_read_b       (1'b0),
    .bist_address_b    (8'd0),
    .bist_write_data_b (32'd0)
  );

  axis_streamer u_stream (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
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
  // Errors and watchdog
  // ---------------------------------------------------------------

  int errors = 0;

  // Stimulus changes 1 ns after the edge, clear of every flip-flop's sample
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("cycle %0d: %s", cycle, message);
  endtask

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("watchdog: no finish after %0d cycles", WATCHDOG);
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------
  // Expected packets
  // ---------------------------------------------------------------

  logic [31:0] expected [MAX_FRAMES][64];
  int          packets_expected = 0;
  int          packets_received = 0;
  int          word_received    = 0;
  int          filler_from      = 64;
  int          dropped_seen     = 0;

  int records_done   = 0;
  int records_before = 0;

  always @(posedge clk) begin
    if (frame_dropped) begin
      dropped_seen <= dropped_seen + 1;
    end
    if (rec_done) begin
      records_done <= records_done + 1;
    end
  end

  // ---------------------------------------------------------------
  // Record writer
  // ---------------------------------------------------------------

  task automatic write_frame(input bit expect_slot, input int hold_at = -1);
    int packet;
    int dropped_before;
    packet         = packets_expected;
    dropped_before = dropped_seen;
    tick();
    frame_accepted <= 1'b1;
    tick();
    frame_accepted <= 1'b0;
    repeat (3) tick();
    if ((dropped_seen != dropped_before) == expect_slot) begin
      fail($sformatf("frame %0d dropped %0d, expected %0d", packet, dropped_seen - dropped_before, !expect_slot));
    end
    if (dropped_seen == dropped_before) begin
      packets_expected++;
    end
    for (int ch = 0; ch < 16; ch++) begin
      if (ch == hold_at) begin
        camera_hold <= 1'b1;
        packets_expected--;
        dropped_before = dropped_seen;
      end
      rec_frame   <= 12'(packet);
      rec_channel <= 4'(ch);
      rec_flags   <= 6'($urandom);
      rec_peak_u  <= 5'($urandom);
      rec_peak_v  <= 5'($urandom);
      rec_peak_m  <= $urandom;
      rec_start   <= 1'b1;
      tick();
      rec_start    <= 1'b0;
      piston       <= 16'($urandom);
      magnitude    <= 16'($urandom);
      cordic_valid <= 1'b1;
      tick();
      cordic_valid <= 1'b0;
      repeat ($urandom_range(0, 3)) tick();
      tilt_x    <= 16'($urandom);
      tilt_y    <= 16'($urandom);
      tilt_done <= 1'b1;
      tick();
      tilt_done <= 1'b0;
      if (packet < MAX_FRAMES) begin
        expected[packet][4*ch]     = {magnitude, piston};
        expected[packet][4*ch + 1] = {tilt_y, tilt_x};
        expected[packet][4*ch + 2] = {rec_frame, rec_channel, rec_flags, rec_peak_v, rec_peak_u};
        expected[packet][4*ch + 3] = rec_peak_m;
      end
      while (records_done == records_before) tick();
      records_before = records_done;
    end
    if (hold_at >= 0) begin
      repeat (3) tick();
      if (dropped_seen != dropped_before + 1) begin
        fail($sformatf("frame %0d held for BIST was not counted as dropped", packet));
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Receiver
  // ---------------------------------------------------------------

  // 0 ready, 1 drop at the beat equal to the packet number, 2 wait for
  // tvalid, 3 random, 4 held low
  int sink_mode = 0;
  int hold_left = 0;

  always @(posedge clk) begin
    case (sink_mode)
      0: axis_tready <= 1'b1;
      1: begin
        if (hold_left > 0) begin
          hold_left   <= hold_left - 1;
          axis_tready <= 1'b0;
        end else if (axis_tvalid && axis_tready && (word_received == packets_received % 64)) begin
          hold_left   <= packets_received % 3;
          axis_tready <= 1'b0;
        end else begin
          axis_tready <= 1'b1;
        end
      end
      2: axis_tready <= axis_tvalid && !axis_tready;
      3: axis_tready <= 1'($urandom);
      default: axis_tready <= 1'b0;
    endcase
  end

  // ---------------------------------------------------------------
  // Stream checks
  // ---------------------------------------------------------------

  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [31:0] last_data  = '0;
  logic        last_tlast = 1'b0;

  always @(posedge clk) begin
    // The word on the port at the flush is still sent, the rest is filler
    if (bist_flush && filler_from == 64 && (word_received != 0 || axis_tvalid)) begin
      filler_from = word_received + int'(axis_tvalid);
    end
    if (rst_n) begin
      // A word offered stays until it is taken
      if (last_valid && !last_ready) begin
        if (!axis_tvalid || axis_tdata !== last_data || axis_tlast !== last_tlast) begin
          fail("word withdrawn or changed before it was taken");
        end
      end
      if (axis_tvalid && axis_tready) begin
        logic [31:0] want;
        if (word_received >= filler_from) begin
          want = (word_received % 4 == 2) ? {12'h000, 4'(word_received / 4), 6'b010001, 10'd0} : 32'd0;
        end else if (packets_received >= packets_expected) begin
          want = 32'hxxxx_xxxx;
          fail("word with no packet expected");
        end else begin
          want = expected[packets_received % MAX_FRAMES][word_received];
        end
        if (axis_tdata !== want) begin
          fail($sformatf("packet %0d word %0d: %08x, expected %08x", packets_received, word_received, axis_tdata, want));
        end
        if (axis_tlast !== (word_received == 63)) begin
          fail($sformatf("packet %0d word %0d: tlast %0d", packets_received, word_received, axis_tlast));
        end
        word_received = (word_received + 1) % 64;
        if (word_received == 0) begin
          packets_received++;
          filler_from = 64;
        end
      end
    end
    last_valid = axis_tvalid;
    last_ready = axis_tready;
    last_data  = axis_tdata;
    last_tlast = axis_tlast;
  end

  // ---------------------------------------------------------------
  // Throughput
  // ---------------------------------------------------------------

  int first_word_cycle = 0;
  int packet_cycles    = 0;
  int completed_cycle  = 0;
  int record_to_last   = 0;
  logic [2:0] completed_last = '0;

  // Last record word written to last packet word taken, first packet only
  always @(posedge clk) begin
    completed_last <= slot_completed;
    if (rst_n && slot_completed != completed_last && completed_cycle == 0) begin
      completed_cycle <= cycle;
    end
    if (axis_tvalid && axis_tready && axis_tlast && record_to_last == 0) begin
      record_to_last <= cycle - completed_cycle;
    end
  end

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  task automatic drain(input int limit);
    int start;
    start = cycle;
    while (packets_received < packets_expected && cycle - start < limit) tick();
    if (packets_received != packets_expected) begin
      fail($sformatf("%0d of %0d packets received", packets_received, packets_expected));
    end
    repeat (10) tick();
  endtask

  initial begin
    repeat (5) tick();
    rst_n <= 1'b1;
    repeat (5) tick();

    // Packet rate with the receiver always ready
    sink_mode = 0;
    write_frame(1);
    while (!axis_tvalid) tick();
    first_word_cycle = cycle;
    drain(2000);
    packet_cycles = cycle - 10 - first_word_cycle;

    // Ready dropped once at every beat position, one packet per position
    sink_mode = 1;
    for (int k = 0; k < 64; k++) begin
      write_frame(1);
      while (packets_expected - packets_received > 2) tick();
    end
    drain(5000);

    // A receiver that raises ready only after it sees valid
    sink_mode = 2;
    repeat (3) write_frame(1);
    drain(5000);

    // Random ready
    sink_mode = 3;
    repeat (3) write_frame(1);
    drain(5000);

    // Ready held low: four slots fill, the next frames are dropped
    sink_mode = 4;
    repeat (4) write_frame(1);
    repeat (2) write_frame(0);
    repeat (500) tick();
    if (axis_tvalid !== 1'b1) fail("no word offered while ready is held low");
    sink_mode = 0;
    drain(5000);
    if (slot_sent != slot_taken || slot_completed != slot_taken) begin
      fail($sformatf("slots taken %0d completed %0d sent %0d", slot_taken, slot_completed, slot_sent));
    end

    // Flush in mid-packet with a second slot waiting
    sink_mode = 3;
    repeat (2) write_frame(1);
    while (!axis_tvalid) tick();
    repeat (20) tick();
    bist_flush <= 1'b1;
    tick();
    bist_flush <= 1'b0;
    packets_expected = packets_received + 1;
    while (word_received != 0) tick();
    repeat (20) tick();
    if (axis_tvalid) fail("words after the filler packet");
    if (slot_sent != slot_taken || slot_completed != slot_taken) begin
      fail($sformatf("after flush: taken %0d completed %0d sent %0d", slot_taken, slot_completed, slot_sent));
    end

    // A frame in flight when BIST is requested loses its records
    sink_mode = 0;
    write_frame(1, 8);
    repeat (5) tick();
    if (!pipeline_idle) fail("pipeline not idle under the hold with no frame in flight");
    if (slot_completed != slot_sent) fail("held frame completed a slot");

    // Flush with no packet open, then normal traffic again
    bist_flush <= 1'b1;
    tick();
    bist_flush <= 1'b0;
    repeat (5) tick();
    if (axis_tvalid) fail("word after a flush with no packet open");
    if (slot_sent != slot_taken || slot_completed != slot_taken) fail("slots not empty after the second flush");
    camera_hold <= 1'b0;
    tick();
    if (pipeline_idle) fail("pipeline_idle without the hold");
    sink_mode = 0;
    repeat (2) write_frame(1);
    drain(5000);

    // Reset in mid-packet abandons it
    sink_mode = 3;
    write_frame(1);
    while (word_received < 30) tick();
    @(negedge clk);
    rst_n <= 1'b0;
    @(negedge clk);
    if (axis_tvalid) fail("tvalid high in reset");
    rst_n <= 1'b1;
    word_received    = 0;
    packets_expected = packets_received;
    repeat (20) tick();
    if (axis_tvalid) fail("word after reset with no frame");
    if (slot_taken != 0 || slot_completed != 0 || slot_sent != 0) fail("slot counts not cleared by reset");
    sink_mode = 0;
    write_frame(1);
    drain(5000);

    $display("%0d packets received, %0d frames dropped, first packet took %0d cycles",
             packets_received, dropped_seen, packet_cycles);
    $display("FIGURE packet_cycles %0d", packet_cycles);
    $display("FIGURE record_to_last_word_cycles %0d", record_to_last);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
