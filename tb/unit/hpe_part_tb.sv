// ---------------------------------------------------------------
// hpe_part_tb.sv : partition testbench against the reference model
// ---------------------------------------------------------------

`timescale 1ns/1ps

module hpe_part_tb;

  localparam int    WINDOWS      = 8;
  localparam int    BEATS        = 69;
  localparam int    START_CYCLE  = 40;
  localparam int    WATCHDOG     = 120000;

  // ---------------------------------------------------------------
  // Clock, reset and pins
  // ---------------------------------------------------------------

  real period_ns = 8.47;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        win_valid = 1'b0;
  logic        win_sol = 1'b0;
  logic        win_sow = 1'b0;
  logic [23:0] win_data = 24'd0;
  logic [19:0] cfg_region = 20'd0;
  logic [9:0]  cfg_carrier = 10'd0;
  logic        fld_request;
  logic        fld_grant = 1'b0;
  logic        fld_valid;
  logic        fld_last;
  logic [31:0] fld_data;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic [3:0]  bist_fail;
  logic [19:0] scan_out;

  always #(period_ns / 2.0) clk = ~clk;

  hpe_part dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out),
    .win_valid   (win_valid),
    .win_sol     (win_sol),
    .win_sow     (win_sow),
    .win_data    (win_data),
    .cfg_region  (cfg_region),
    .cfg_carrier (cfg_carrier),
    .fld_request (fld_request),
    .fld_grant   (fld_grant),
    .fld_valid   (fld_valid),
    .fld_last    (fld_last),
    .fld_data    (fld_data),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // ---------------------------------------------------------------
  // Vectors and options
  // ---------------------------------------------------------------

  logic [23:0] pixels   [WINDOWS * 512];
  logic [31:0] settings [WINDOWS * 2];
  logic [31:0] spectrum [WINDOWS * 1024];
  logic [31:0] field    [WINDOWS * BEATS];

  string case_folder = "tests/cases/part";
  int offset = 0;
  int line_cycles = 72;
  bit gaps = 1'b0;
  bit check_field = 1'b1;
  int errors = 0;
  int cycle = 0;

  initial begin
    void'($value$plusargs("case=%s", case_folder));
    $readmemh({case_folder, "/windows.hex"}, pixels);
    $readmemh({case_folder, "/config.hex"}, settings);
    $readmemh({case_folder, "/spectrum.hex"}, spectrum);
    $readmemh({case_folder, "/field.hex"}, field);
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("line_cycles=%d", line_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    gaps = $test$plusargs("gaps");
    check_field = !$test$plusargs("no_field");
    if ((^pixels[WINDOWS * 512 - 1] === 1'bx) || (^field[WINDOWS * BEATS - 1] === 1'bx)) begin
      $display("vectors missing in %s", case_folder);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // ---------------------------------------------------------------
  // Window stream
  // ---------------------------------------------------------------

  int lines_sent = 0;

  task automatic send_line(input int window, input int line);
    for (int k = 0; k < 16; k++) begin
      win_valid <= 1'b1;
      win_sol   <= (k == 0);
      win_sow   <= (k == 0) && (line == 0);
      win_data  <= pixels[512 * window + 16 * line + k];
      if ((k == 0) && (line == 0)) begin
        cfg_region  <= settings[2 * window][19:0];
        cfg_carrier <= settings[2 * window + 1][9:0];
      end
      @(posedge clk);
      // A gap inside the line, as the camera's own valid may have
      if (gaps && ((k == 6) || (k == 11))) begin
        win_valid <= 1'b0;
        win_sol   <= 1'b0;
        win_sow   <= 1'b0;
        win_data  <= 24'hxxxxxx;
        repeat (3) @(posedge clk);
      end
    end
    win_valid <= 1'b0;
    win_sol   <= 1'b0;
    win_sow   <= 1'b0;
    win_data  <= 24'hxxxxxx;
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    for (int window = 0; window < WINDOWS; window++) begin
      for (int line = 0; line < 32; line++) begin
        while (cycle < START_CYCLE + offset + (32 * window + line) * line_cycles) begin
          @(posedge clk);
        end
        send_line(window, line);
        lines_sent++;
      end
    end
  end

  // ---------------------------------------------------------------
  // Column pass results against the spectrum
  // ---------------------------------------------------------------

  int column_window = 0;
  int column_checked = 0;

  always @(posedge clk) begin
    if (rst_n && dut.fft_valid && dut.fft_tag[6]) begin
      automatic logic [4:0] v = bitrev5(dut.fft_index);
      automatic logic [4:0] u = dut.fft_tag[4:0];
      automatic logic [31:0] expected = spectrum[1024 * column_window + 32 * v + u];
      if ({dut.fft_im, dut.fft_re} !== expected) begin
        errors++;
        if (errors < 20) begin
          $display("window %0d bin (u %0d, v %0d): got %08x, expected %08x",
                   column_window, u, v, {dut.fft_im, dut.fft_re}, expected);
        end
      end
      column_checked++;
      if ((u == 5'd31) && (dut.fft_index == 5'd31)) begin
        column_window++;
      end
    end
  end

  // ---------------------------------------------------------------
  // Bank contents at column_done
  // ---------------------------------------------------------------

  function automatic logic [31:0] bank_word(input int bank, input int word);
    case (bank)
      0:       return dut.u_bank0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
      1:       return dut.u_bank1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
      2:       return dut.u_bank2.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
      default: return dut.u_bank3.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word];
    endcase
  endfunction

  int done_window = 0;
  int banks_checked = 0;

  always @(posedge clk) begin
    if (rst_n && dut.column_done) begin
      automatic int mismatches = 0;
      if (dut.column_pair !== done_window[0]) begin
        $display("window %0d finished in pair %0d", done_window, dut.column_pair);
        errors++;
      end
      for (int v = 0; v < 32; v++) begin
        for (int u = 0; u < 32; u++) begin
          automatic int bank = 2 * int'(dut.column_pair) + (v[0] ^ v[4]);
          automatic int word = 32 * (v >> 1) + u;
          if (bank_word(bank, word) !== spectrum[1024 * done_window + 32 * v + u]) begin
            mismatches++;
          end
        end
      end
      if (mismatches != 0) begin
        $display("window %0d: %0d bins wrong in the banks at column_done", done_window, mismatches);
        errors++;
      end
      $display("window %0d: column_done at cycle %0d", done_window, cycle);
      banks_checked++;
      done_window++;
    end
  end

  // ---------------------------------------------------------------
  // Pair deadline margin
  // ---------------------------------------------------------------

  int released [2] = '{-1, -1};
  int margin_min = 1 << 30;
  int held_since = 0;
  int hold_max = 0;

  always @(posedge clk) begin
    if (rst_n && dut.column_done) begin
      held_since = cycle;
    end
    if (rst_n && dut.sideband_done) begin
      released[dut.u_banks.held[1]] = cycle;
      if (cycle - held_since > hold_max) begin
        hold_max = cycle - held_since;
      end
    end
    if (rst_n && dut.fft_valid && !dut.fft_tag[6] && (dut.fft_tag[4:0] == 5'd0) && (dut.fft_index == 5'd0)
        && (released[dut.fft_tag[5]] >= 0)) begin
      if (cycle - released[dut.fft_tag[5]] < margin_min) begin
        margin_min = cycle - released[dut.fft_tag[5]];
      end
    end
  end

  // ---------------------------------------------------------------
  // Field stream
  // ---------------------------------------------------------------

  int field_window = 0;
  int field_beat = 0;
  int grant_cycle = 0;
  int requests = 0;

  // Grant each request after a short wait
  initial begin
    forever begin
      @(posedge clk);
      if (rst_n && fld_request && !fld_valid) begin
        repeat ($urandom_range(0, 6)) @(posedge clk);
        @(negedge clk);
        fld_grant = 1'b1;
        requests++;
        @(negedge clk);
        fld_grant = 1'b0;
        while (!fld_valid) begin
          @(posedge clk);
        end
        while (fld_valid) begin
          @(posedge clk);
        end
      end
    end
  end

  // Beat 0 must leave one to three cycles after the grant is registered
  always @(posedge clk) begin
    if (rst_n && dut.fld_grant_q) begin
      grant_cycle = cycle;
    end
    if (rst_n && fld_valid && (field_beat == 0)) begin
      if ((cycle - grant_cycle < 1) || (cycle - grant_cycle > 3)) begin
        $display("window %0d: beat 0 %0d cycles after the grant was registered",
                 field_window, cycle - grant_cycle);
        errors++;
      end
    end
    if (rst_n && fld_valid) begin
      if (fld_data !== field[BEATS * field_window + field_beat]) begin
        errors++;
        if (errors < 40) begin
          $display("window %0d beat %0d: got %08x, expected %08x", field_window, field_beat,
                   fld_data, field[BEATS * field_window + field_beat]);
        end
      end
      if (fld_last !== (field_beat == BEATS - 1)) begin
        $display("window %0d beat %0d: fld_last %b", field_window, field_beat, fld_last);
        errors++;
      end
      if (field_beat == BEATS - 1) begin
        field_beat = 0;
        field_window++;
      end else begin
        field_beat++;
      end
    end else if (rst_n && (field_beat != 0)) begin
      $display("window %0d: gap in the field stream at beat %0d", field_window, field_beat);
      errors++;
    end
  end

  // ---------------------------------------------------------------
  // Memory BIST, then the verdict
  // ---------------------------------------------------------------

  initial begin
    wait (lines_sent == 32 * WINDOWS);
    wait (banks_checked == WINDOWS);
    repeat (600) @(posedge clk);
    if (check_field && (field_window != WINDOWS)) begin
      $display("only %0d of %0d field streams seen", field_window, WINDOWS);
      errors++;
    end
    if (dut.u_banks.held !== 2'b00) begin
      $display("the sideband still holds a pair");
      errors++;
    end

    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    repeat (4) @(posedge clk);
    if (bist_done !== 1'b0) begin
      $display("bist_done not cleared by bist_start");
      errors++;
    end
    fork
      wait (bist_done === 1'b1);
      repeat (40000) @(posedge clk);
    join_any
    if (bist_done !== 1'b1) begin
      $display("memory BIST did not finish");
      errors++;
    end else if (bist_fail !== 4'b0000) begin
      $display("memory BIST failed: %b", bist_fail);
      errors++;
    end

    // Second run with one output bit of u_bank2 stuck at 0
    force dut.u_bank2.u_sram.i_SRAM_1P_behavioral_bm_bist.dr_r[5] = 1'b0;
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    repeat (4) @(posedge clk);
    fork
      wait (bist_done === 1'b1);
      repeat (40000) @(posedge clk);
    join_any
    release dut.u_bank2.u_sram.i_SRAM_1P_behavioral_bm_bist.dr_r[5];
    if ((bist_done !== 1'b1) || (bist_fail !== 4'b0100)) begin
      $display("memory BIST with a stuck bit in u_bank2: done %b, fail %b", bist_done, bist_fail);
      errors++;
    end

    $display("sideband hold of a pair, column_done to sideband_done: %0d cycles at most", hold_max);
    $display("pair deadline margin, sideband_done to the next row write: %0d cycles", margin_min);
    $display("checked %0d column results, %0d windows in the banks, %0d field streams%s",
             column_checked, banks_checked, field_window, check_field ? "" : " (field check off)");
    if (column_checked != 1024 * WINDOWS) begin
      $display("expected %0d column results", 1024 * WINDOWS);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    wait (cycle == WATCHDOG);
    $display("watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
