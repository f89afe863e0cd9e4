// ---------------------------------------------------------------
// bist_sequencer_tb.sv : BIST sequence timing around port B
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module bist_sequencer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.235 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------
  logic        apb_start = 1'b0;
  logic        camera_hold;
  logic        bist_flush;
  logic        weight_update_set;
  logic        portb_block;
  logic        portb_select;
  logic        portb_select_seen = 1'b0;
  logic        run;
  logic        weights_start;
  logic        weights_done = 1'b0;
  logic        results_start;
  logic        results_pass_b;
  logic        results_done = 1'b0;
  logic        part_start;
  logic [3:0]  part_done = 4'b1111;
  logic        tap_request_seen;
  logic        status_done;
  logic        status_busy;
  logic [17:0] status_fail;

  bist_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .apb_rst_n         (rst_n),
    .apb_start         (apb_start),
    .tap_request       (1'b0),
    .tap_request_seen  (tap_request_seen),
    .camera_hold       (camera_hold),
    .pipeline_idle     (1'b1),
    .bist_flush        (bist_flush),
    .weight_update_set (weight_update_set),
    .portb_block       (portb_block),
    .portb_blocked     (portb_block),
    .portb_select      (portb_select),
    .portb_select_seen (portb_select_seen),
    .run               (run),
    .weights_start     (weights_start),
    .weights_done      (weights_done),
    .weights_fail      (1'b0),
    .results_start     (results_start),
    .results_pass_b    (results_pass_b),
    .results_done      (results_done),
    .results_fail      (1'b0),
    .part_start        (part_start),
    .part_done         (part_done),
    .part_fail         (16'd0),
    .status_done       (status_done),
    .status_busy       (status_busy),
    .status_fail       (status_fail)
  );

  // ---------------------------------------------------------------
  // Responders
  // ---------------------------------------------------------------

  // Port B's side answers the select a few cycles late
  logic [2:0] select_delay = '0;

  always @(posedge clk) begin
    select_delay      <= {select_delay[1:0], portb_select};
    portb_select_seen <= select_delay[2];
  end

  // Engines end a fixed time after their start
  int weights_timer = 0;
  int results_timer = 0;
  int part_timer    = 0;

  always @(posedge clk) begin
    weights_done <= 1'b0;
    results_done <= 1'b0;
    if (weights_start) weights_timer <= 40;
    else if (weights_timer > 0) begin
      weights_timer <= weights_timer - 1;
      weights_done  <= (weights_timer == 1);
    end
    if (results_start) results_timer <= 30;
    else if (results_timer > 0) begin
      results_timer <= results_timer - 1;
      results_done  <= (results_timer == 1);
    end
    if (part_start) begin
      part_timer <= 50;
      part_done  <= 4'b0000;
    end else if (part_timer > 0) begin
      part_timer <= part_timer - 1;
      if (part_timer == 1) part_done <= 4'b1111;
    end
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  // Edges from the answer at the pin to the launch: two synchronizer
  // stages, the select state, four settle cycles and the launch. The
  // release after the answer falls takes the same settle.
  localparam int LAUNCH_CYCLES  = 8;
  localparam int RELEASE_CYCLES = 7;

  int   seen_rise = -1;
  int   seen_fall = -1;
  int   launches  = 0;
  logic seen_last = 1'b0;

  always @(negedge clk) begin
    if (portb_select_seen && !seen_last) seen_rise = cycle;
    if (!portb_select_seen && seen_last) seen_fall = cycle;
    seen_last = portb_select_seen;
  end

  always @(negedge clk) begin
    if (rst_n && part_start) begin
      launches++;
      if (seen_rise < 0 || cycle - seen_rise != LAUNCH_CYCLES) begin
        $error("part_start %0d cycles after the select was seen, expected %0d", cycle - seen_rise, LAUNCH_CYCLES);
        errors++;
      end
      if (!run || !weights_start || !results_start || results_pass_b) begin
        $error("launch: run %b weights_start %b results_start %b pass_b %b",
               run, weights_start, results_start, results_pass_b);
        errors++;
      end
    end
  end

  task automatic run_bist(input string name);
    int start_cycle;
    @(negedge clk);
    apb_start = 1'b1;
    @(negedge clk);
    apb_start = 1'b0;
    start_cycle = cycle;
    while (!status_done && cycle - start_cycle < 2000) @(negedge clk);
    if (!status_done) begin
      $error("%s: no status_done after %0d cycles", name, cycle - start_cycle);
      errors++;
    end else if (seen_fall < 0 || cycle - seen_fall != RELEASE_CYCLES) begin
      $error("%s: status_done %0d cycles after the select answer fell, expected %0d",
             name, cycle - seen_fall, RELEASE_CYCLES);
      errors++;
    end
    if (status_busy || status_fail != '0 || portb_block || camera_hold || run) begin
      $error("%s: after done busy %b fail %h block %b hold %b run %b",
             name, status_busy, status_fail, portb_block, camera_hold, run);
      errors++;
    end
    $display("%s: done after %0d cycles", name, cycle - start_cycle);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    run_bist("first BIST");
    repeat (10) @(negedge clk);
    run_bist("second BIST");

    if (launches != 2) begin
      $error("%0d launches, expected 2", launches);
      errors++;
    end
    if (errors == 0) begin
      $display("bist_sequencer_tb PASS");
    end else begin
      $fatal(1, "bist_sequencer_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (10000) @(posedge clk);
    $fatal(1, "bist_sequencer_tb FAIL, watchdog");
  end

endmodule
