// ---------------------------------------------------------------
// sideband_tb.sv : self-checking unit testbench of sideband
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module sideband_tb #(
  parameter int SB_READ_LATENCY = 4,
  parameter int QUEUE_DEPTH     = 2
);

  localparam int WINDOW_LINES = 1 + 1024 + 69;
  localparam int MAX_WINDOWS  = 16;
  localparam int GRANT_TO_PIN = 3;

  // ---------------------------------------------------------------
  // Clock, reset and run options
  // ---------------------------------------------------------------

  // Runs: +case=NAME (a folder of tests/cases/sideband), +seed=N,
  // +grant_delay=N (largest wait before a grant), +overlap=1 (next column
  // pass from the request on) or 2 (from 80 cycles after column_done),
  // +reset_window=K with +reset_delay=N (reset N cycles into crop K).
  real    period_ns    = 8.47;
  logic   clk          = 1'b0;
  logic   rst_n        = 1'b0;
  logic   test_mode    = 1'b0;
  string  case_name    = "mixed";
  int     seed         = 1;
  int     grant_delay  = 40;
  int     overlap      = 0;
  int     reset_window = -1;
  int     reset_delay  = -1;
  int     errors       = 0;
  longint cycle        = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("grant_delay=%d", grant_delay));
    void'($value$plusargs("overlap=%d", overlap));
    void'($value$plusargs("reset_window=%d", reset_window));
    void'($value$plusargs("reset_delay=%d", reset_delay));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------

  logic        tap_valid     = 1'b0;
  logic        tap_first     = 1'b0;
  logic [4:0]  tap_index     = '0;
  logic [15:0] tap_re        = '0;
  logic [15:0] tap_im        = '0;
  logic [4:0]  tap_u         = '0;
  logic        tap_pair      = 1'b0;
  logic [19:0] column_region = '0;
  logic [19:0] crop_region   = '0;
  logic [9:0]  crop_carrier  = '0;
  logic        column_done   = 1'b0;
  logic        column_pair   = 1'b0;

  // Stimulus from the sequencing tasks, registered on the clock like the
  // partition's own flops, so gated registers in the DUT see it in step.
  logic        next_tap_valid     = 1'b0;
  logic        next_tap_first     = 1'b0;
  logic [4:0]  next_tap_index     = '0;
  logic [15:0] next_tap_re        = '0;
  logic [15:0] next_tap_im        = '0;
  logic [4:0]  next_tap_u         = '0;
  logic        next_tap_pair      = 1'b0;
  logic [19:0] next_column_region = '0;
  logic [19:0] next_crop_region   = '0;
  logic [9:0]  next_crop_carrier  = '0;
  logic        next_column_done   = 1'b0;
  logic        next_column_pair   = 1'b0;
  logic        next_rst_n         = 1'b0;

  always @(posedge clk) begin
    rst_n         <= next_rst_n;
    tap_valid     <= next_tap_valid;
    tap_first     <= next_tap_first;
    tap_index     <= next_tap_index;
    tap_re        <= next_tap_re;
    tap_im        <= next_tap_im;
    tap_u         <= next_tap_u;
    tap_pair      <= next_tap_pair;
    column_region <= next_column_region;
    crop_region   <= next_crop_region;
    crop_carrier  <= next_crop_carrier;
    column_done   <= next_column_done;
    column_pair   <= next_column_pair;
  end
  logic        sb_read;
  logic        sb_read_pair;
  logic [4:0]  sb_read_v;
  logic [4:0]  sb_read_u;
  logic        sb_read_valid;
  logic [15:0] sb_read_re;
  logic [15:0] sb_read_im;
  logic        sb_write;
  logic        sb_write_pair;
  logic [4:0]  sb_write_v;
  logic [4:0]  sb_write_u;
  logic [15:0] sb_write_re;
  logic [15:0] sb_write_im;
  logic [1:0]  sb_write_busy;
  logic        sideband_done;
  logic        fld_request;
  logic        fld_grant;
  logic        fld_valid;
  logic        fld_last;
  logic [31:0] fld_data;

  // The DUT keeps its default parameters, which this bench's model
  // follows, so that the same bench runs on a netlist.
  sideband dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .tap_valid     (tap_valid),
    .tap_first     (tap_first),
    .tap_index     (tap_index),
    .tap_re        (tap_re),
    .tap_im        (tap_im),
    .tap_u         (tap_u),
    .tap_pair      (tap_pair),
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
    .fld_request   (fld_request),
    .fld_grant     (fld_grant),
    .fld_valid     (fld_valid),
    .fld_last      (fld_last),
    .fld_data      (fld_data)
  );

  // ---------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------

  logic [31:0] vectors [1 + MAX_WINDOWS * WINDOW_LINES];
  int          windows = 0;

  function automatic int window_base(int window);
    return 1 + window * WINDOW_LINES;
  endfunction

  function automatic logic [31:0] expected_beat(int window, int beat);
    return vectors[window_base(window) + 1025 + beat];
  endfunction

  // ---------------------------------------------------------------
  // Bank pair model
  // ---------------------------------------------------------------

  // Follows the bank controller: bank v[0]^v[4] of the pair, a write
  // queue per bank that drains in cycles without a read of that bank,
  // and read data SB_READ_LATENCY cycles after the request. A read of a
  // word still queued, an overflow or an access to a pair the sideband
  // does not hold is an error.
  logic [31:0] memory [2][32][32];
  logic [1:0]  held = 2'b00;
  logic [10:0] queue [4][$];
  logic [31:0] queue_data [4][$];
  logic        read_pipe_valid [SB_READ_LATENCY];
  logic [31:0] read_pipe_data  [SB_READ_LATENCY];

  function automatic int bank_index(logic pair, logic [4:0] v);
    return 2 * int'(pair) + int'(v[0] ^ v[4]);
  endfunction

  always_comb begin
    sb_write_busy[0] = (queue[0].size() != 0) || (queue[1].size() != 0);
    sb_write_busy[1] = (queue[2].size() != 0) || (queue[3].size() != 0);
  end

  assign sb_read_valid = read_pipe_valid[SB_READ_LATENCY-1];
  assign sb_read_re    = read_pipe_data[SB_READ_LATENCY-1][15:0];
  assign sb_read_im    = read_pipe_data[SB_READ_LATENCY-1][31:16];

  initial begin
    for (int i = 0; i < SB_READ_LATENCY; i++) begin
      read_pipe_valid[i] = 1'b0;
      read_pipe_data[i]  = '0;
    end
  end

  always @(posedge clk) begin
    int          read_bank;
    logic [31:0] read_word;
    logic [10:0] entry;

    if (!rst_n) begin
      held <= 2'b00;
      for (int bank = 0; bank < 4; bank++) begin
        queue[bank].delete();
        queue_data[bank].delete();
      end
      for (int i = 0; i < SB_READ_LATENCY; i++) begin
        read_pipe_valid[i] <= 1'b0;
      end
    end else begin
      read_bank = -1;
      read_word = 'x;
      if (sb_read) begin
        read_bank = bank_index(sb_read_pair, sb_read_v);
        read_word = memory[sb_read_pair][sb_read_v][sb_read_u];
        if (!held[sb_read_pair]) begin
          $display("ERROR cycle %0d: read of pair %0d, which the sideband does not hold", cycle, sb_read_pair);
          errors++;
        end
        for (int i = 0; i < queue[read_bank].size(); i++) begin
          if (queue[read_bank][i] == {sb_read_pair, sb_read_v, sb_read_u}) begin
            $display("ERROR cycle %0d: read of bin (%0d, %0d) while its write is queued",
                     cycle, sb_read_u, sb_read_v);
            errors++;
          end
        end
      end

      for (int i = SB_READ_LATENCY - 1; i > 0; i--) begin
        read_pipe_valid[i] <= read_pipe_valid[i-1];
        read_pipe_data[i]  <= read_pipe_data[i-1];
      end
      read_pipe_valid[0] <= sb_read;
      read_pipe_data[0]  <= read_word;

      for (int bank = 0; bank < 4; bank++) begin
        if ((bank != read_bank) && (queue[bank].size() != 0)) begin
          entry = queue[bank].pop_front();
          memory[entry[10]][entry[9:5]][entry[4:0]] = queue_data[bank].pop_front();
        end
      end

      if (sb_write) begin
        if (!held[sb_write_pair]) begin
          $display("ERROR cycle %0d: write to pair %0d, which the sideband does not hold", cycle, sb_write_pair);
          errors++;
        end
        queue[bank_index(sb_write_pair, sb_write_v)].push_back({sb_write_pair, sb_write_v, sb_write_u});
        queue_data[bank_index(sb_write_pair, sb_write_v)].push_back({sb_write_im, sb_write_re});
        if (queue[bank_index(sb_write_pair, sb_write_v)].size() > QUEUE_DEPTH) begin
          $display("ERROR cycle %0d: write queue of bank %0d overflowed", cycle,
                   bank_index(sb_write_pair, sb_write_v));
          errors++;
        end
      end

      if (column_done) begin
        held[column_pair] <= 1'b1;
      end
      if (sideband_done) begin
        if (held == 2'b00) begin
          $display("ERROR cycle %0d: sideband_done without a held pair", cycle);
          errors++;
        end
        held <= 2'b00;
      end
    end
  end

  // ---------------------------------------------------------------
  // Column pass
  // ---------------------------------------------------------------

  function automatic logic [4:0] bitrev5(logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  longint done_cycle    [MAX_WINDOWS];
  longint request_cycle [MAX_WINDOWS];
  longint free_cycle    [MAX_WINDOWS];
  bit     requested     [MAX_WINDOWS];
  bit     released      [MAX_WINDOWS];
  int     crops_done = 0;
  int     columns_done = 0;

  task automatic run_column_pass(int window);
    int   base;
    logic pair;

    base = window_base(window);
    pair = window[0];

    while (held[pair]) begin
      @(posedge clk);
    end
    for (int v = 0; v < 32; v++) begin
      for (int u = 0; u < 32; u++) begin
        memory[pair][v][u] = vectors[base + 1 + 32 * v + u];
      end
    end
    next_column_region <= vectors[base][19:0];

    for (int u = 0; u < 32; u++) begin
      repeat ($urandom_range(0, 12)) @(posedge clk);
      for (int p = 0; p < 32; p++) begin
        next_tap_valid <= 1'b1;
        next_tap_first <= (p == 0);
        next_tap_index <= 5'(p);
        next_tap_u     <= 5'(u);
        next_tap_pair  <= pair;
        next_tap_re    <= vectors[base + 1 + 32 * bitrev5(5'(p)) + u][15:0];
        next_tap_im    <= vectors[base + 1 + 32 * bitrev5(5'(p)) + u][31:16];
        if ((u == 31) && (p == 0)) begin
          next_crop_region  <= vectors[base][19:0];
          next_crop_carrier <= vectors[base][29:20];
        end
        @(posedge clk);
      end
      next_tap_valid <= 1'b0;
      next_tap_first <= 1'b0;
      next_tap_re    <= 'x;
      next_tap_im    <= 'x;
    end

    repeat ($urandom_range(0, 6)) @(posedge clk);
    next_column_done <= 1'b1;
    next_column_pair <= pair;
    @(posedge clk);
    next_column_done <= 1'b0;
  endtask

  // ---------------------------------------------------------------
  // Top side of the field handshake
  // ---------------------------------------------------------------

  // The partition's pin flops and the top's registered grant are modelled
  // here, so GRANT_TO_PIN is counted from the registered grant.
  logic        request_pin = 1'b0;
  logic        valid_pin   = 1'b0;
  logic        last_pin    = 1'b0;
  logic [31:0] data_pin    = '0;
  logic        grant_pin   = 1'b0;
  logic        grant_q     = 1'b0;
  longint      grant_cycle = 0;
  int          beat        = 0;
  int          streams     = 0;

  assign fld_grant = grant_q;

  always @(posedge clk) begin
    request_pin <= fld_request;
    valid_pin   <= fld_valid;
    last_pin    <= fld_last;
    data_pin    <= fld_data;
    grant_q     <= grant_pin;
  end

  task automatic serve_stream(int window);
    int delay;

    while ((streams == window) && !request_pin) begin
      @(posedge clk);
    end
    if (streams != window) begin
      return;
    end
    delay = (grant_delay == 0) ? 0 : $urandom_range(0, grant_delay);
    repeat (delay) @(posedge clk);
    grant_pin <= 1'b1;
    @(posedge clk);
    grant_pin <= 1'b0;
    while (streams == window) begin
      @(posedge clk);
    end
  endtask

  // Stream checker, sampling the pin flops

  logic skip_stream = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && skip_stream) begin
      beat    <= 0;
      streams <= reset_window + 1;
    end else begin
      if (grant_q) begin
        grant_cycle <= cycle;
        if (beat != 0) begin
          $display("ERROR window %0d: grant during the stream", streams);
          errors++;
        end
      end
      if (valid_pin) begin
        if ((beat == 0) && (cycle - grant_cycle != GRANT_TO_PIN)) begin
          $display("ERROR window %0d: beat 0 %0d cycles after the registered grant, expected %0d",
                   streams, cycle - grant_cycle, GRANT_TO_PIN);
          errors++;
        end
        if (last_pin != (beat == 68)) begin
          $display("ERROR window %0d: fld_last %0b at beat %0d", streams, last_pin, beat);
          errors++;
        end
        if (request_pin && (beat > 0)) begin
          $display("ERROR window %0d: request still high at beat %0d", streams, beat);
          errors++;
        end
        if (data_pin !== expected_beat(streams, beat)) begin
          $display("ERROR window %0d beat %0d: got %08x, expected %08x", streams, beat, data_pin,
                   expected_beat(streams, beat));
          errors++;
        end
        if (beat == 68) begin
          beat    <= 0;
          streams <= streams + 1;
        end else begin
          beat <= beat + 1;
        end
      end else if (beat != 0) begin
        $display("ERROR window %0d: gap in the stream at beat %0d", streams, beat);
        errors++;
        beat    <= 0;
        streams <= streams + 1;
      end
      if (last_pin && !valid_pin) begin
        $display("ERROR: fld_last without fld_valid");
        errors++;
      end
    end
  end

  int crop_window = 0;

  always @(posedge clk) begin
    if (column_done) begin
      done_cycle[columns_done] <= cycle;
      crop_window              <= columns_done;
      columns_done             <= columns_done + 1;
    end
    if (fld_request && !request_pin) begin
      request_cycle[crop_window] <= cycle;
      requested[crop_window]     <= 1'b1;
    end
    if (sideband_done) begin
      free_cycle[crop_window] <= cycle;
      released[crop_window]   <= 1'b1;
      crops_done              <= crops_done + 1;
    end
  end

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------

  initial begin
    string path;

    path = {"tests/cases/sideband/", case_name, "/windows.hex"};
    $readmemh(path, vectors);
    windows = int'(vectors[0]);
    if ((windows < 1) || (windows > MAX_WINDOWS)) begin
      $display("BENCH FAIL: cannot read %s", path);
      $finish;
    end
    void'($urandom(seed));

    repeat (3) @(posedge clk);
    next_rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int window = 0; window < windows; window++) begin
      run_column_pass(window);
      if (window == reset_window) begin
        // Reset in the middle of the crop, then go on with the next window
        repeat ((reset_delay >= 0) ? reset_delay : $urandom_range(20, 250)) @(posedge clk);
        skip_stream <= 1'b1;
        next_rst_n  <= 1'b0;
        repeat (3) @(posedge clk);
        next_rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        $display("reset during the crop of window %0d", window);
      end else if (overlap == 2) begin
        // The next column pass may start once the crop's first pass is read
        repeat (80) @(posedge clk);
      end else if (overlap != 0) begin
        while (!requested[window]) begin
          @(posedge clk);
        end
      end else begin
        while (!released[window]) begin
          @(posedge clk);
        end
      end
    end
    while (streams < windows) begin
      @(posedge clk);
    end

    repeat (10) @(posedge clk);
    for (int window = 0; window < windows; window++) begin
      if (window != reset_window) begin
        $display("window %0d: column_done to request %0d cycles, to sideband_done %0d cycles",
                 window, request_cycle[window] - done_cycle[window],
                 free_cycle[window] - done_cycle[window]);
      end
    end
    if ((crops_done != windows - ((reset_window >= 0) ? 1 : 0)) || (held != 2'b00)) begin
      $display("ERROR: %0d of %0d crops released their pair", crops_done, windows);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stream server
  initial begin
    wait (rst_n);
    wait (windows > 0);
    for (int window = 0; window < windows; window++) begin
      serve_stream(window);
    end
  end

  // Watchdog
  initial begin
    #(period_ns * 200000.0);
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

endmodule
