// ---------------------------------------------------------------
// part_gates_tb.sv : partition clock gates and SRAM read enables,
//                    judged at the cells' own pins
// ---------------------------------------------------------------
// The bench drives the partition's pins with windows of the partition
// case and checks the rules of the specification, section 5.5 ("Closed
// gates and read enables"), at the pins of the clock-gate cells
// (sg13g2_slgcp_1) and of the single-port SRAMs. The checkers are bound
// to those cells by module name, so they run alike on the RTL and on a
// flattened or final netlist, where only leaf cells keep their
// instances.
//
//   * gated clock: a gate whose own clock did not rise in a cycle has
//     its enable low in that cycle. Such a gate sits behind the
//     transform's datapath gate (fft32 delay lines and stage 0 banks,
//     ifft8 delay lines), which closes only once its block has left the
//     delay lines; the ring entries, which open in turn on the
//     datapath clock, are left out.
//   * idle: once every field stream has left and the partition has
//     had no window input for a while, no gate passes a clock edge.
//   * line buffer: a beat writes one pair, so at most one pair gate is
//     open in a cycle, and the pair gates open once for each beat.
//   * SRAM port A: outside BIST, A_REN is the inverse of A_WEN at every
//     rising edge of A_CLK.
//
// The field stream of each window is also compared with the case's.
`timescale 1ns/1ps

package part_gates;

  bit     checking       = 1'b0;  // after reset, set by the bench
  bit     idle           = 1'b0;  // in the bench's idle stretches
  int     errors         = 0;
  int     gates          = 0;     // clock-gate cells bound
  int     pair_gates     = 0;
  int     srams          = 0;
  int     pair_open      = 0;     // pair gates open for the coming edge
  longint pair_openings  = 0;
  longint stopped_checks = 0;     // cycles judged with a stopped clock
  longint sram_checks    = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR gates: %s", text);
    end
  endfunction

  function automatic bit has(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

// ---------------------------------------------------------------
// Checker bound to every clock-gate cell
// ---------------------------------------------------------------

module part_gate_check (
  input wire CLK,
  input wire GATE,
  input wire SCE
);

  string       path;
  bit          pair_gate;
  bit          ring_entry;
  int unsigned clock_edges = 0;
  int unsigned edges_seen  = 0;

  initial begin
    path       = $sformatf("%m");
    pair_gate  = part_gates::has(path, "g_pair");
    ring_entry = part_gates::has(path, "g_ring");
    part_gates::gates++;
    if (pair_gate) begin
      part_gates::pair_gates++;
    end
  end

  always @(posedge CLK) begin
    clock_edges++;
  end

  // Judged in the middle of each cycle of the free clock, half a cycle
  // after its edge and the edges of every gate behind it
  always @(negedge part_gates_tb.clk) begin
    if (part_gates::checking && (SCE === 1'b0)) begin
      automatic bit clock_ran = (clock_edges != edges_seen);
      if (!clock_ran && !ring_entry) begin
        part_gates::stopped_checks++;
        if (GATE !== 1'b0) begin
          part_gates::fail($sformatf("%s: enable %b while its clock is stopped", path, GATE));
        end
      end
      if (part_gates::idle && clock_ran && (GATE !== 1'b0)) begin
        part_gates::fail($sformatf("%s: enable %b in idle", path, GATE));
      end
      if (pair_gate && (GATE !== 1'b0)) begin
        part_gates::pair_open++;
      end
    end
    edges_seen = clock_edges;
  end

endmodule

// ---------------------------------------------------------------
// Checker bound to every single-port SRAM
// ---------------------------------------------------------------

module part_sram_check (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN,
  input wire A_BIST_EN
);

  initial begin
    part_gates::srams++;
  end

  always @(posedge A_CLK) begin
    if (part_gates::checking && (A_BIST_EN === 1'b0)) begin
      part_gates::sram_checks++;
      if (A_REN !== ~A_WEN) begin
        part_gates::fail($sformatf("%m: A_REN %b with A_WEN %b (A_MEN %b)", A_REN, A_WEN, A_MEN));
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 part_gate_check u_part_gate_check (
  .CLK  (CLK),
  .GATE (GATE),
  .SCE  (SCE)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist part_sram_check u_part_sram_check (
  .A_CLK     (A_CLK),
  .A_MEN     (A_MEN),
  .A_WEN     (A_WEN),
  .A_REN     (A_REN),
  .A_BIST_EN (A_BIST_EN)
);

// ---------------------------------------------------------------
// The bench
// ---------------------------------------------------------------

module part_gates_tb;

  localparam int WINDOWS     = 4;     // of the case's 8
  localparam int BEATS       = 69;    // a window's field stream
  localparam int LINE_CYCLES = 72;
  localparam int SETTLE      = 200;   // after the last field beat
  localparam int IDLE        = 300;   // cycles judged as idle
  localparam int WATCHDOG    = 60000;

  real         period_ns   = 8.47;
  logic        clk         = 1'b0;
  logic        rst_n       = 1'b1;   // falls before the first edge, so that it acts
  logic        win_valid   = 1'b0;
  logic        win_sol     = 1'b0;
  logic        win_sow     = 1'b0;
  logic [23:0] win_data    = 24'd0;
  logic [19:0] cfg_region  = 20'd0;
  logic [9:0]  cfg_carrier = 10'd0;
  logic        fld_grant   = 1'b0;
  logic        bist_start  = 1'b0;
  wire         fld_request;
  wire         fld_valid;
  wire         fld_last;
  wire  [31:0] fld_data;
  wire         bist_done;
  wire  [3:0]  bist_fail;
  wire  [19:0] scan_out;

  int          cycle       = 0;
  int          beats_sent  = 0;

  // The clock starts after rst_n has fallen, so the reset acts before
  // the first edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #3.1;
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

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
  // Vectors
  // ---------------------------------------------------------------

  logic [23:0] pixels   [8 * 512];
  logic [31:0] settings [8 * 2];
  logic [31:0] field    [8 * BEATS];

  initial begin
    $readmemh("tests/cases/part/windows.hex", pixels);
    $readmemh("tests/cases/part/config.hex", settings);
    $readmemh("tests/cases/part/field.hex", field);
  end

  // ---------------------------------------------------------------
  // Window stream
  // ---------------------------------------------------------------

  // One line of 16 beats; with gaps, the camera's valid drops twice
  task automatic send_line(input int window, input int line, input bit gaps);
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
      beats_sent++;
      win_valid <= 1'b0;
      win_sol   <= 1'b0;
      win_sow   <= 1'b0;
      if (gaps && ((k == 4) || (k == 11))) begin
        repeat (3) @(posedge clk);
      end
    end
    win_data <= 24'd0;
  endtask

  task automatic send_windows(input int first, input int count, input bit gaps);
    int start;
    for (int window = first; window < first + count; window++) begin
      for (int line = 0; line < 32; line++) begin
        start = cycle;
        send_line(window, line, gaps);
        while (cycle < start + LINE_CYCLES) begin
          @(posedge clk);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Field streams, granted after a short wait
  // ---------------------------------------------------------------

  int field_window = 0;
  int field_beat   = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (rst_n && fld_request && !fld_valid) begin
        repeat ($urandom_range(0, 6)) @(posedge clk);
        @(negedge clk);
        fld_grant = 1'b1;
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

  always @(posedge clk) begin
    if (part_gates::checking && fld_valid) begin
      if (fld_data !== field[BEATS * field_window + field_beat]) begin
        part_gates::fail($sformatf("window %0d beat %0d: fld_data %08x, expected %08x", field_window,
                                   field_beat, fld_data, field[BEATS * field_window + field_beat]));
      end
      if (fld_last !== (field_beat == BEATS - 1)) begin
        part_gates::fail($sformatf("window %0d beat %0d: fld_last %b", field_window, field_beat, fld_last));
      end
      if (field_beat == BEATS - 1) begin
        field_beat = 0;
        field_window++;
      end else begin
        field_beat++;
      end
    end
  end

  // ---------------------------------------------------------------
  // Line buffer pair gates, counted at each edge
  // ---------------------------------------------------------------

  always @(posedge clk) begin
    if (part_gates::checking) begin
      if (part_gates::pair_open > 1) begin
        part_gates::fail($sformatf("cycle %0d: %0d line buffer pair gates open", cycle,
                                   part_gates::pair_open));
      end
      part_gates::pair_openings += part_gates::pair_open;
    end
    part_gates::pair_open = 0;
  end

  // ---------------------------------------------------------------
  // Sequence and verdict
  // ---------------------------------------------------------------

  task automatic idle_stretch(input int windows_done);
    int start;
    start = cycle;
    while ((field_window < windows_done) && (cycle < start + 20000)) begin
      @(posedge clk);
    end
    if (field_window < windows_done) begin
      part_gates::fail($sformatf("%0d of %0d field streams seen", field_window, windows_done));
    end
    repeat (SETTLE) @(posedge clk);
    part_gates::idle = 1'b1;
    repeat (IDLE) @(posedge clk);
    part_gates::idle = 1'b0;
  endtask

  initial begin
    #1.0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge clk);
    repeat (8) @(posedge clk);
    part_gates::checking = 1'b1;

    // Two windows back to back, then two with gaps inside the lines
    send_windows(0, 2, 1'b0);
    idle_stretch(2);
    send_windows(2, 2, 1'b1);
    idle_stretch(4);

    if (part_gates::gates == 0 || part_gates::pair_gates != 32 || part_gates::srams != 4) begin
      part_gates::fail($sformatf("bound to %0d gates (%0d pair gates, 32 expected) and %0d SRAMs (4 expected)",
                                 part_gates::gates, part_gates::pair_gates, part_gates::srams));
    end
    if (part_gates::pair_openings != beats_sent) begin
      part_gates::fail($sformatf("line buffer pair gates opened %0d times for %0d beats",
                                 part_gates::pair_openings, beats_sent));
    end
    if (part_gates::stopped_checks == 0 || part_gates::sram_checks == 0) begin
      part_gates::fail("no cycle with a stopped gated clock, or no SRAM edge, was judged");
    end
    $display("gates: %0d clock gates bound, %0d cycles with a stopped clock judged, %0d SRAM edges, %0d beats",
             part_gates::gates, part_gates::stopped_checks, part_gates::sram_checks, beats_sent);
    if (part_gates::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", part_gates::errors);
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
