// ---------------------------------------------------------------
// window_router_tb.sv : pair broadcast and row settings
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module window_router_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.235 clk = ~clk;

  int errors = 0;

  // ---------------------------------------------------------------
  // Router
  // ---------------------------------------------------------------
  logic         pair_valid = 1'b0;
  logic [23:0]  pair_data = '0;
  logic [5:0]   pair_index = '0;
  logic [6:0]   pair_line = '0;
  logic [19:0]  committed_region = '0;
  logic [159:0] committed_carriers = '0;
  logic [3:0]   win_valid;
  logic [3:0]   win_sol;
  logic [3:0]   win_sow;
  logic [95:0]  win_data;
  logic [19:0]  cfg_region;
  logic [39:0]  cfg_carrier;

  window_router u_router (
    .clk                (clk),
    .rst_n              (rst_n),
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
  // Expected outputs
  // ---------------------------------------------------------------

  // Pairs two edges old reach the outputs. The row settings are those
  // committed when the row's first pair leaves the first stage, and
  // hold until the next row's first pair.
  logic         stage_valid;
  logic [23:0]  stage_data;
  logic [5:0]   stage_index;
  logic [6:0]   stage_line;
  logic [3:0]   want_valid;
  logic [3:0]   want_sol;
  logic [3:0]   want_sow;
  logic [95:0]  want_data;
  logic [19:0]  want_region;
  logic [39:0]  want_carrier;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= 1'b0;
      want_valid   <= '0;
      want_sol     <= '0;
      want_sow     <= '0;
      want_region  <= '0;
      want_carrier <= '0;
    end else begin
      stage_valid <= pair_valid;
      if (pair_valid) begin
        stage_data  <= pair_data;
        stage_index <= pair_index;
        stage_line  <= pair_line;
      end
      for (int c = 0; c < 4; c++) begin
        want_valid[c] <= stage_valid && (stage_index[5:4] == c);
        want_sol[c]   <= stage_valid && (stage_index[5:4] == c) && (stage_index[3:0] == 0);
        want_sow[c]   <= stage_valid && (stage_index[5:4] == c) && (stage_index[3:0] == 0)
                         && (stage_line[4:0] == 0);
        if (stage_valid && (stage_index[5:4] == c)) begin
          want_data[24*c +: 24] <= stage_data;
        end
      end
      if (stage_valid && stage_index == 0 && stage_line[4:0] == 0) begin
        want_region <= committed_region;
        for (int c = 0; c < 4; c++) begin
          want_carrier[10*c +: 10] <= committed_carriers[10*(4*stage_line[6:5] + c) +: 10];
        end
      end
    end
  end

  int compared = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      compared++;
      if (win_valid !== want_valid || win_sol !== want_sol || win_sow !== want_sow) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: valid %b sol %b sow %b, want %b %b %b",
                   compared, win_valid, win_sol, win_sow, want_valid, want_sol, want_sow);
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (want_valid[c] && win_data[24*c +: 24] !== want_data[24*c +: 24]) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: column %0d data %h, want %h", compared, c, win_data[24*c +: 24], want_data[24*c +: 24]);
          end
        end
      end
      if (cfg_region !== want_region || cfg_carrier !== want_carrier) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: region %h carriers %h, want %h %h",
                   compared, cfg_region, cfg_carrier, want_region, want_carrier);
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------

  function automatic logic [159:0] random_carriers();
    logic [159:0] value;
    for (int i = 0; i < 5; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // Settings also change in the middle of a row and after the last
  // line, where the rows in flight must keep their own
  task automatic send_frame(input int gap);
    for (int line = 0; line < 128; line++) begin
      if (line == 40 || line == 127) begin
        committed_region   = 20'($urandom);
        committed_carriers = random_carriers();
      end
      for (int index = 0; index < 64; index++) begin
        @(negedge clk);
        pair_valid = 1'b1;
        pair_index = 6'(index);
        pair_line  = 7'(line);
        pair_data  = 24'($urandom);
        if (gap != 0 && index % 16 == 7) begin
          @(negedge clk);
          pair_valid = 1'b0;
        end
      end
      @(negedge clk);
      pair_valid = 1'b0;
      repeat (gap) @(negedge clk);
    end
  endtask

  initial begin
    void'($urandom(7));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    committed_region   = 20'($urandom);
    committed_carriers = random_carriers();
    repeat (2) @(negedge clk);

    send_frame(0);
    committed_region   = 20'($urandom);
    committed_carriers = random_carriers();
    repeat (5) @(negedge clk);
    send_frame(3);
    repeat (4) @(negedge clk);

    $display("window_router: %0d cycles compared, %0d errors", compared, errors);
    if (errors == 0) begin
      $display("window_router_tb PASS");
    end else begin
      $fatal(1, "window_router_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (100000) @(posedge clk);
    $fatal(1, "window_router_tb FAIL, watchdog");
  end

endmodule
