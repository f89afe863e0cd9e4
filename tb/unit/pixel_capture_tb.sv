// ---------------------------------------------------------------
// pixel_capture_tb.sv : framing, bad frames and window routing
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module pixel_capture_tb;

  localparam int WATCHDOG = 400000;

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

  logic         pix_frame   = 1'b0;
  logic         pix_line    = 1'b0;
  logic         pix_valid   = 1'b0;
  logic [23:0]  pix_data    = '0;
  logic         ctrl_enable = 1'b1;
  logic         camera_hold = 1'b0;

  logic         settings_index = 1'b0;
  logic         commit_pending = 1'b0;
  logic [19:0]  region         = 20'h1234;
  logic [159:0] carriers       = '0;
  logic [19:0]  shadow_region  = '0;
  logic [159:0] shadow_carriers = '0;

  logic         frame_accepted;
  logic         frame_refused;
  logic         frame_error;
  logic         extra_line;
  logic         framer_idle;
  logic         pair_valid;
  logic [23:0]  pair_data;
  logic [5:0]   pair_index;
  logic [6:0]   pair_line;
  logic         row_tag_valid;
  logic [11:0]  row_tag_frame;
  logic         row_tag_bad;
  logic         row_tag_settings;

  logic [3:0]   win_valid;
  logic [3:0]   win_sol;
  logic [3:0]   win_sow;
  logic [95:0]  win_data;
  logic [19:0]  cfg_region;
  logic [39:0]  cfg_carrier;

  pixel_capture u_capture (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .rst_n              (rst_n),
    .pair_valid         (pair_valid),
    .pair_data          (pair_data),
    .pair_index         (pair_index),
    .pair_line          (pair_line),
    .committed_region   (region),
    .committed_carriers (carriers),
    .win_valid          (win_valid),
    .win_sol            (win_sol),
    .win_sow            (win_sow),
    .win_data           (win_data),
    .cfg_region         (cfg_region),
    .cfg_carrier        (cfg_carrier)
  );

  // ---------------------------------------------------------------
  // Register file stand-in: commit on the cycle after frame_accepted
  // ---------------------------------------------------------------

  always @(posedge clk) begin
    if (frame_accepted && commit_pending) begin
      settings_index <= ~settings_index;
      region         <= shadow_region;
      carriers       <= shadow_carriers;
      commit_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Errors and watchdog
  // ---------------------------------------------------------------

  // Stimulus changes 1 ns after the edge, clear of every flip-flop's sample
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  int errors = 0;
  bit ignore_output = 1'b0;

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
  // Expected frames
  // ---------------------------------------------------------------

  // Two buffers, because a padded frame can still be leaving while the
  // camera sends the next one
  logic [23:0] sent      [2][128][64];
  logic        sent_ok   [2][128][64];
  logic [3:0]  bad_rows  [2];
  int          first_generated [2];
  logic        settings_expected [2];
  logic [11:0] number_expected   [2];
  int          frames_expected = 0;
  int          frames_checked  = 0;
  int          next_number     = 0;

  int accepted_count = 0;
  int refused_count  = 0;
  int error_count    = 0;
  int extra_count    = 0;

  always @(posedge clk) begin
    if (frame_accepted) accepted_count <= accepted_count + 1;
    if (frame_refused)  refused_count  <= refused_count + 1;
    if (frame_error)    error_count    <= error_count + 1;
    if (extra_line)     extra_count    <= extra_count + 1;
  end

  // ---------------------------------------------------------------
  // Capture output checks
  // ---------------------------------------------------------------

  int          line_expected  = 0;
  int          index_expected = 0;
  int          last_line_start = -1000;
  int          tags_seen      = 0;
  logic [23:0] received [128][64];

  always @(posedge clk) begin
    if (rst_n && pair_valid && !ignore_output) begin
      if (frames_checked >= frames_expected) begin
        fail("pair outside an accepted frame");
      end
      if ((pair_line != 7'(line_expected)) || (pair_index != 6'(index_expected))) begin
        fail($sformatf("pair line %0d index %0d, expected line %0d index %0d",
                       pair_line, pair_index, line_expected, index_expected));
      end
      if (pair_index == 6'd0) begin
        if (cycle - last_line_start < 72) begin
          fail($sformatf("line %0d starts %0d cycles after the previous", pair_line, cycle - last_line_start));
        end
        if (int'(pair_line) >= first_generated[frames_checked % 2] && cycle - last_line_start != 72) begin
          fail($sformatf("padded line %0d starts %0d cycles after the previous", pair_line, cycle - last_line_start));
        end
        last_line_start = cycle;
      end
      received[pair_line][pair_index] = pair_data;
      index_expected = (index_expected + 1) % 64;
      if (index_expected == 0) begin
        line_expected = (line_expected + 1) % 128;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && row_tag_valid && !ignore_output) begin
      int slot;
      slot = frames_checked % 2;
      if (frames_checked >= frames_expected) begin
        fail("row tag outside an accepted frame");
      end else begin
        if (row_tag_frame != number_expected[slot]) begin
          fail($sformatf("row %0d tag frame %0d, expected %0d", tags_seen, row_tag_frame, number_expected[slot]));
        end
        if (row_tag_bad != bad_rows[slot][tags_seen]) begin
          fail($sformatf("frame %0d row %0d bad %0d, expected %0d", frames_checked, tags_seen,
                         row_tag_bad, bad_rows[slot][tags_seen]));
        end
        if (row_tag_settings != settings_expected[slot]) begin
          fail($sformatf("frame %0d row %0d settings %0d", frames_checked, tags_seen, row_tag_settings));
        end
        if (tags_seen == 3) begin
          // Row 3 ends at the last pair of line 127 or with the line's end
          if (line_expected != 0 || index_expected != 0) begin
            fail($sformatf("frame %0d ended at line %0d index %0d", frames_checked, line_expected, index_expected));
          end
          for (int l = 0; l < 128; l++) begin
            for (int p = 0; p < 64; p++) begin
              logic [23:0] want;
              want = sent_ok[slot][l][p] ? sent[slot][l][p] : 24'd0;
              if (received[l][p] !== want) begin
                fail($sformatf("frame %0d line %0d pair %0d: %06x, expected %06x",
                               frames_checked, l, p, received[l][p], want));
              end
            end
          end
          frames_checked++;
        end
      end
      tags_seen = (tags_seen + 1) % 4;
    end
  end

  // ---------------------------------------------------------------
  // Router checks: two stages behind the capture output
  // ---------------------------------------------------------------

  logic        delay_valid [2];
  logic [23:0] delay_data  [2];
  logic [5:0]  delay_index [2];
  logic [6:0]  delay_line  [2];

  always @(posedge clk) begin
    delay_valid[0] <= pair_valid;
    delay_data[0]  <= pair_data;
    delay_index[0] <= pair_index;
    delay_line[0]  <= pair_line;
    delay_valid[1] <= delay_valid[0];
    delay_data[1]  <= delay_data[0];
    delay_index[1] <= delay_index[0];
    delay_line[1]  <= delay_line[0];
  end

  always @(posedge clk) begin
    if (rst_n && cycle > 10 && !ignore_output) begin
      for (int c = 0; c < 4; c++) begin
        logic mine;
        mine = delay_valid[1] && (delay_index[1][5:4] == 2'(c));
        if (win_valid[c] !== mine) begin
          fail($sformatf("partition %0d win_valid %0d", c, win_valid[c]));
        end
        if (mine) begin
          if (win_data[24*c +: 24] !== delay_data[1]) begin
            fail($sformatf("partition %0d data %06x", c, win_data[24*c +: 24]));
          end
          if (win_sol[c] !== (delay_index[1][3:0] == 4'd0)) begin
            fail($sformatf("partition %0d win_sol", c));
          end
          if (win_sow[c] !== ((delay_index[1][3:0] == 4'd0) && (delay_line[1][4:0] == 5'd0))) begin
            fail($sformatf("partition %0d win_sow", c));
          end
          if (win_sow[c]) begin
            if (cfg_region !== region) begin
              fail($sformatf("partition %0d region %05x at win_sow", c, cfg_region));
            end
            if (cfg_carrier[10*c +: 10] !== carriers[10*(4*delay_line[1][6:5] + c) +: 10]) begin
              fail($sformatf("partition %0d carrier %03x at win_sow", c, cfg_carrier[10*c +: 10]));
            end
          end
        end else if (win_sol[c] || win_sow[c]) begin
          fail($sformatf("partition %0d strobe without a pair", c));
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Camera
  // ---------------------------------------------------------------

  // One frame. error_line is the line at which the framing error is made
  // (kind 1 short line, 2 long line, 3 early line); lines below 128 make a
  // short frame and above 128 an extra line.
  task automatic send_frame(input bit accepted, input int lines, input int kind, input int error_line,
                            input int short_pairs, input bit gaps, input int period,
                            input bit back_to_back = 1'b0);
    int slot;
    int start;
    int cut;
    slot = frames_expected % 2;
    cut  = 128;
    if (kind != 0) begin
      cut = error_line;
    end else if (lines < 128) begin
      cut = lines;
    end
    if (accepted) begin
      for (int l = 0; l < 128; l++) begin
        for (int p = 0; p < 64; p++) begin
          sent_ok[slot][l][p] = 1'b0;
        end
      end
      for (int r = 0; r < 4; r++) begin
        bad_rows[slot][r] = (32 * r + 31 >= cut) && (cut < 128 || kind != 0);
      end
      first_generated[slot]   = (kind == 1 || kind == 2) ? cut + 1 : cut;
      settings_expected[slot] = commit_pending ? ~settings_index : settings_index;
      number_expected[slot]   = 12'(next_number);
      next_number++;
      frames_expected++;
    end

    tick();
    pix_frame <= 1'b1;
    repeat (3) tick();
    for (int l = 0; l < lines; l++) begin
      int pairs;
      start = cycle;
      pairs = 64;
      if (kind == 1 && l == error_line) pairs = short_pairs;
      if (kind == 2 && l == error_line) pairs = 65;
      pix_line <= 1'b1;
      for (int p = 0; p < pairs; p++) begin
        logic [23:0] data;
        if (gaps && (p % 9 == 4)) begin
          pix_valid <= 1'b0;
          tick();
        end
        data = 24'($urandom);
        pix_valid <= 1'b1;
        pix_data  <= data;
        if (accepted && l < 128 && p < 64 && (l < cut || (l == cut && kind != 3))) begin
          sent[slot][l][p]    = data;
          sent_ok[slot][l][p] = 1'b1;
        end
        tick();
      end
      pix_valid <= 1'b0;
      pix_line  <= 1'b0;
      tick();
      if (kind == 3 && l == error_line - 1) begin
        while (cycle - start < 60) tick();
      end else if (!(back_to_back && l == lines - 1)) begin
        while (cycle - start < period) tick();
      end
    end
    pix_frame <= 1'b0;
    if (!back_to_back) begin
      repeat (4) tick();
    end
  endtask

  task automatic wait_idle();
    do tick(); while (!framer_idle);
    repeat (4) tick();
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  initial begin
    for (int i = 0; i < 160; i++) begin
      shadow_carriers[i] = 1'($urandom);
    end
    shadow_region = 20'h5a5a5;

    // A frame running at reset release is ignored
    pix_frame <= 1'b1;
    pix_line  <= 1'b1;
    pix_valid <= 1'b1;
    repeat (5) tick();
    rst_n <= 1'b1;
    repeat (200) tick();
    pix_frame <= 1'b0;
    pix_line  <= 1'b0;
    pix_valid <= 1'b0;
    repeat (80) tick();
    if (accepted_count != 0) fail("frame running at reset release was accepted");

    // Good frame with a settings commit, then good frame with gaps
    commit_pending = 1'b1;
    send_frame(1, 128, 0, 0, 0, 0, 72);
    wait_idle();
    send_frame(1, 128, 0, 0, 0, 1, 80);
    wait_idle();

    // a) short line, b) 65th pair on a row's last line, c) early line
    send_frame(1, 128, 1, 50, 40, 0, 72);
    wait_idle();
    send_frame(1, 128, 2, 31, 0, 0, 72);
    wait_idle();
    send_frame(1, 128, 3, 70, 0, 0, 74);
    wait_idle();

    // d) short frame, then a frame start while padding is refused
    commit_pending = 1'b1;
    send_frame(1, 100, 0, 0, 0, 0, 72);
    send_frame(0, 20, 0, 0, 0, 0, 72);
    wait_idle();

    // e) extra line: counted, records not flagged
    send_frame(1, 129, 0, 0, 0, 0, 72);
    wait_idle();

    // Refused by enable and by the BIST hold
    ctrl_enable = 1'b0;
    send_frame(0, 4, 0, 0, 0, 0, 72);
    ctrl_enable = 1'b1;
    camera_hold = 1'b1;
    send_frame(0, 4, 0, 0, 0, 0, 72);
    camera_hold = 1'b0;
    wait_idle();

    // Line 0 too early after the previous frame's last line
    send_frame(1, 128, 0, 0, 0, 0, 72, 1'b1);
    send_frame(1, 128, 3, 0, 0, 0, 72);
    wait_idle();

    // Counts before the reset in mid-frame
    wait (frames_checked == 9);
    repeat (10) tick();
    if (accepted_count != 9) fail($sformatf("%0d frames accepted, expected 9", accepted_count));
    if (refused_count != 3)  fail($sformatf("%0d frames refused, expected 3", refused_count));
    if (error_count != 6)    fail($sformatf("%0d frame errors, expected 6", error_count));
    if (extra_count != 1)    fail($sformatf("%0d extra lines, expected 1", extra_count));

    // Reset in mid-frame restarts the frame count. This frame is accepted
    // and then cut by the reset, so its output is not checked.
    ignore_output = 1'b1;
    fork
      send_frame(0, 30, 0, 0, 0, 0, 72);
      begin
        repeat (700) tick();
        rst_n <= 1'b0;
        repeat (3) tick();
        rst_n <= 1'b1;
      end
    join
    ignore_output   = 1'b0;
    line_expected   = 0;
    index_expected  = 0;
    tags_seen       = 0;
    last_line_start = -1000;
    next_number     = 0;
    accepted_count  = 0;
    refused_count   = 0;
    error_count     = 0;
    extra_count     = 0;
    settings_index  = 1'b0;
    send_frame(1, 128, 0, 0, 0, 0, 72);
    wait_idle();

    repeat (20) tick();
    if (frames_checked != frames_expected) fail($sformatf("%0d of %0d frames checked", frames_checked, frames_expected));
    if (accepted_count != 1) fail($sformatf("%0d frames accepted after the reset", accepted_count));

    $display("%0d frames checked", frames_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
