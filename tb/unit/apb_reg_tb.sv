// ---------------------------------------------------------------
// apb_reg_tb.sv : APB bridge and register file with resets alone
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module apb_reg_tb;

  // Revision 2
  localparam logic [31:0] ID_VALUE = 32'h4850_4502;

  // ---------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  always #4.235 clk = ~clk;
  always #10.0 apb_pclk = ~apb_pclk;

  logic clk_rst_n;
  logic apb_rst_n;

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (clk_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (1'b0),
    .rst_out_n (apb_rst_n)
  );

  int errors = 0;

  // ---------------------------------------------------------------
  // Devices under test
  // ---------------------------------------------------------------
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        results_enable_b;
  logic [7:0]  results_address_b;
  logic [31:0] results_read_data_b;
  logic [2:0]  taken_gray = '0;
  logic [2:0]  completed_gray = '0;
  logic        portb_block = 1'b0;
  logic        portb_blocked;
  logic        portb_select_seen;

  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_ack;
  logic [31:0] reg_read_data;

  apb_bridge u_apb (
    .apb_pclk            (apb_pclk),
    .apb_rst_n           (apb_rst_n),
    .test_mode           (1'b0),
    .apb_psel            (psel),
    .apb_penable         (penable),
    .apb_pwrite          (pwrite),
    .apb_paddr           (paddr),
    .apb_pwdata          (pwdata),
    .apb_prdata          (prdata),
    .apb_pready          (pready),
    .apb_pslverr         (pslverr),
    .results_enable_b    (results_enable_b),
    .results_address_b   (results_address_b),
    .results_read_data_b (results_read_data_b),
    .taken_gray          (taken_gray),
    .completed_gray      (completed_gray),
    .portb_block         (portb_block),
    .portb_blocked       (portb_blocked),
    .portb_select        (1'b0),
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

  logic         ctrl_enable;
  logic         weight_update;
  logic [19:0]  region;
  logic [159:0] carriers;
  logic         settings_index;
  logic         frame_accepted = 1'b0;
  logic         frame_refused = 1'b0;
  logic         frame_error = 1'b0;
  logic         extra_line = 1'b0;
  logic         frame_dropped = 1'b0;
  logic         bist_start;
  logic         weight_update_set = 1'b0;
  logic         host_request;
  logic         host_write;
  logic [8:0]   host_address;
  logic [31:0]  host_write_data;
  logic         host_ack;
  logic [31:0]  host_read_data;

  reg_file u_regs (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (1'b0),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_ack           (reg_ack),
    .reg_read_data     (reg_read_data),
    .ctrl_enable       (ctrl_enable),
    .weight_update     (weight_update),
    .region            (region),
    .carriers          (carriers),
    .settings_index    (settings_index),
    .frame_accepted    (frame_accepted),
    .frame_refused     (frame_refused),
    .frame_error       (frame_error),
    .extra_line        (extra_line),
    .frame_dropped     (frame_dropped),
    .slot_completed    (3'd1),
    .slot_taken        (3'd2),
    .slot_sent         (3'd5),
    .last_frame        (12'hABC),
    .bist_start        (bist_start),
    .weight_update_set (weight_update_set),
    .bist_done         (1'b1),
    .bist_busy         (1'b0),
    .bist_fail         (18'h20001),
    .host_request      (host_request),
    .host_write        (host_write),
    .host_address      (host_address),
    .host_write_data   (host_write_data),
    .host_ack          (host_ack),
    .host_read_data    (host_read_data)
  );

  // ---------------------------------------------------------------
  // Results memory, port A loaded by the bench
  // ---------------------------------------------------------------
  logic        load_enable = 1'b0;
  logic [7:0]  load_address = '0;
  logic [31:0] load_data = '0;

  sram_dp_256x32 u_results (
    .clk_a             (clk),
    .enable_a          (load_enable),
    .write_a           (load_enable),
    .address_a         (load_address),
    .write_data_a      (load_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_data_a       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk_b             (apb_pclk),
    .enable_b          (results_enable_b),
    .address_b         (results_address_b),
    .read_data_b       (results_read_data_b),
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

  // ---------------------------------------------------------------
  // Weights host port model
  // ---------------------------------------------------------------
  logic [31:0] weights [512];
  int          host_delay = 3;
  int          host_wait = 0;

  always @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      host_ack  <= 1'b0;
      host_wait <= 0;
    end else begin
      host_ack <= 1'b0;
      if (host_request && !host_ack) begin
        if (host_wait >= host_delay) begin
          host_wait <= 0;
          host_ack  <= 1'b1;
          if (host_write) begin
            weights[host_address] <= host_write_data;
          end
          host_read_data <= weights[host_address];
        end else begin
          host_wait <= host_wait + 1;
        end
      end
    end
  end

  // Requests that cross to the clk side
  int reg_requests = 0;

  always @(posedge reg_request) begin
    reg_requests++;
  end

  // ---------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------
  int last_waits;
  int refusals = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge apb_pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge apb_pclk);
    #1;
    penable = 1'b1;
    waits   = 0;
    forever begin
      @(posedge apb_pclk);
      if (pready) break;
      waits++;
      if (waits > 200) begin
        $error("access to %h never completed", address);
        errors++;
        break;
      end
    end
    read_data  = prdata;
    error      = pslverr;
    last_waits = waits;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    logic        error;
    apb_access(1'b0, address, 32'd0, value, error);
    if (error || value !== expected) begin
      $error("%s: read %h gave %h err %b, expected %h", name, address, value, error, expected);
      errors++;
    end
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] value;
    logic        error;
    apb_access(1'b1, address, data, value, error);
    if (error) begin
      $error("%s: write %h gave pslverr", name, address);
      errors++;
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input string name,
                              input int max_waits = 0, input logic [31:0] data = 32'h5A5A_5A5A);
    logic [31:0] value;
    logic        error;
    apb_access(write, address, data, value, error);
    if (!error) begin
      $error("%s: access to %h gave no pslverr", name, address);
      errors++;
    end
    if (value !== 32'h0) begin
      $error("%s: refused access to %h gave prdata %h", name, address, value);
      errors++;
    end
    if (last_waits > max_waits) begin
      $error("%s: refusal took %0d wait states", name, last_waits);
      errors++;
    end
    refusals++;
  endtask

  // Words below RESULTS that hold no register
  function automatic bit unmapped_word(input int word);
    return (word >= 11 && word <= 15) || (word >= 32 && word <= 255);
  endfunction

  // Every register below RESULTS, with every CARRIER word equal
  task automatic check_register_set(input string name, input logic [31:0] ctrl, input logic [31:0] status,
                                    input logic [31:0] region, input logic [31:0] carrier,
                                    input int lane);
    logic [11:0] offset;
    offset = 12'(lane % 4);
    check_read(12'h000 + offset, ID_VALUE, {name, ": ID"});
    check_read(12'h004 + offset, ctrl, {name, ": CTRL"});
    check_read(12'h008 + offset, status, {name, ": STATUS"});
    check_read(12'h01C + offset, 32'h0ABC_0521, {name, ": SLOTS"});
    check_read(12'h020 + offset, 32'h8002_0001, {name, ": BIST_STATUS"});
    check_read(12'h028 + offset, region, {name, ": REGION"});
    for (int ch = 0; ch < 16; ch++) begin
      check_read(12'h040 + 12'(4 * ch) + offset, carrier, {name, ": CARRIER"});
    end
  endtask

  // Transfers with no idle cycle between them. Each entry gives the
  // direction, address and data, and the outcome lands beside it.
  localparam int BURST = 15;

  logic        burst_write    [BURST];
  logic [11:0] burst_address  [BURST];
  logic [31:0] burst_data     [BURST];
  logic [31:0] burst_read     [BURST];
  logic        burst_error    [BURST];
  int          burst_waits    [BURST];

  task automatic apb_burst();
    @(posedge apb_pclk);
    #1;
    for (int i = 0; i < BURST; i++) begin
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = burst_write[i];
      paddr   = burst_address[i];
      pwdata  = burst_data[i];
      @(posedge apb_pclk);
      #1;
      penable        = 1'b1;
      burst_waits[i] = 0;
      forever begin
        @(posedge apb_pclk);
        if (pready) break;
        burst_waits[i]++;
        if (burst_waits[i] > 200) begin
          $error("burst access %0d to %h never completed", i, burst_address[i]);
          errors++;
          break;
        end
      end
      burst_read[i]  = prdata;
      burst_error[i] = pslverr;
      #1;
    end
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic pulse(ref logic signal_to_pulse);
    @(negedge clk);
    signal_to_pulse = 1'b1;
    @(negedge clk);
    signal_to_pulse = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------
  logic [31:0] value;
  logic        error;
  int          register_waits;
  int          refused;
  int          accepted;
  int          requests_before;
  int          reset_waits;

  initial begin
    for (int i = 0; i < 512; i++) weights[i] = 32'(i) * 32'h0101_0101;

    repeat (4) @(posedge apb_pclk);
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    repeat (8) @(posedge apb_pclk);

    // Reset values
    check_read(12'h000, ID_VALUE, "ID");
    register_waits = last_waits;
    check_read(12'h004, 32'h0000_0004, "CTRL reset");
    check_read(12'h028, 32'h0007_85E1, "REGION reset");
    check_read(12'h054, 32'h0000_0108, "CARRIER 5 reset");
    check_read(12'h01C, 32'h0ABC_0521, "SLOTS");
    check_read(12'h020, 32'h8002_0001, "BIST_STATUS");
    check_read(12'h008, 32'h0000_0030, "STATUS with BIST bits");

    // -------------------------------------------------------------
    // Addresses without a register
    // -------------------------------------------------------------
    // Every such word is read and written, at rotating byte lanes and
    // with all-ones and all-zeros data, so that a write that leaked onto
    // a register would show in one of its fields.
    requests_before = reg_requests;
    refusals        = 0;
    for (int word = 0; word < 256; word++) begin
      if (unmapped_word(word)) begin
        expect_error(1'b0, 12'(4 * word + word % 4), "unmapped read");
        expect_error(1'b1, 12'(4 * word + (word + 1) % 4), "unmapped write", 0,
                     (word % 2 == 1) ? 32'hFFFF_FFFF : 32'h0);
      end
    end
    if (refusals != 2 * 229) begin
      $error("bench: %0d refused transfers in the sweep, expected %0d", refusals, 2 * 229);
      errors++;
    end
    if (reg_requests != requests_before) begin
      $error("%0d unmapped transfers crossed to the clk side", reg_requests - requests_before);
      errors++;
    end
    check_register_set("after the unmapped sweep", 32'h0000_0004, 32'h0000_0030, 32'h0007_85E1,
                       32'h0000_0108, 1);
    check_read(12'h82C, 32'h0B0B_0B0B, "weight 11 after the unmapped sweep");
    check_read(12'h880, 32'h2020_2020, "weight 32 after the unmapped sweep");
    check_read(12'hA00, 32'h8080_8080, "weight 128 after the unmapped sweep");
    check_read(12'hBF8, 32'hFEFE_FEFE, "weight 254 after the unmapped sweep");

    // Byte lanes at the edges of the ranges
    for (int lane = 0; lane < 4; lane++) begin
      check_read(12'h028 + 12'(lane), 32'h0007_85E1, "REGION below 02C");
      check_read(12'h040 + 12'(lane), 32'h0000_0108, "CARRIER 0 above 03C");
      check_read(12'h07C + 12'(lane), 32'h0000_0108, "CARRIER 15 below 080");
      expect_error(1'b0, 12'h02C + 12'(lane), "byte lane of 02C");
      expect_error(1'b0, 12'h03C + 12'(lane), "byte lane of 03C");
      expect_error(1'b0, 12'h080 + 12'(lane), "byte lane of 080");
      expect_error(1'b1, 12'h3FC + 12'(lane), "byte lane of 3FC");
    end
    check_read(12'h006, 32'h0000_0004, "CTRL with byte offset");
    apb_access(1'b0, 12'h401, 32'd0, value, error);
    if (error || last_waits != 2) begin
      $error("RESULTS read above 3FC: pslverr %b after %0d wait states", error, last_waits);
      errors++;
    end

    // Back to back with register, RESULTS and WEIGHTS transfers
    burst_write   = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0,
                      1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
    burst_address = '{12'h02C, 12'h028, 12'h03C, 12'h07C, 12'h080, 12'h07C, 12'h3FC, 12'h404, 12'h3FC,
                      12'h808, 12'h02C, 12'h808, 12'h03C, 12'h080, 12'h028};
    burst_data    = '{32'h0, 32'h0, 32'hFFFF_FFFF, 32'h0000_00E7, 32'h0, 32'h0, 32'hFFFF_FFFF, 32'h0, 32'h0,
                      32'hBEEF_0002, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'hFFFF_FFFF, 32'h0};
    requests_before = reg_requests;
    apb_burst();
    for (int i = 0; i < BURST; i++) begin
      logic mapped;
      mapped = (burst_address[i] < 12'h02C) || (burst_address[i] >= 12'h040 && burst_address[i] < 12'h080) ||
               (burst_address[i] >= 12'h400);
      if (!mapped && (!burst_error[i] || burst_read[i] !== 32'h0 || burst_waits[i] != 0)) begin
        $error("burst %0d to unmapped %h: pslverr %b prdata %h after %0d wait states", i, burst_address[i],
               burst_error[i], burst_read[i], burst_waits[i]);
        errors++;
      end
      if (mapped && burst_error[i]) begin
        $error("burst %0d to %h gave pslverr", i, burst_address[i]);
        errors++;
      end
    end
    if (burst_read[1] !== 32'h0007_85E1 || burst_read[5] !== 32'h0000_00E7 || burst_read[11] !== 32'hBEEF_0002
        || burst_read[14] !== 32'h0007_85E1) begin
      $error("burst reads REGION %h, CARRIER 15 %h, weight 2 %h, REGION %h", burst_read[1], burst_read[5],
             burst_read[11], burst_read[14]);
      errors++;
    end
    if (burst_waits[7] != 2) begin
      $error("burst RESULTS read took %0d wait states", burst_waits[7]);
      errors++;
    end
    if (reg_requests != requests_before + 6) begin
      $error("burst: %0d requests crossed to the clk side, expected 6", reg_requests - requests_before);
      errors++;
    end
    check_write(12'h07C, 32'h0000_0108, "CARRIER 15 back to reset value");

    // Settings, commit at the next accepted frame
    check_write(12'h028, 32'h000A_5294, "REGION write");
    check_write(12'h040, 32'h0000_03FF, "CARRIER 0 write");
    check_write(12'h07C, 32'h0000_0123, "CARRIER 15 write");
    check_read(12'h028, 32'h000A_5294, "REGION readback");
    check_read(12'h07C, 32'h0000_0123, "CARRIER 15 readback");
    if (region !== 20'h785E1 || settings_index !== 1'b0) begin
      $error("committed set changed before commit");
      errors++;
    end
    check_write(12'h004, 32'h0000_0007, "CTRL enable and commit");
    check_read(12'h004, 32'h0000_0007, "CTRL pending");
    pulse(frame_accepted);
    if (region !== 20'hA5294 || carriers[9:0] !== 10'h3FF || carriers[159:150] !== 10'h123 || settings_index !== 1'b1) begin
      $error("commit: region %h carrier0 %h index %b", region, carriers[9:0], settings_index);
      errors++;
    end
    check_read(12'h004, 32'h0000_0005, "CTRL after commit");
    check_read(12'h024, 32'h0000_0001, "SETTINGS_INDEX");
    pulse(frame_accepted);
    if (settings_index !== 1'b1) begin
      $error("second frame committed again without request");
      errors++;
    end

    // weight_update is set by hardware and cleared by software
    check_write(12'h004, 32'h0000_0001, "CTRL clear weight_update");
    check_read(12'h004, 32'h0000_0001, "CTRL weight_update cleared");
    pulse(weight_update_set);
    check_read(12'h004, 32'h0000_0005, "CTRL weight_update set by BIST");

    // Counters and sticky status
    pulse(frame_error);
    pulse(frame_error);
    pulse(frame_refused);
    pulse(frame_dropped);
    pulse(extra_line);
    check_read(12'h00C, 32'd2, "FRAMES_ACCEPTED");
    check_read(12'h010, 32'd1, "FRAMES_REFUSED");
    check_read(12'h014, 32'd1, "FRAMES_DROPPED");
    check_read(12'h018, 32'd2, "FRAME_ERRORS");
    check_read(12'h008, 32'h0000_003F, "STATUS all set");
    check_write(12'h008, 32'h0000_0005, "STATUS clear 0 and 2");
    check_read(12'h008, 32'h0000_003A, "STATUS after clear");

    // BIST start from CTRL
    fork
      check_write(12'h004, 32'h0000_0009, "CTRL bist_start");
      begin
        @(posedge bist_start);
      end
    join
    check_read(12'h004, 32'h0000_0001, "CTRL bist_start reads 0");

    // Weights through the host port
    check_write(12'h800, 32'hCAFE_0001, "weight 0");
    check_write(12'hFFC, 32'hCAFE_01FF, "weight 511");
    check_read(12'h800, 32'hCAFE_0001, "weight 0 readback");
    check_read(12'hFFC, 32'hCAFE_01FF, "weight 511 readback");
    check_read(12'h804, 32'h0101_0101, "weight 1 untouched");

    // Results on port B
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      load_enable  = 1'b1;
      load_address = 8'(i);
      load_data    = 32'hD000_0000 | 32'(i);
    end
    @(negedge clk);
    load_enable = 1'b0;
    check_read(12'h400, 32'hD000_0000, "results word 0");
    $display("wait states: register %0d, results %0d", register_waits, last_waits);
    if (last_waits != 2) begin
      $error("results read took %0d wait states", last_waits);
      errors++;
    end
    check_read(12'h7FC, 32'hD000_00FF, "results word 255");
    expect_error(1'b1, 12'h404, "results write");

    // Slot being written: TAKEN 2, COMPLETED 1 leaves slot 1 open
    @(negedge clk);
    taken_gray     = 3'b011;
    completed_gray = 3'b001;
    repeat (4) @(posedge apb_pclk);
    expect_error(1'b0, 12'h500, "slot 1 while written");
    check_read(12'h4FC, 32'hD000_003F, "slot 0 while slot 1 written");
    check_read(12'h600, 32'hD000_0080, "slot 2 while slot 1 written");

    // Two frames in flight: TAKEN 3, COMPLETED 1 leaves slots 1 and 2 open
    @(negedge clk);
    taken_gray = 3'b010;
    repeat (4) @(posedge apb_pclk);
    expect_error(1'b0, 12'h500, "slot 1 of two open");
    expect_error(1'b0, 12'h6FC, "slot 2 of two open");
    check_read(12'h700, 32'hD000_00C0, "slot 3 with two open");

    // Wrap: TAKEN 5, COMPLETED 4 leaves slot 0 open
    @(negedge clk);
    taken_gray     = 3'b111;
    completed_gray = 3'b110;
    repeat (4) @(posedge apb_pclk);
    expect_error(1'b0, 12'h400, "slot 0 after wrap");
    check_read(12'h500, 32'hD000_0040, "slot 1 after wrap");
    @(negedge clk);
    completed_gray = 3'b111;
    repeat (4) @(posedge apb_pclk);
    check_read(12'h400, 32'hD000_0000, "slot 0 completed");

    // Port B blocked for BIST
    @(negedge clk);
    portb_block = 1'b1;
    repeat (4) @(posedge apb_pclk);
    if (!portb_blocked) begin
      $error("port B not reported blocked");
      errors++;
    end
    expect_error(1'b0, 12'h400, "results during BIST");
    expect_error(1'b0, 12'h080, "unmapped read during BIST");
    expect_error(1'b1, 12'h03C, "unmapped write during BIST");
    check_read(12'h000, ID_VALUE, "ID during BIST");
    @(negedge clk);
    portb_block = 1'b0;
    repeat (4) @(posedge apb_pclk);
    check_read(12'h404, 32'hD000_0001, "results after BIST");

    // -------------------------------------------------------------
    // rst_n alone, in mid-traffic
    // -------------------------------------------------------------
    check_write(12'h028, 32'h0001_1111, "REGION before clk reset");
    host_delay = 40;
    fork
      begin
        apb_access(1'b0, 12'h808, 32'd0, value, error);
        if (!error) begin
          $error("weight read cut by rst_n gave no pslverr");
          errors++;
        end
      end
      begin
        repeat (12) @(posedge clk);
        #2;
        rst_n = 1'b0;
      end
    join
    host_delay = 3;
    expect_error(1'b0, 12'h000, "register read in clk reset");
    expect_error(1'b1, 12'h028, "register write in clk reset");
    expect_error(1'b0, 12'h400, "results read in clk reset");
    expect_error(1'b0, 12'h02C, "unmapped read in clk reset");
    expect_error(1'b1, 12'h3FC, "unmapped write in clk reset");
    repeat (3) @(posedge apb_pclk);

    // Access in the first cycle after rst_n ends
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    refused  = 0;
    accepted = 0;
    for (int attempt = 0; attempt < 10; attempt++) begin
      apb_access(1'b0, 12'h028, 32'd0, value, error);
      if (error) begin
        refused++;
      end else begin
        accepted++;
        if (value !== 32'h0007_85E1) begin
          $error("REGION after clk reset %h", value);
          errors++;
        end
      end
    end
    $display("after rst_n: %0d accesses refused, then %0d accepted", refused, accepted);
    if (refused == 0 || accepted == 0) begin
      $error("no refusal then recovery after rst_n");
      errors++;
    end
    check_read(12'h004, 32'h0000_0004, "CTRL after clk reset");
    expect_error(1'b1, 12'h02C, "unmapped write after clk reset");
    check_read(12'h028, 32'h0007_85E1, "REGION after an unmapped write");

    // -------------------------------------------------------------
    // apb_presetn alone, in mid-traffic
    // -------------------------------------------------------------
    check_write(12'h004, 32'h0000_0001, "CTRL before APB reset");
    check_write(12'h028, 32'h0002_2222, "REGION before APB reset");

    // A write caught by the clk side completes there with its own data
    host_delay = 60;
    fork
      begin
        @(posedge apb_pclk);
        #1;
        psel   = 1'b1;
        pwrite = 1'b1;
        paddr  = 12'h810;
        pwdata = 32'h1234_5678;
        @(posedge apb_pclk);
        #1;
        penable = 1'b1;
        repeat (6) @(posedge apb_pclk);
        #4;
        apb_presetn = 1'b0;
        psel        = 1'b0;
        penable     = 1'b0;
        paddr       = 12'h000;
        pwdata      = 32'h0;
        repeat (3) @(posedge apb_pclk);
        #1;
        apb_presetn = 1'b1;
      end
    join

    // Access in the first cycle after apb_presetn ends
    refused  = 0;
    accepted = 0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_access(1'b0, 12'h028, 32'd0, value, error);
      if (error) begin
        refused++;
        if (accepted != 0) begin
          $error("refusal after recovery");
          errors++;
        end
      end else begin
        accepted++;
        if (value !== 32'h0002_2222) begin
          $error("REGION after APB reset %h", value);
          errors++;
        end
      end
    end
    $display("after apb_presetn: %0d accesses refused, then %0d accepted", refused, accepted);
    host_delay = 3;
    if (refused < 2 || accepted == 0) begin
      $error("no refusal while the handshake drained");
      errors++;
    end
    if (weights[4] !== 32'h1234_5678) begin
      $error("write caught before apb_presetn landed as %h", weights[4]);
      errors++;
    end
    check_read(12'h004, 32'h0000_0001, "CTRL kept over APB reset");
    check_read(12'h810, 32'h1234_5678, "weight written across APB reset");

    // apb_presetn pulse a few ns after the request rises
    fork
      begin
        @(posedge apb_pclk);
        #1;
        psel   = 1'b1;
        pwrite = 1'b1;
        paddr  = 12'h028;
        pwdata = 32'h0003_3333;
        @(posedge apb_pclk);
        #4;
        apb_presetn = 1'b0;
        psel        = 1'b0;
        paddr       = 12'h000;
        pwdata      = 32'h0;
        @(posedge apb_pclk);
        #1;
        apb_presetn = 1'b1;
      end
    join
    repeat (30) @(posedge apb_pclk);
    apb_access(1'b0, 12'h028, 32'd0, value, error);
    if (error || (value !== 32'h0002_2222 && value !== 32'h0003_3333)) begin
      $error("REGION after cut write %h err %b", value, error);
      errors++;
    end
    check_read(12'h000, ID_VALUE, "ID after cut write");
    check_read(12'h004, 32'h0000_0001, "CTRL after cut write");

    // apb_presetn on an idle bus, then an unmapped access in the first
    // cycle after it, which the bridge still takes as left open
    @(posedge apb_pclk);
    #4;
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
    expect_error(1'b0, 12'h03C, "unmapped read after apb_presetn", 2);
    reset_waits = last_waits;
    expect_error(1'b1, 12'h080, "unmapped write after apb_presetn");
    accepted = 0;
    for (int attempt = 0; attempt < 20 && accepted == 0; attempt++) begin
      apb_access(1'b0, 12'h028, 32'd0, value, error);
      if (!error) begin
        accepted++;
      end
    end
    if (accepted == 0 || value !== 32'h0002_2222 && value !== 32'h0003_3333) begin
      $error("REGION after apb_presetn on an idle bus %h", value);
      errors++;
    end
    expect_error(1'b1, 12'h3FC, "unmapped write after apb_presetn and idle");
    check_read(12'h000, ID_VALUE, "ID after apb_presetn on an idle bus");
    $display("unmapped: %0d transfers refused in all, %0d wait states in the first after apb_presetn",
             refusals, reset_waits);

    if (errors == 0) begin
      $display("apb_reg_tb PASS");
    end else begin
      $fatal(1, "apb_reg_tb FAIL, %0d errors", errors);
    end
    $finish;
  end

  // pready is one cycle wide and only in an access phase
  always @(posedge apb_pclk) begin
    if (apb_rst_n && pready) begin
      assert (psel && penable)
      else begin
        $error("pready outside an access phase");
        errors++;
      end
    end
  end

endmodule
