// ---------------------------------------------------------------
// hpe_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------
`timescale 1ns/1ps

module hpe_tb;

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_ACCEPTED   = 12'h00C;
  localparam logic [11:0] ADDR_REFUSED    = 12'h010;
  localparam logic [11:0] ADDR_DROPPED    = 12'h014;
  localparam logic [11:0] ADDR_ERRORS     = 12'h018;
  localparam logic [11:0] ADDR_SLOTS      = 12'h01C;
  localparam logic [11:0] ADDR_BIST       = 12'h020;
  localparam logic [11:0] ADDR_INDEX      = 12'h024;
  localparam logic [11:0] ADDR_REGION     = 12'h028;
  localparam logic [11:0] ADDR_CARRIER    = 12'h040;
  localparam logic [11:0] ADDR_RESULTS    = 12'h400;
  localparam logic [11:0] ADDR_WEIGHTS    = 12'h800;

  localparam logic [31:0] ID_VALUE        = 32'h4850_4502;
  localparam logic [31:0] IDCODE_VALUE    = 32'h2485_0001;
  localparam logic [31:0] REGION_RESET    = 32'h0007_85E1;
  localparam logic [31:0] CARRIER_RESET   = 32'h0000_0108;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL    = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS  = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;

  localparam int          MAX_IMAGES      = 8;
  localparam int          LINE_PAIRS      = 64;
  localparam int          FRAME_LINES     = 128;
  localparam int          FRAME_PERIOD    = 9216;
  localparam int          LATENCY_LIMIT   = 2800;
  localparam int          APB_TIMEOUT     = 400;
  localparam int          ERROR_PRINTS    = 40;

  // The accumulation of a window row lies between the row's last pair and
  // the latency limit after it, so a flag level that changes inside that
  // span is not checked.
  localparam int          COMBINE_SPAN    = LATENCY_LIMIT;

  // A tilt step of 0.4/7 bin between frames turns the field's phase ramp
  // by 2*pi*0.057 = 20.6 degrees (3745 of 65536) across the whole window,
  // and the piston cannot move by more. A piston referenced to the peak
  // bin would jump by about 158 degrees at the half-bin crossing.
  localparam int          PISTON_STEP_MAX = 4096;

  // Weights loaded under traffic start this many cycles ahead of the first
  // frame. Row r of the weights (128 words at about 28 cycles each) then
  // lands before the row's column pass can have ended, 1024 cycles after
  // its last line; load_weights_under_traffic checks this.
  localparam int          WEIGHT_LEAD     = 5800;
  localparam int          COLUMN_PASS_MIN = 1024;

  // bist_poll asks for each BIST start this many jtag_tck cycles after its
  // run's origin
  localparam int          BIST_START_TCK  = 20;

  localparam int          READY_ALWAYS    = 0;
  localparam int          READY_HOLD      = 1;
  localparam int          READY_WAIT      = 2;
  localparam int          READY_PATTERN   = 3;
  localparam int          READY_HOLD_AT   = 4;

  localparam int          GAPS_NONE       = 0;
  localparam int          GAPS_FIXED      = 1;
  localparam int          GAPS_VARYING    = 2;

  // ---------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------
  real         clk_period  = 8.47;
  logic        clk         = 1'b0;
  logic        apb_pclk    = 1'b0;
  logic        jtag_tck    = 1'b0;
  logic        rst_n       = 1'b1;
  logic        apb_presetn = 1'b1;
  logic        jtag_trst_n = 1'b1;
  longint      cycle       = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.47;
    #2.1;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #5.3;
    forever begin
      apb_pclk = 1'b1;
      #10.0;
      apb_pclk = 1'b0;
      #10.0;
    end
  end

  initial begin
    #13.7;
    forever begin
      jtag_tck = 1'b1;
      #25.0;
      jtag_tck = 1'b0;
      #25.0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------
  logic        pix_frame   = 1'b0;
  logic        pix_line    = 1'b0;
  logic        pix_valid   = 1'b0;
  logic [23:0] pix_data    = 24'h0;
  wire  [31:0] axis_tdata;
  wire         axis_tvalid;
  wire         axis_tlast;
  logic        axis_tready = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = 12'h0;
  logic [31:0] apb_pwdata  = 32'h0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        jtag_tms    = 1'b1;
  logic        jtag_tdi    = 1'b0;
  wire         jtag_tdo;
  wire         jtag_tdo_en;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [95:0] scan_in     = 96'h0;
  wire  [95:0] scan_out;

  hpe_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_frame   (pix_frame),
    .pix_line    (pix_line),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .axis_tdata  (axis_tdata),
    .axis_tvalid (axis_tvalid),
    .axis_tlast  (axis_tlast),
    .axis_tready (axis_tready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .jtag_tck    (jtag_tck),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_tdo_en (jtag_tdo_en),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------
  int     errors        = 0;
  longint watchdog_end  = 400000;
  string  test_name     = "workload";

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR %s: cycle %0d (%0.1f ns): %s", test_name, cycle, $realtime, message);
    if (errors == ERROR_PRINTS)
      $display("ERROR %s: further errors not printed", test_name);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  always @(posedge clk)
    if (cycle >= watchdog_end) begin
      fail($sformatf("watchdog after %0d cycles", watchdog_end));
      finish_run();
    end

  task automatic check_equal(input string label, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s: seen %08h, expected %08h", label, seen, expected));
  endtask

  // ---------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------
  logic [24:0] pixels        [0:MAX_IMAGES*8192-1];
  logic [32:0] expect_words  [0:MAX_IMAGES*64-1];
  logic [32:0] case_config   [0:16];
  logic [32:0] case_weights  [0:511];
  int          case_frames   = 0;
  string       case_name     = "";

  // Every entry starts with bit 24 (bit 32) set, so a missing or short
  // file shows as an entry that $readmemh did not overwrite.
  task automatic load_case(input string name, input int frames);
    string path;
    case_name   = name;
    case_frames = frames;
    for (int i = 0; i < MAX_IMAGES * 8192; i++)
      pixels[i] = 25'h100_0000;
    for (int i = 0; i < MAX_IMAGES * 64; i++)
      expect_words[i] = 33'h1_0000_0000;
    for (int i = 0; i < 17; i++)
      case_config[i] = 33'h1_0000_0000;
    for (int i = 0; i < 512; i++)
      case_weights[i] = 33'h1_0000_0000;

    path = $sformatf("tests/cases/%s/config.hex", name);
    $readmemh(path, case_config);
    path = $sformatf("tests/cases/%s/weights.hex", name);
    $readmemh(path, case_weights);
    for (int k = 0; k < frames; k++) begin
      path = $sformatf("tests/cases/%s/frame_%0d.hex", name, k);
      $readmemh(path, pixels, k * 8192, k * 8192 + 8191);
      path = $sformatf("tests/cases/%s/expect_%0d.hex", name, k);
      $readmemh(path, expect_words, k * 64, k * 64 + 63);
    end

    for (int i = 0; i < 17; i++)
      if (case_config[i][32])
        fail($sformatf("case %s: config.hex short or missing", name));
    for (int i = 0; i < 512; i++)
      if (case_weights[i][32])
        fail($sformatf("case %s: weights.hex short or missing", name));
    for (int k = 0; k < frames; k++) begin
      if (pixels[k * 8192][24] || pixels[k * 8192 + 8191][24])
        fail($sformatf("case %s: frame_%0d.hex short or missing", name, k));
      if (expect_words[k * 64][32] || expect_words[k * 64 + 63][32])
        fail($sformatf("case %s: expect_%0d.hex short or missing", name, k));
    end
    if (errors != 0)
      finish_run();
  endtask

  // ---------------------------------------------------------------
  // Register and settings model
  // ---------------------------------------------------------------
  logic [19:0] shadow_region           = REGION_RESET[19:0];
  logic [9:0]  shadow_carrier    [16];
  logic [19:0] committed_region        = REGION_RESET[19:0];
  logic [9:0]  committed_carrier [16];
  bit          settings_index          = 1'b0;
  bit          commit_pending          = 1'b0;
  bit          weights_loaded          = 1'b0;
  longint      wu_cycle          [$];
  int          wu_value          [$];

  function automatic void model_core_reset();
    shadow_region    = REGION_RESET[19:0];
    committed_region = REGION_RESET[19:0];
    for (int ch = 0; ch < 16; ch++) begin
      shadow_carrier[ch]    = CARRIER_RESET[9:0];
      committed_carrier[ch] = CARRIER_RESET[9:0];
    end
    settings_index = 1'b0;
    commit_pending = 1'b0;
    wu_cycle.push_back(cycle);
    wu_value.push_back(1);
  endfunction

  // Level of CTRL.weight_update over [first, last]: 0, 1, or 2 when it
  // changed or was unknown inside.
  function automatic int wu_level(input longint first, input longint last);
    int level;
    level = 1;
    for (int i = 0; i < wu_cycle.size(); i++)
      if (wu_cycle[i] <= first)
        level = wu_value[i];
    for (int i = 0; i < wu_cycle.size(); i++)
      if (wu_cycle[i] > first && wu_cycle[i] <= last && wu_value[i] != level)
        level = 2;
    return level;
  endfunction

  // ---------------------------------------------------------------
  // Frame table
  // ---------------------------------------------------------------
  int          frame_image       [4096];
  logic [3:0]  frame_bad         [4096];
  bit          frame_index       [4096];
  logic [19:0] frame_region      [4096];
  logic [9:0]  frame_carrier     [4096][16];
  bit          frame_weights     [4096];
  longint      frame_start       [4096];
  longint      frame_last_pair   [4096];
  longint      frame_row_end     [4096][4];
  bit          frame_delivered   [4096];
  bit          frame_droppable   [4096];
  longint      frame_packet_end  [4096];
  int          next_frame        = 0;
  int          last_delivered    = -1;
  bit          allow_drop        = 1'b0;
  logic [31:0] received          [256][64];

  function automatic void clear_frames();
    for (int f = 0; f < 4096; f++) begin
      frame_image[f]      = -1;
      frame_bad[f]        = 4'b0;
      frame_delivered[f]  = 1'b0;
      frame_droppable[f]  = 1'b0;
      frame_packet_end[f] = 0;
      frame_start[f]      = 0;
      frame_last_pair[f]  = 0;
    end
    next_frame     = 0;
    last_delivered = -1;
  endfunction

  function automatic int register_frame(input int image);
    int f;
    f = next_frame;
    next_frame++;
    if (commit_pending) begin
      committed_region = shadow_region;
      for (int ch = 0; ch < 16; ch++)
        committed_carrier[ch] = shadow_carrier[ch];
      settings_index = !settings_index;
      commit_pending = 1'b0;
    end
    frame_image[f]     = image;
    frame_bad[f]       = 4'b0;
    frame_index[f]     = settings_index;
    frame_region[f]    = committed_region;
    for (int ch = 0; ch < 16; ch++)
      frame_carrier[f][ch] = committed_carrier[ch];
    frame_weights[f]   = weights_loaded;
    frame_start[f]     = cycle;
    frame_delivered[f] = 1'b0;
    frame_droppable[f] = allow_drop;
    return f;
  endfunction

  // ---------------------------------------------------------------
  // Expected result words
  // ---------------------------------------------------------------
  function automatic logic [31:0] filler_word(input int index);
    logic [3:0] ch;
    ch = 4'(index / 4);
    if (index % 4 == 2)
      return {12'h000, ch, 6'b010001, 10'b0};
    return 32'h0;
  endfunction

  function automatic bit region_empty(input logic [19:0] region);
    return (region[4:0] > region[9:5]) || (region[14:10] > region[19:15]);
  endfunction

  function automatic logic signed [15:0] tilt_offset(input logic [4:0] peak, input logic [4:0] carrier);
    logic [4:0] wrapped;
    wrapped = peak - carrier + 5'd16;
    return 16'(($signed({11'b0, wrapped}) - 16) * 256);
  endfunction

  function automatic void expected_word(input int f, input int index,
                                        output logic [31:0] value, output logic [31:0] mask);
    int          ch;
    int          j;
    int          row;
    int          level;
    logic [32:0] word;
    logic [9:0]  case_carrier;
    logic [9:0]  used_carrier;
    logic [15:0] tilt_x;
    logic [15:0] tilt_y;
    logic [9:0]  peak;

    ch   = index / 4;
    j    = index % 4;
    row  = ch / 4;
    word = expect_words[frame_image[f] * 64 + index];
    value = word[31:0];
    mask  = 32'hFFFF_FFFF;

    if (j == 2) begin
      level        = wu_level(frame_row_end[f][row], frame_row_end[f][row] + COMBINE_SPAN);
      value[31:20] = 12'(f);
      value[10]    = frame_bad[f][row];
      value[12]    = (level == 1);
      value[13]    = frame_index[f];
      value[14]    = 1'b0;
      if (level == 2)
        mask[12] = 1'b0;
    end

    if (frame_bad[f][row]) begin
      if (j == 2)
        mask = mask & 32'hFFFF_F400;
      else
        mask = 32'h0;
      return;
    end

    if (frame_region[f] != case_config[0][19:0]) begin
      if (region_empty(frame_region[f])) begin
        case (j)
          0, 1: mask = 32'h0;
          2: begin
            value[11]  = 1'b1;
            value[4:0] = frame_region[f][4:0];
            value[9:5] = frame_region[f][14:10];
          end
          3: value = 32'h0;
        endcase
      end else begin
        mask = (j == 2) ? (mask & 32'hFFFF_F400) : 32'h0;
      end
      return;
    end

    case_carrier = case_config[1 + ch][9:0];
    used_carrier = frame_carrier[f][ch];
    if (used_carrier != case_carrier) begin
      if (used_carrier[2:0] == case_carrier[2:0] && used_carrier[7:5] == case_carrier[7:5]) begin
        if (j == 1) begin
          peak   = expect_words[frame_image[f] * 64 + 4 * ch + 2][9:0];
          tilt_x = value[15:0] - tilt_offset(peak[4:0], case_carrier[4:0]) + tilt_offset(peak[4:0], used_carrier[4:0]);
          tilt_y = value[31:16] - tilt_offset(peak[9:5], case_carrier[9:5]) + tilt_offset(peak[9:5], used_carrier[9:5]);
          value  = {tilt_y, tilt_x};
        end
      end else if (j < 2) begin
        mask = 32'h0;
      end
    end

    if (!frame_weights[f] && j == 0)
      mask = 32'h0;
  endfunction

  // ---------------------------------------------------------------
  // Camera driver
  // ---------------------------------------------------------------
  int cam_lines       = FRAME_LINES;
  int cam_short_line  = -1;
  int cam_short_gap   = 0;
  int cam_long_line   = -1;
  int cam_early_line  = -1;
  int cam_fall_delay  = 0;
  int cam_frame_lead  = 2;
  int cam_gaps        = GAPS_NONE;
  int cam_frames_sent = 0;
  longint column_pair_cycle [4];
  int     column_pitch_min  [4] = '{default: 1 << 30};
  int reset_generation = 0;

  function automatic logic [23:0] idle_data();
    return 24'(32'hA5C3_96E1 ^ (cycle * 32'h9E37_79B9));
  endfunction

  // Cycles with pix_valid low ahead of pair p. In GAPS_VARYING an even
  // line holds 4 to 7 gap cycles ahead of the first pair of partition 1, 2
  // or 3, with the idle time cut to match, and the next line none, so that
  // partition's win_sol come as little as 65 cycles apart. Some odd lines
  // stretch inside a window line instead.
  function automatic int pair_gap(input int line, input int p);
    int k;
    k = line / 2;
    if (line == cam_short_line && p == 30)
      return cam_short_gap;
    case (cam_gaps)
      GAPS_FIXED:
        return (p == 20 || p == 41) ? 1 : 0;
      GAPS_VARYING: begin
        if (line >= FRAME_LINES - 1)
          return 0;
        if (line % 2 == 0)
          return (p == 16 * (1 + k % 3)) ? 7 - k % 4 : 0;
        if (k % 2 == 1)
          return (p == 16 * (1 + (k + 1) % 3) + 5) ? 3 : 0;
        return 0;
      end
      default:
        return 0;
    endcase
  endfunction

  // One frame: pix_frame rises two cycles ahead of line 0 and falls at
  // the first idle cycle of the last line, so back-to-back calls give
  // lines exactly 72 cycles apart. cam_frame_lead 0 raises pix_frame with
  // the first pair of line 0, in the first cycle after the call.
  task automatic camera_frame(input int image, input bit accept, output int number);
    int     pairs;
    int     idle;
    int     error_line;
    longint line_start;
    longint previous_start;
    int     generation;

    number     = -1;
    generation = reset_generation;
    error_line = FRAME_LINES;
    if (cam_lines < FRAME_LINES)
      error_line = cam_lines;
    if (cam_short_line >= 0 && cam_short_line < error_line)
      error_line = cam_short_line;
    if (cam_long_line >= 0 && cam_long_line < error_line)
      error_line = cam_long_line;
    if (cam_early_line >= 0 && cam_early_line < error_line)
      error_line = cam_early_line;

    if (cam_frame_lead > 0) begin
      @(posedge clk);
      pix_frame <= 1'b1;
      pix_line  <= 1'b0;
      pix_valid <= 1'b0;
      pix_data  <= idle_data();
    end
    if (accept) begin
      number = register_frame(image);
      for (int row = 0; row < 4; row++)
        if (error_line < 32 * row + 32)
          frame_bad[number][row] = 1'b1;
    end
    for (int i = 1; i < cam_frame_lead; i++) begin
      @(posedge clk);
      pix_data <= idle_data();
    end

    previous_start = cycle;
    for (int line = 0; line < cam_lines; line++) begin
      pairs = LINE_PAIRS;
      idle  = 8;
      if (line == cam_short_line) begin
        pairs = 50;
        idle  = 22;
      end
      if (line == cam_long_line)
        pairs = 65;
      if (line + 1 == cam_early_line)
        idle = 6;
      if (cam_gaps == GAPS_VARYING)
        for (int p = 0; p < pairs; p++)
          idle -= pair_gap(line, p);
      if (line == cam_lines - 1)
        idle += cam_fall_delay;

      for (int p = 0; p < pairs; p++) begin
        repeat (pair_gap(line, p)) begin
          @(posedge clk);
          pix_line  <= 1'b1;
          pix_valid <= 1'b0;
          pix_data  <= idle_data();
        end
        @(posedge clk);
        if (p == 0)
          line_start = cycle;
        if (p % 16 == 0) begin
          if (line > 0 && cycle - column_pair_cycle[p / 16] < column_pitch_min[p / 16])
            column_pitch_min[p / 16] = int'(cycle - column_pair_cycle[p / 16]);
          column_pair_cycle[p / 16] = cycle;
        end
        pix_frame <= 1'b1;
        pix_line  <= 1'b1;
        pix_valid <= 1'b1;
        pix_data  <= pixels[image * 8192 + (line % FRAME_LINES) * 64 + (p % 64)][23:0];
      end

      if (number >= 0 && generation != reset_generation)
        number = -1;
      if (number >= 0) begin
        if (line == FRAME_LINES - 1)
          frame_last_pair[number] = cycle;
        if (line % 32 == 31 && line < FRAME_LINES)
          frame_row_end[number][line / 32] = cycle;
        if (line < error_line)
          previous_start = line_start;
      end

      for (int i = 0; i < idle; i++) begin
        @(posedge clk);
        pix_line  <= 1'b0;
        pix_valid <= 1'b0;
        pix_data  <= idle_data();
        if (line == cam_lines - 1 && i == cam_fall_delay)
          pix_frame <= 1'b0;
        if (line == cam_lines - 1 && i == cam_fall_delay + 5)
          break;
      end
    end

    // padded rows end on the nominal line grid after the last good line
    if (number >= 0 && error_line < FRAME_LINES) begin
      for (int row = 0; row < 4; row++)
        if (32 * row + 31 >= error_line - 1)
          frame_row_end[number][row] = previous_start + (32 * row + 31 - (error_line - 1)) * 72 + 63;
      frame_last_pair[number] = frame_row_end[number][3];
    end

    cam_lines      = FRAME_LINES;
    cam_short_line = -1;
    cam_short_gap  = 0;
    cam_long_line  = -1;
    cam_early_line = -1;
    cam_fall_delay = 0;
    cam_frame_lead = 2;
    cam_frames_sent++;
  endtask

  task automatic camera_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      pix_frame <= 1'b0;
      pix_line  <= 1'b0;
      pix_valid <= 1'b0;
      pix_data  <= idle_data();
    end
  endtask

  task automatic camera_run(input int first, input int count);
    int number;
    for (int k = 0; k < count; k++)
      camera_frame((first + k) % case_frames, 1'b1, number);
  endtask

  // ---------------------------------------------------------------
  // Stream sink
  // ---------------------------------------------------------------
  int          ready_mode        = READY_ALWAYS;
  int          ready_hold_at     = 64;
  int          stall_left        = 0;
  int          stalled_at        = -1;
  logic [31:0] packet_words      [64];
  int          packet_count      = 0;
  int          packets_seen      = 0;
  int          packet_filler_min = 64;
  int          packet_filler_max = 64;
  int          fillers_seen      = 0;
  longint      worst_latency     = 0;
  int          reset_cycles      = 0;
  bit          stream_quiet      = 1'b0;

  function automatic int frames_missing();
    int count;
    count = 0;
    for (int f = 0; f < next_frame; f++)
      if (frame_image[f] >= 0 && !frame_delivered[f])
        count++;
    return count;
  endfunction

  function automatic int next_expected_frame();
    for (int f = last_delivered + 1; f < next_frame; f++)
      if (frame_image[f] >= 0 && !frame_delivered[f])
        return f;
    return -1;
  endfunction

  task automatic finish_packet();
    int          f;
    bit          filler;
    int          shown;
    logic [31:0] value;
    logic [31:0] mask;
    longint      latency;

    if (packet_filler_min <= 2 && packet_words[2] == filler_word(2))
      f = next_expected_frame();
    else
      f = int'(packet_words[2][31:20]);

    if (f < 0 || f >= next_frame || frame_image[f] < 0) begin
      fail($sformatf("packet %0d carries frame %0d, which the bench did not have accepted (word 2 %08h)",
                     packets_seen, f, packet_words[2]));
      packets_seen++;
      return;
    end
    if (frame_delivered[f] || f <= last_delivered)
      fail($sformatf("packet %0d repeats or reorders frame %0d (last delivered %0d)", packets_seen, f, last_delivered));
    for (int g = last_delivered + 1; g < f; g++)
      if (frame_image[g] >= 0 && !frame_delivered[g]) begin
        if (!frame_droppable[g])
          fail($sformatf("frame %0d never delivered, packet of frame %0d came first", g, f));
      end

    filler = 1'b0;
    shown  = 0;
    for (int i = 0; i < 64; i++) begin
      if (i > packet_filler_max)
        filler = 1'b1;
      expected_word(f, i, value, mask);
      if (!filler && i >= packet_filler_min && packet_words[i] == filler_word(i)
          && (packet_words[i] & mask) != (value & mask))
        filler = 1'b1;
      if (filler) begin
        if (packet_words[i] != filler_word(i)) begin
          if (shown++ < 4)
            fail($sformatf("frame %0d word %0d: seen %08h, expected filler %08h", f, i, packet_words[i], filler_word(i)));
        end else begin
          fillers_seen++;
        end
      end else if ((packet_words[i] & mask) != (value & mask)) begin
        if (shown++ < 4)
          fail($sformatf("frame %0d (image %0d) word %0d: seen %08h, expected %08h under mask %08h",
                         f, frame_image[f], i, packet_words[i], value, mask));
      end
    end
    if (shown > 4)
      fail($sformatf("frame %0d: %0d mismatching words in all", f, shown));

    for (int i = 0; i < 64; i++)
      received[f % 256][i] = packet_words[i];
    frame_delivered[f]  = 1'b1;
    frame_packet_end[f] = cycle;
    last_delivered      = f;
    packets_seen++;
    packet_filler_min   = 64;
    packet_filler_max   = 64;
    if (frame_last_pair[f] != 0 && frame_bad[f] == 4'b0) begin
      latency = cycle - 1 - frame_last_pair[f];
      if (latency > worst_latency)
        worst_latency = latency;
    end
  endtask

  always @(posedge clk) begin
    int next_count;

    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 1 && axis_tvalid === 1'b1)
        fail("axis_tvalid high while rst_n is asserted");
      packet_count = 0;
    end else begin
      reset_cycles = 0;
      if (axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
        if (stream_quiet)
          fail($sformatf("word %08h delivered while the stream must stay quiet", axis_tdata));
        packet_words[packet_count] = axis_tdata;
        if (axis_tlast !== (packet_count == 63))
          fail($sformatf("axis_tlast %b on word %0d of packet %0d", axis_tlast, packet_count, packets_seen));
        packet_count++;
        if (packet_count == 64 || axis_tlast === 1'b1) begin
          if (packet_count == 64)
            finish_packet();
          else
            fail($sformatf("packet %0d ended after %0d words", packets_seen, packet_count));
          packet_count = 0;
          stalled_at   = -1;
        end
      end else if (axis_tvalid !== 1'b1 && axis_tvalid !== 1'b0) begin
        fail("axis_tvalid unknown after reset");
      end
    end

    next_count = packet_count;
    case (ready_mode)
      READY_ALWAYS:
        axis_tready <= 1'b1;
      READY_HOLD:
        axis_tready <= 1'b0;
      READY_WAIT:
        axis_tready <= (axis_tvalid === 1'b1) && !(axis_tready === 1'b1);
      READY_HOLD_AT:
        axis_tready <= (next_count < ready_hold_at);
      READY_PATTERN: begin
        if (stall_left > 0) begin
          stall_left--;
          axis_tready <= 1'b0;
        end else if (next_count % 4 == packets_seen % 4 && stalled_at != next_count) begin
          if (next_count == 0 && axis_tvalid !== 1'b1) begin
            axis_tready <= 1'b0;
          end else begin
            stalled_at  = next_count;
            stall_left  = (next_count / 4) % 3;
            axis_tready <= 1'b0;
          end
        end else begin
          axis_tready <= 1'b1;
        end
      end
      default:
        axis_tready <= 1'b1;
    endcase
  end

  task automatic wait_delivered(input int f, input int limit);
    longint give_up;
    give_up = cycle + limit;
    while (!frame_delivered[f] && cycle < give_up)
      @(posedge clk);
    if (!frame_delivered[f])
      fail($sformatf("frame %0d not delivered within %0d cycles", f, limit));
  endtask

  task automatic wait_all_delivered(input int limit);
    longint give_up;
    int     f;
    give_up = cycle + limit;
    f = next_expected_frame();
    while (f >= 0 && cycle < give_up) begin
      if (frame_droppable[f] && cycle > give_up - limit / 2)
        break;
      @(posedge clk);
      f = next_expected_frame();
    end
    for (int g = last_delivered + 1; g < next_frame; g++)
      if (frame_image[g] >= 0 && !frame_delivered[g] && !frame_droppable[g])
        fail($sformatf("frame %0d accepted but never delivered", g));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------
  bit     apb_abort       = 1'b0;
  bit     apb_aligned     = 1'b0;
  int     apb_waits       = 0;
  longint apb_end_cycle   = 0;

  realtime apb_end_time = -1.0;
  bit      apb_lock     = 1'b0;

  // Setup phase on the next rising edge, or on this one when the caller
  // sets apb_aligned right after an edge or the previous transfer ended at
  // this very edge (back-to-back transfers).
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    while (apb_lock)
      @(posedge apb_pclk);
    apb_lock = 1'b1;
    if (!apb_aligned && $realtime != apb_end_time)
      @(posedge apb_pclk);
    apb_aligned = 1'b0;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge apb_pclk);
    if (!apb_abort)
      apb_penable <= 1'b1;
    apb_waits = 0;
    while (!apb_abort) begin
      @(posedge apb_pclk);
      apb_waits++;
      if (apb_pready === 1'b1 || apb_waits >= APB_TIMEOUT)
        break;
    end
    read_data = apb_prdata;
    error     = (apb_pslverr === 1'b1);
    if (!apb_abort) begin
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite  <= 1'b0;
    end
    apb_end_cycle = cycle;
    apb_end_time  = $realtime;
    if (apb_abort) begin
      error = 1'b1;
    end else if (apb_waits >= APB_TIMEOUT) begin
      fail($sformatf("APB %s at %03h never completed", write ? "write" : "read", address));
      error = 1'b1;
    end
    apb_lock = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("APB write %08h to %03h answered with pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("APB read of %03h answered with pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h: seen %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    wu_cycle.push_back(cycle);
    wu_value.push_back(2);
    apb_write(ADDR_CTRL, value);
    wu_cycle.push_back(cycle);
    wu_value.push_back(value[2]);
    if (value[1])
      commit_pending = 1'b1;
  endtask

  task automatic write_region(input logic [31:0] value);
    apb_write(ADDR_REGION, value);
    shadow_region = value[19:0];
  endtask

  task automatic write_carrier(input int ch, input logic [31:0] value);
    apb_write(ADDR_CARRIER + 12'(4 * ch), value);
    shadow_carrier[ch] = value[9:0];
  endtask

  logic [31:0] loaded_weights [512];

  // Words that already hold the case's value are skipped unless forced.
  task automatic write_weights(input bit all = 1'b1);
    for (int i = 0; i < 512; i++)
      if (all || !weights_loaded || loaded_weights[i] != case_weights[i][31:0]) begin
        apb_write(ADDR_WEIGHTS + 12'(4 * i), case_weights[i][31:0]);
        loaded_weights[i] = case_weights[i][31:0];
      end
    weights_loaded = 1'b1;
  endtask

  bit weights_loading = 1'b0;

  task automatic load_weights_under_traffic(input int first);
    longint row_done [4];
    weights_loading = 1'b1;
    for (int i = 0; i < 512; i++) begin
      apb_write(ADDR_WEIGHTS + 12'(4 * i), case_weights[i][31:0]);
      loaded_weights[i] = case_weights[i][31:0];
      if (i % 128 == 127)
        row_done[i / 128] = apb_end_cycle;
    end
    write_ctrl(32'h1);
    weights_loading = 1'b0;
    wait (frame_last_pair[first] != 0);
    for (int row = 0; row < 4; row++)
      if (row_done[row] >= frame_row_end[first][row] + COLUMN_PASS_MIN)
        fail($sformatf("bench: weights of row %0d written at cycle %0d, after the row could be combined", row,
                       row_done[row]));
  endtask

  // Settings and enable first, then the weights in row order while the
  // first frames run, with weight_update set until they are all written.
  task automatic configure_under_traffic();
    write_region(case_config[0][31:0]);
    for (int ch = 0; ch < 16; ch++)
      write_carrier(ch, case_config[1 + ch][31:0]);
    write_ctrl(32'h7);
    weights_loaded = 1'b1;
    fork
      load_weights_under_traffic(next_frame);
    join_none
    wait_cycles(WEIGHT_LEAD);
  endtask

  task automatic configure(input bit weights, input logic [31:0] ctrl);
    write_region(case_config[0][31:0]);
    for (int ch = 0; ch < 16; ch++)
      write_carrier(ch, case_config[1 + ch][31:0]);
    if (weights)
      write_weights();
    write_ctrl(ctrl);
  endtask

  // ---------------------------------------------------------------
  // JTAG driver
  // ---------------------------------------------------------------
  task automatic jtag_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms <= tms;
    jtag_tdi <= tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic jtag_reset_tms();
    bit unused;
    repeat (5) jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = 64'h0;
    for (int i = 0; i < length; i++) begin
      jtag_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (jtag_tdo_en !== 1'b1)
        fail($sformatf("jtag_tdo_en low in a shift state (bit %0d)", i));
    end
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic jtag_ir(input logic [3:0] code, output logic [3:0] captured);
    bit          unused;
    logic [63:0] data_out;
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_shift(4, {60'h0, code}, data_out);
    captured = data_out[3:0];
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_shift(length, data_in, data_out);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    @(posedge jtag_tck);
    if (jtag_tdo_en !== 1'b0)
      fail("jtag_tdo_en high in Run-Test/Idle");
  endtask

  // Scan with a stop in Pause between the two halves
  task automatic jtag_paused_scan(input bit instruction, input int length, input int split,
                                  input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    bit unused;
    jtag_step(1'b1, 1'b0, unused);
    if (instruction)
      jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    data_out = 64'h0;
    for (int i = 0; i < length; i++) begin
      jtag_step(i == split - 1 || i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == split - 1) begin
        jtag_step(1'b0, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
        if (jtag_tdo_en !== 1'b0)
          fail("jtag_tdo_en high in a Pause state");
        jtag_step(1'b1, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
      end
    end
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  // Capture straight to Exit1 and Update: an IR scan loads the captured
  // 0001, which selects IDCODE
  task automatic jtag_empty_scan(input bit instruction);
    bit unused;
    jtag_step(1'b1, 1'b0, unused);
    if (instruction)
      jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_check_idcode(input string label);
    logic [63:0] data_out;
    jtag_dr(32, 64'h0, data_out);
    check_equal({label, ": IDCODE"}, data_out[31:0], IDCODE_VALUE);
  endtask

  task automatic jtag_bist_status(output logic [19:0] status);
    logic [3:0]  captured;
    logic [63:0] data_out;
    jtag_ir(IR_BIST_STATUS, captured);
    check_equal("IR capture", {28'h0, captured}, 32'h1);
    jtag_dr(20, 64'h0, data_out);
    status = data_out[19:0];
  endtask

  // ---------------------------------------------------------------
  // Common sequences
  // ---------------------------------------------------------------
  // Every reset falls shortly after time 0, so the asynchronous resets act
  // before the first clock edge even from a random start state. A second
  // pulse follows because a synchronized reset that starts low gives the
  // registers behind it no falling edge, and a simulator then leaves those
  // behind a closed clock gate at their start values.
  // The first pulse also raises test_mode, which passes the raw resets
  // around their synchronizers.
  task automatic power_up();
    clear_frames();
    model_core_reset();
    #0.5;
    for (int pulse = 0; pulse < 2; pulse++) begin
      rst_n       = 1'b0;
      apb_presetn = 1'b0;
      jtag_trst_n = 1'b0;
      test_mode   = (pulse == 0);
      #40.0;
      if (axis_tvalid !== 1'b0 || apb_pready !== 1'b0 || jtag_tdo_en !== 1'b0)
        fail($sformatf("outputs not in reset: axis_tvalid %b, apb_pready %b, jtag_tdo_en %b", axis_tvalid,
                       apb_pready, jtag_tdo_en));
      test_mode = 1'b0;
      #17.3;
      rst_n = 1'b1;
      #3.9;
      apb_presetn = 1'b1;
      #6.1;
      jtag_trst_n = 1'b1;
      wait_cycles(48);
    end
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    reset_generation++;
    clear_frames();
    model_core_reset();
  endtask

  task automatic check_counts(input int accepted, input int refused, input int dropped, input int frame_errors);
    if (accepted >= 0)
      apb_expect(ADDR_ACCEPTED, accepted, 32'hFFFF_FFFF);
    if (refused >= 0)
      apb_expect(ADDR_REFUSED, refused, 32'hFFFF_FFFF);
    if (dropped >= 0)
      apb_expect(ADDR_DROPPED, dropped, 32'hFFFF_FFFF);
    if (frame_errors >= 0)
      apb_expect(ADDR_ERRORS, frame_errors, 32'hFFFF_FFFF);
  endtask

  task automatic check_slots(input int completed, input int last_frame);
    logic [31:0] expected;
    expected = {4'h0, 12'(last_frame), 5'h0, 3'(completed), 1'b0, 3'(completed), 1'b0, 3'(completed)};
    apb_expect(ADDR_SLOTS, expected, 32'h0FFF_0777);
  endtask

  // ---------------------------------------------------------------
  // Test: workload
  // ---------------------------------------------------------------
  task automatic test_workload();
    // checks: ID and reset values, unmapped access and RESULTS write refused, shadow read-back,
    // weight read-back, every word of five full-rate frames, FRAMES_ACCEPTED,
    // SLOTS, SETTINGS_INDEX, frame_cycles <= 9216, latency_cycles <= 2800,
    // full-rate window for power from the second frame start to the last pair
    logic [31:0] data;
    bit          error;
    int          frames;
    longint      span;
    realtime     power_from;
    realtime     power_to;

    frames = 5;
    watchdog_end = 140000;
    load_case("workload", 4);
    power_up();

    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(ADDR_CTRL, 32'h4, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_REGION, REGION_RESET, 32'hFFFF_FFFF);
    apb_expect(ADDR_CARRIER + 12'd60, CARRIER_RESET, 32'hFFFF_FFFF);
    apb_expect(ADDR_SLOTS, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_BIST, 32'h0, 32'hFFFF_FFFF);
    apb_access(1'b1, 12'h030, 32'hFFFF_FFFF, data, error);
    if (!error)
      fail("write to unmapped 030 answered without pslverr");
    apb_access(1'b0, 12'h030, 32'h0, data, error);
    if (!error || data !== 32'h0)
      fail($sformatf("read of unmapped 030 answered %08h, pslverr %b, expected 0 with pslverr", data, error));
    apb_access(1'b1, ADDR_RESULTS + 12'h10, 32'h1234_5678, data, error);
    if (!error)
      fail("write to RESULTS answered without pslverr");

    configure(1'b1, 32'h3);
    apb_expect(ADDR_REGION, case_config[0][31:0], 32'hFFFF_FFFF);
    for (int ch = 0; ch < 16; ch++)
      apb_expect(ADDR_CARRIER + 12'(4 * ch), case_config[1 + ch][31:0], 32'hFFFF_FFFF);
    for (int i = 0; i < 512; i += 73)
      apb_expect(ADDR_WEIGHTS + 12'(4 * i), case_weights[i][31:0], 32'hFFFF_FFFF);
    apb_expect(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF);

    fork
      camera_run(0, frames);
      begin
        wait (next_frame == 2);
        power_from = $realtime;
        wait (frame_last_pair[frames - 1] != 0);
        power_to = $realtime;
      end
    join
    wait_all_delivered(LATENCY_LIMIT + 2000);

    check_counts(frames, 0, 0, 0);
    check_slots(frames % 8, frames - 1);
    apb_expect(ADDR_INDEX, 32'h1, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);

    // the last frame shares the transform with no successor, so it is not steady state
    span = 0;
    if (frame_delivered[1] && frame_delivered[frames - 2])
      span = (frame_packet_end[frames - 2] - frame_packet_end[1] + (frames - 3) / 2) / (frames - 3);
    else
      fail("no steady-state packets to measure");
    $display("FIGURE frame_cycles %0d", span);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE power_from_ns %0d", longint'(power_from));
    $display("FIGURE power_to_ns %0d", longint'(power_to));
    if (span > FRAME_PERIOD || span == 0)
      fail($sformatf("frame_cycles %0d above %0d", span, FRAME_PERIOD));
    if (worst_latency > LATENCY_LIMIT || worst_latency == 0)
      fail($sformatf("latency_cycles %0d above %0d", worst_latency, LATENCY_LIMIT));
  endtask

  // ---------------------------------------------------------------
  // Test: backpressure
  // ---------------------------------------------------------------
  task automatic test_backpressure();
    // checks: every word of every delivered packet, axis_tlast on word 63 only,
    // no word lost or repeated, axis_tready dropped at beat positions 0..63,
    // frame without a free slot dropped, SLOTS while held, FRAMES_DROPPED,
    // STATUS.dropped and its clear
    int number;

    watchdog_end = 110000;
    load_case("workload", 4);
    power_up();
    configure_under_traffic();
    ready_mode = READY_HOLD;

    fork
      begin
        camera_run(0, 4);
        allow_drop = 1'b1;
        camera_frame(0, 1'b1, number);
        allow_drop = 1'b0;
        camera_run(1, 1);
      end
      begin
        wait (next_frame == 5);
        wait_cycles(4600);
        apb_expect(ADDR_SLOTS, 32'h0003_0044, 32'h0FFF_0777);
        apb_expect(ADDR_STATUS, 32'h4, 32'h3F);
        ready_mode = READY_PATTERN;
      end
    join
    wait_all_delivered(LATENCY_LIMIT + 2000);

    if (frames_missing() != 1)
      fail($sformatf("%0d frames missing from the stream, expected 1", frames_missing()));
    check_counts(6, 0, 1, 0);
    check_slots(5, 5);
    apb_expect(ADDR_STATUS, 32'h4, 32'h3F);
    apb_write(ADDR_STATUS, 32'h4);
    apb_expect(ADDR_STATUS, 32'h0, 32'h3F);
    if (packets_seen < 4)
      fail("fewer than four packets, so not every beat position was stalled");
  endtask

  // ---------------------------------------------------------------
  // Test: tvalid_wait
  // ---------------------------------------------------------------
  task automatic test_tvalid_wait();
    // checks: packets complete with a sink that raises axis_tready only after
    // axis_tvalid, every word of the edges case (carriers at the spectrum
    // edges, wrapped crops), no packet missing, with pix_valid gaps that
    // differ from line to line at the 72-cycle line pitch
    watchdog_end = 60000;
    load_case("edges", 2);
    power_up();
    configure_under_traffic();
    ready_mode = READY_WAIT;
    cam_gaps   = GAPS_VARYING;
    camera_run(0, 2);
    wait_all_delivered(LATENCY_LIMIT + 2000);
    check_counts(2, 0, 0, 0);
    $display("tvalid_wait: first pairs of partitions 0 to 3 at least %0d, %0d, %0d and %0d cycles apart",
             column_pitch_min[0], column_pitch_min[1], column_pitch_min[2], column_pitch_min[3]);
    for (int c = 1; c < 4; c++)
      if (column_pitch_min[c] > 65)
        fail($sformatf("bench: first pairs of partition %0d never came closer than %0d cycles", c,
                       column_pitch_min[c]));
  endtask

  // ---------------------------------------------------------------
  // Test: settings
  // ---------------------------------------------------------------
  task automatic test_settings();
    // checks: CTRL.weight_update set at reset and flagged until cleared,
    // shadow writes without effect until the next frame start after commit,
    // CTRL.commit pending read-back, SETTINGS_INDEX and the index flag,
    // empty region gives dark records at (u_min, v_min) with zero m,
    // carriers moved by 8 bins shift tilt by 8 bins only,
    // weight_update flag while weights are rewritten under traffic
    logic [31:0] empty_region;

    watchdog_end = 100000;
    load_case("workload", 4);
    power_up();
    apb_expect(ADDR_CTRL, 32'h4, 32'hFFFF_FFFF);
    configure_under_traffic();
    empty_region = {12'h0, case_config[0][19:10], 5'd10, 5'd20};

    fork
      camera_run(0, 5);
      begin
        wait (next_frame == 2);
        wait_cycles(2000);
        write_ctrl(32'h1);
        apb_expect(ADDR_INDEX, 32'h1, 32'hFFFF_FFFF);
        write_region(empty_region);
        for (int ch = 0; ch < 16; ch += 2)
          write_carrier(ch, case_config[1 + ch][31:0] ^ 32'h8);
        apb_expect(ADDR_REGION, empty_region, 32'hFFFF_FFFF);
        write_ctrl(32'h3);
        apb_expect(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF);

        wait (next_frame == 3);
        wait_cycles(300);
        apb_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
        apb_expect(ADDR_INDEX, 32'h0, 32'hFFFF_FFFF);
        write_region(case_config[0][31:0]);
        write_ctrl(32'h3);
        write_ctrl(32'h5);
        write_weights();
        write_ctrl(32'h1);

        wait (next_frame == 4);
        apb_expect(ADDR_INDEX, 32'h1, 32'hFFFF_FFFF);
        apb_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
      end
    join
    wait_all_delivered(LATENCY_LIMIT + 2000);
    check_counts(5, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------
  // Test: reset_core
  // ---------------------------------------------------------------
  task automatic core_reset_access(input bit write, input logic [11:0] address);
    logic [31:0] data;
    bit          error;
    apb_access(write, address, 32'h0000_0155, data, error);
    if (!error)
      fail($sformatf("APB %s of %03h during rst_n answered without pslverr", write ? "write" : "read", address));
    if (apb_waits > 2)
      fail($sformatf("APB access during rst_n took %0d wait cycles", apb_waits - 1));
  endtask

  task automatic apb_until_idle(input logic [11:0] address, output logic [31:0] data, output int tries);
    bit error;
    tries = 0;
    do begin
      apb_access(1'b0, address, 32'h0, data, error);
      tries++;
    end while (error && tries < 40);
    if (error)
      fail($sformatf("APB still answers pslverr after %0d tries", tries));
  endtask

  task automatic test_reset_core();
    // checks: axis_tvalid low during rst_n, open packet abandoned, APB accesses
    // during rst_n and one waiting in the crossing when it falls complete at
    // once with pslverr, frame running at release
    // ignored and not counted, weights kept, next frame numbered 0 and correct,
    // CTRL read-back
    // after a write in the first APB cycle after release, frame starting in
    // the first cycle after release not accepted, FRAMES_ACCEPTED
    logic [31:0] data;
    bit          error;
    int          number;
    int          tries;
    realtime     reset_time;

    watchdog_end = 90000;
    load_case("workload", 4);
    power_up();
    configure_under_traffic();

    fork
      begin
        camera_run(0, 2);
        cam_lines = 60;
        camera_frame(2, 1'b1, number);
        camera_idle(20);
        camera_frame(3, 1'b1, number);
        camera_idle(20);
      end
      begin
        wait_delivered(0, 3 * FRAME_PERIOD);
        ready_hold_at = 10;
        ready_mode    = READY_HOLD_AT;
        while (packet_count != 10)
          @(posedge clk);
        wait_cycles(20);
        wait (!weights_loading);

        // rst_n falls while a register read waits in the crossing
        fork
          apb_access(1'b0, ADDR_STATUS, 32'h0, data, error);
          begin
            wait (apb_penable === 1'b1);
            @(posedge apb_pclk);
            #(clk_period * 0.3);
            core_reset_assert();
            reset_time   = $realtime;
            stream_quiet = 1'b1;
            ready_mode   = READY_ALWAYS;
          end
        join
        if (!error)
          fail("APB read waiting in the crossing at rst_n answered without pslverr");
        if (apb_end_time - reset_time > 80.0)
          fail($sformatf("APB read waiting at rst_n ended %0.1f ns after it", apb_end_time - reset_time));
        repeat (5) @(posedge apb_pclk);
        core_reset_access(1'b0, ADDR_CTRL);
        core_reset_access(1'b1, ADDR_REGION);
        core_reset_access(1'b0, ADDR_RESULTS + 12'h24);
        wait_cycles(100);
        #(clk_period * 0.6);
        rst_n = 1'b1;
        stream_quiet = 1'b0;
        apb_until_idle(ADDR_ID, data, tries);
        check_equal("ID after rst_n", data, ID_VALUE);
        apb_expect(ADDR_CTRL, 32'h4, 32'hFFFF_FFFF);
        configure(1'b0, 32'h3);
      end
    join

    wait_all_delivered(LATENCY_LIMIT + 2000);
    check_counts(1, 0, 0, 0);

    // reset again while idle, then a frame and an access right at release
    #(clk_period * 0.3);
    core_reset_assert();
    wait_cycles(50);
    cam_lines = 16;
    fork
      camera_frame(0, 1'b0, number);
      begin
        @(posedge clk);
        rst_n <= 1'b1;
        @(posedge apb_pclk);
        apb_aligned = 1'b1;
        apb_access(1'b1, ADDR_CTRL, 32'h3, data, error);
        apb_until_idle(ADDR_CTRL, data, tries);
        if (error)
          check_equal("CTRL after a refused write", data, 32'h4);
        else
          check_equal("CTRL after an accepted write", data, 32'h3);
        configure(1'b0, 32'h3);
      end
    join
    camera_frame(1, 1'b1, number);
    camera_idle(20);
    wait_all_delivered(LATENCY_LIMIT + 2000);
    check_counts(1, -1, 0, 0);
    apb_expect(ADDR_INDEX, 32'h1, 32'hFFFF_FFFF);
  endtask

  // ---------------------------------------------------------------
  // Test: reset_apb
  // ---------------------------------------------------------------
  bit apb_busy = 1'b0;

  task automatic test_reset_apb();
    // checks: apb_presetn at four points of a write (setup, access, wait,
    // weight write), abandoned transfer, pslverr until idle then normal after
    // release, written register old or new, no other register changed,
    // traffic words and flags unchanged throughout
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [11:0] address;
    bit          error;
    int          tries;
    bit          normal;

    watchdog_end = 60000;
    load_case("workload", 4);
    power_up();
    configure_under_traffic();

    fork
      camera_run(0, 3);
      begin
        wait (next_frame == 2);
        wait (!weights_loading);
        wait_cycles(500);
        for (int point = 0; point < 4; point++) begin
          address   = (point == 3) ? ADDR_WEIGHTS + 12'd4 : ADDR_CARRIER + 12'd20;
          old_value = (point == 3) ? case_weights[1][31:0] : {22'h0, shadow_carrier[5]};
          new_value = (point == 3) ? case_weights[1][31:0] : 32'h0000_0200 + 32'(point * 37 + 3);
          fork
            begin
              apb_busy = 1'b1;
              apb_access(1'b1, address, new_value, data, error);
              apb_busy = 1'b0;
            end
            begin
              @(posedge apb_pclk);
              if (point == 1 || point == 3)
                @(posedge apb_pclk);
              if (point == 2)
                repeat (3) @(posedge apb_pclk);
              #4.0;
              apb_abort   = 1'b1;
              apb_presetn = 1'b0;
              apb_psel    = 1'b0;
              apb_penable = 1'b0;
              wait (!apb_busy);
              repeat (3) @(posedge apb_pclk);
              apb_presetn <= 1'b1;
              apb_abort   = 1'b0;
            end
          join
          apb_aligned = 1'b1;
          normal = 1'b0;
          tries  = 0;
          do begin
            apb_access(1'b0, address, 32'h0, data, error);
            tries++;
            if (!error)
              normal = 1'b1;
          end while (error && tries < 40);
          if (!normal)
            fail("APB never answers normally after apb_presetn");
          if (data != old_value && data != new_value)
            fail($sformatf("register %03h holds %08h after apb_presetn, expected %08h or %08h",
                           address, data, old_value, new_value));
          if (point != 3)
            shadow_carrier[5] = data[9:0];
          apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
          apb_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
          apb_expect(ADDR_REGION, case_config[0][31:0], 32'hFFFF_FFFF);
          for (int ch = 0; ch < 16; ch++)
            apb_expect(ADDR_CARRIER + 12'(4 * ch), {22'h0, shadow_carrier[ch]}, 32'hFFFF_FFFF);
          apb_expect(ADDR_WEIGHTS, case_weights[0][31:0], 32'hFFFF_FFFF);
          apb_expect(ADDR_WEIGHTS + 12'd4, case_weights[1][31:0], 32'hFFFF_FFFF);
          wait_cycles(1000);
        end
      end
    join
    wait_all_delivered(LATENCY_LIMIT + 2000);
    check_counts(3, 0, 0, 0);
    apb_expect(ADDR_INDEX, 32'h1, 32'hFFFF_FFFF);
  endtask

  // ---------------------------------------------------------------
  // Test: reset_jtag
  // ---------------------------------------------------------------
  task automatic test_reset_jtag();
    // checks: IDCODE after TMS reset, IR capture 0001, jtag_tdo_en low in
    // reset, TAP in Test-Logic-Reset with IDCODE after jtag_trst_n, access
    // from the third rising edge of jtag_tck after release, traffic unaffected
    logic [3:0]  captured;
    logic [63:0] data_out;
    bit          unused;

    watchdog_end = 50000;
    load_case("workload", 4);
    power_up();
    configure_under_traffic();

    fork
      camera_run(0, 2);
      begin
        wait (next_frame == 2);
        wait_cycles(300);
        jtag_reset_tms();
        jtag_check_idcode("after TMS reset");
        jtag_ir(IR_BYPASS, captured);
        check_equal("IR capture", {28'h0, captured}, 32'h1);
        jtag_step(1'b1, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
        jtag_step(1'b0, 1'b0, unused);
        repeat (5) jtag_step(1'b0, 1'b1, unused);

        @(negedge jtag_tck);
        #13.0;
        jtag_trst_n = 1'b0;
        repeat (2) @(posedge jtag_tck);
        #1.0;
        if (jtag_tdo_en !== 1'b0)
          fail("jtag_tdo_en high while jtag_trst_n is asserted");
        @(posedge jtag_tck);
        #7.0;
        jtag_trst_n = 1'b1;
        repeat (3) jtag_step(1'b0, 1'b0, unused);
        jtag_check_idcode("first access after jtag_trst_n");
        jtag_ir(IR_BYPASS, captured);
        check_equal("IR capture after jtag_trst_n", {28'h0, captured}, 32'h1);
        jtag_dr(8, 64'h00A5, data_out);
        check_equal("BYPASS after jtag_trst_n", {24'h0, data_out[7:0]}, 32'h4A);
      end
    join
    wait_all_delivered(LATENCY_LIMIT + 2000);
    check_counts(2, 0, 0, 0);
  endtask
  // ---------------------------------------------------------------
  // Test: apb_results
  // ---------------------------------------------------------------
  int poll_errors_seen = 0;
  int poll_data_seen   = 0;

  task automatic poll_record(input int slot, input int record);
    logic [11:0] base;
    logic [31:0] words [5];
    bit          errs  [5];
    int          order [5];
    longint      first;
    longint      last;
    bit          must_error;
    int          must_frame;
    int          f;
    logic [31:0] value;
    logic [31:0] mask;

    order = '{2, 0, 1, 3, 2};
    base  = ADDR_RESULTS + 12'((64 * slot + 4 * record) * 4);
    first = cycle;
    for (int i = 0; i < 5; i++)
      apb_access(1'b0, base + 12'(4 * order[i]), 32'h0, words[i], errs[i]);
    last = cycle;

    must_error = 1'b0;
    must_frame = -1;
    for (int m = 0; m < next_frame; m++) begin
      if (frame_image[m] < 0 || m % 4 != slot)
        continue;
      if (frame_start[m] + 100 <= first && (frame_last_pair[m] == 0 || last <= frame_last_pair[m] + 1000))
        must_error = 1'b1;
      if (frame_delivered[m] && frame_packet_end[m] < first && (m + 4 >= next_frame || frame_start[m + 4] > last))
        must_frame = m;
    end

    if (must_error) begin
      for (int i = 0; i < 5; i++)
        if (!errs[i])
          fail($sformatf("RESULTS read of slot %0d word %0d, which is being written, answered %08h without pslverr",
                         slot, 4 * record + order[i], words[i]));
      poll_errors_seen++;
      return;
    end

    f = must_frame;
    if (f < 0) begin
      if (errs[0] || errs[4] || words[0] != words[4])
        return;
      f = int'(words[0][31:20]);
      if (f >= next_frame || frame_image[f] < 0 || f % 4 != slot || frame_last_pair[f] == 0
          || first < frame_last_pair[f] + 1000)
        return;
    end

    for (int i = 0; i < 5; i++) begin
      if (errs[i]) begin
        if (must_frame >= 0)
          fail($sformatf("RESULTS read of completed slot %0d word %0d answered pslverr", slot, 4 * record + order[i]));
        continue;
      end
      expected_word(f, 4 * record + order[i], value, mask);
      if ((words[i] & mask) != (value & mask))
        fail($sformatf("RESULTS slot %0d word %0d (frame %0d): seen %08h, expected %08h",
                       slot, 4 * record + order[i], f, words[i], value));
    end
    poll_data_seen++;
  endtask

  task automatic test_apb_results();
    // checks: RESULTS reads of a slot whose frame is not complete answer
    // pslverr, reads of delivered slots equal the stream's words until the
    // slot is taken again, records never mix frames, both cases seen
    bit polling;
    int count;

    watchdog_end = 75000;
    load_case("workload", 4);
    power_up();
    configure_under_traffic();

    polling = 1'b1;
    count   = 0;
    fork
      begin
        camera_run(0, 4);
        polling = 1'b0;
      end
      while (polling) begin
        poll_record(count % 4, (count / 4 + count / 16) % 16);
        count++;
      end
    join
    wait_all_delivered(LATENCY_LIMIT + 2000);
    for (int slot = 0; slot < 4; slot++)
      poll_record(slot, 15);
    $display("apb_results: %0d record reads, %0d refused while written, %0d compared", count,
             poll_errors_seen, poll_data_seen);
    if (poll_errors_seen == 0 || poll_data_seen == 0)
      fail("polling saw no refused or no compared record");
    check_counts(4, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------
  // Test: bist
  // ---------------------------------------------------------------
  task automatic wait_bist_apb(input int limit);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      apb_read(ADDR_BIST, data);
      polls++;
    end while (!data[31] && polls < limit);
    if (!data[31])
      fail("BIST_STATUS.done never set");
  endtask

  task automatic test_bist();
    // checks: BIST from APB with a packet held open, open packet completed
    // with filler words, frame in flight dropped and counted, frame start
    // during BIST refused, RESULTS read during BIST refused, BIST_STATUS pass,
    // STATUS bist bits, weight_update set by hardware and flagged until
    // cleared, frames accepted and correct after done, BIST from the TAP,
    // TAP and APB status agree, FRAMES_DROPPED and FRAMES_REFUSED, rst_n in
    // the March: BIST_STATUS cleared, frames and RESULTS reads correct after,
    // a coupling fault in every single-port macro failed per memory
    logic [31:0] data;
    logic [19:0] tap_status;
    logic [3:0]  captured;
    logic [63:0] data_out;
    bit          error;
    bit          resume;
    int          number;
    int          polls;

    watchdog_end = 250000;
    load_case("workload", 4);
    power_up();
    ready_hold_at = 20;
    ready_mode    = READY_HOLD_AT;
    resume        = 1'b0;
    configure_under_traffic();

    fork
      begin
        camera_run(0, 2);
        cam_lines = 12;
        camera_frame(2, 1'b0, number);
        wait (resume);
        camera_run(2, 3);
        cam_lines = 12;
        camera_frame(1, 1'b0, number);
      end
      begin
        while (packet_count != 20)
          @(posedge clk);
        packet_filler_min = 20;
        packet_filler_max = 21;
        frame_droppable[1] = 1'b1;
        write_ctrl(32'h9);
        wu_cycle.push_back(cycle);
        wu_value.push_back(2);
        weights_loaded = 1'b0;
        apb_read(ADDR_BIST, data);
        if (!data[30])
          fail("BIST_STATUS.busy not set after the APB start");
        wait (frame_last_pair[1] != 0);
        wait_cycles(LATENCY_LIMIT + 300);
        ready_mode = READY_ALWAYS;
        while (packet_count != 0)
          @(posedge clk);
        apb_read(ADDR_BIST, data);
        apb_access(1'b0, ADDR_RESULTS, 32'h0, data_out[31:0], error);
        apb_read(ADDR_BIST, data_out[63:32]);
        if (data[30] && data_out[62] && !error)
          fail("RESULTS read during BIST answered without pslverr");
        wait_bist_apb(20000);
        wu_cycle.push_back(cycle);
        wu_value.push_back(1);
        apb_expect(ADDR_BIST, 32'h8000_0000, 32'hFFFF_FFFF);
        apb_expect(ADDR_STATUS, 32'h16, 32'h3F);
        apb_expect(ADDR_CTRL, 32'h5, 32'hFFFF_FFFF);
        jtag_reset_tms();
        jtag_bist_status(tap_status);
        check_equal("TAP BIST status after the APB start", {12'h0, tap_status}, 32'h8_0000);
        check_counts(2, 1, 1, 0);
        if (fillers_seen < 40)
          fail($sformatf("open packet completed with %0d filler words", fillers_seen));
        write_weights();
        resume = 1'b1;

        wait (next_frame == 4);
        wait_cycles(200);
        write_ctrl(32'h1);
        wait (next_frame == 5);
        wait_cycles(4000);
        jtag_ir(IR_BIST_CTRL, captured);
        check_equal("IR capture", {28'h0, captured}, 32'h1);
        frame_droppable[4] = 1'b1;
        wu_cycle.push_back(cycle);
        wu_value.push_back(2);
        jtag_dr(1, 64'h1, data_out);
        weights_loaded = 1'b0;
        polls = 0;
        do begin
          jtag_bist_status(tap_status);
          polls++;
        end while (!tap_status[19] && polls < 400);
        if (!tap_status[19])
          fail("TAP BIST status never done");
        check_equal("TAP BIST status", {12'h0, tap_status}, 32'h8_0000);
        wu_cycle.push_back(cycle);
        wu_value.push_back(1);
        apb_expect(ADDR_BIST, 32'h8000_0000, 32'hFFFF_FFFF);
        apb_expect(ADDR_CTRL, 32'h5, 32'hFFFF_FFFF);
      end
    join
    wait_all_delivered(LATENCY_LIMIT + 2000);
    if (frames_missing() != 2)
      fail($sformatf("%0d frames missing from the stream, expected 2", frames_missing()));
    check_counts(5, 2, 2, 0);

    // rst_n in the March of a BIST started while idle
    write_ctrl(32'h9);
    wu_cycle.push_back(cycle);
    wu_value.push_back(2);
    wait_cycles(800);
    apb_expect(ADDR_BIST, 32'h4000_0000, 32'hC000_0000);
    #(clk_period * 0.3);
    core_reset_assert();
    wait_cycles(40);
    #(clk_period * 0.6);
    rst_n = 1'b1;
    apb_until_idle(ADDR_BIST, data, polls);
    check_equal("BIST_STATUS after rst_n in the March", data, 32'h0);
    apb_expect(ADDR_STATUS, 32'h0, 32'h3F);
    apb_expect(ADDR_CTRL, 32'h4, 32'hFFFF_FFFF);
    configure(1'b0, 32'h1);
    camera_frame(3, 1'b1, number);
    camera_idle(20);
    wait_all_delivered(LATENCY_LIMIT + 2000);
    check_counts(1, 0, 0, 0);
    apb_expect(ADDR_BIST, 32'h0, 32'hFFFF_FFFF);
    apb_access(1'b0, ADDR_RESULTS + 12'h8, 32'h0, data, error);
    if (error)
      fail("RESULTS read after rst_n in the March answered pslverr");
    else
      check_equal("RESULTS word 2 after rst_n in the March", data, received[0][2]);

    // Every single-port macro with a coupling fault that only the
    // upward elements of the March find
    sram_fault::coupling = 1'b1;
    write_ctrl(32'h9);
    wu_cycle.push_back(cycle);
    wu_value.push_back(2);
    wait_bist_apb(20000);
    sram_fault::coupling = 1'b0;
    apb_expect(ADDR_BIST, 32'h8001_FFFF, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h30, 32'h30);
  endtask

  // ---------------------------------------------------------------
  // Test: bad_frames
  // ---------------------------------------------------------------
  task automatic check_errors_at(input int sent, input int accepted, input int refused, input int frame_errors,
                                 input logic [31:0] status);
    wait (cam_frames_sent == sent);
    wait_cycles(1500);
    check_counts(accepted, refused, 0, frame_errors);
    apb_expect(ADDR_STATUS, status, 32'h3F);
  endtask

  task automatic test_bad_frames();
    // checks: short frame (pix_frame falling after the line pitch) padded
    // and row 3 flagged bad, frame start during
    // padding refused and counted, long frame counted without flags, short
    // line (stretched by a gap past the line pitch), long line and early line
    // pad from their row on, good rows exact,
    // 16 records per accepted frame, FRAME_ERRORS, FRAMES_REFUSED, STATUS bits
    // and their clear, frame running at rst_n release ignored
    int number;

    watchdog_end = 110000;
    load_case("workload", 4);
    power_up();
    configure_under_traffic();

    fork
      begin
        cam_lines      = 101;
        cam_fall_delay = 24;
        camera_frame(0, 1'b1, number);
        camera_frame(1, 1'b0, number);
        camera_frame(2, 1'b1, number);
        cam_lines = 129;
        camera_frame(3, 1'b1, number);
        cam_short_line = 40;
        cam_short_gap  = 25;
        camera_frame(0, 1'b1, number);
        cam_long_line = 70;
        camera_frame(1, 1'b1, number);
        cam_early_line = 100;
        camera_frame(2, 1'b1, number);
        camera_idle(4);
      end
      begin
        check_errors_at(1, 1, 1, 1, 32'h3);
        check_errors_at(3, 3, 1, 1, 32'h3);
        check_errors_at(4, 4, 1, 2, 32'hB);
        check_errors_at(5, 5, 1, 3, 32'hB);
        check_errors_at(6, 6, 1, 4, 32'hB);
      end
    join
    wait_all_delivered(LATENCY_LIMIT + 2000);
    check_counts(6, 1, 0, 5);
    apb_write(ADDR_STATUS, 32'hF);
    apb_expect(ADDR_STATUS, 32'h0, 32'h3F);

    // rst_n released in the middle of a frame
    cam_lines = 40;
    fork
      camera_frame(0, 1'b0, number);
      begin
        wait_cycles(300);
        core_reset_assert();
        wait_cycles(1000);
        #(clk_period * 0.4);
        rst_n = 1'b1;
        apb_until_idle(ADDR_ID, number, number);
        configure(1'b0, 32'h3);
      end
    join
    camera_frame(1, 1'b1, number);
    camera_idle(10);
    wait_all_delivered(LATENCY_LIMIT + 2000);
    check_counts(1, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------
  // Test: tilt_sweep
  // ---------------------------------------------------------------
  task automatic test_tilt_sweep();
    // checks: every word of eight frames, piston step between neighbouring
    // frames of every channel below 4096 (22.5 degrees), in the stream and
    // in the model's vectors
    logic signed [15:0] step;

    watchdog_end = 100000;
    load_case("tilt_sweep", 8);
    power_up();
    configure_under_traffic();
    camera_run(0, 8);
    wait_all_delivered(LATENCY_LIMIT + 2000);
    check_counts(8, 0, 0, 0);
    for (int f = 1; f < 8; f++)
      for (int ch = 0; ch < 16; ch++) begin
        step = received[f][4 * ch][15:0] - received[f - 1][4 * ch][15:0];
        if (step > PISTON_STEP_MAX || step < -PISTON_STEP_MAX)
          fail($sformatf("channel %0d piston steps by %0d from frame %0d to %0d", ch, step, f - 1, f));
        step = expect_words[64 * f + 4 * ch][15:0] - expect_words[64 * (f - 1) + 4 * ch][15:0];
        if (step > PISTON_STEP_MAX || step < -PISTON_STEP_MAX)
          fail($sformatf("model: channel %0d piston steps by %0d from frame %0d to %0d", ch, step, f - 1, f));
      end
  endtask

  // ---------------------------------------------------------------
  // Test: dark_jtag
  // ---------------------------------------------------------------
  task automatic test_dark_jtag();
    // checks: every word of the dark case with pix_valid gaps, dark flag on
    // channels 5 and 10, zero piston and magnitude on channel 5, IDCODE at
    // Test-Logic-Reset and by IR, IR capture, BYPASS with IR 1111 and with an
    // unused code, TAP BIST status idle, jtag_tdo_en only in shift states,
    // IR and DR scans through Pause and of no length, every word of the
    // empty-region case
    // (every window dark) and of the first two extremes frames (saturated
    // and clipped, full-scale and tiny weights)
    logic [3:0]  captured;
    logic [63:0] data_out;

    watchdog_end = 140000;
    load_case("dark", 2);
    power_up();
    configure_under_traffic();
    cam_gaps = GAPS_FIXED;

    fork
      camera_run(0, 2);
      begin
        jtag_reset_tms();
        jtag_check_idcode("at Test-Logic-Reset");
        jtag_ir(IR_IDCODE, captured);
        check_equal("IR capture", {28'h0, captured}, 32'h1);
        jtag_check_idcode("by IR");
        jtag_ir(IR_BYPASS, captured);
        jtag_dr(40, 64'h00C3_A55A_3CF0, data_out);
        check_equal("BYPASS low", data_out[31:0], 32'h4AB4_79E0);
        check_equal("BYPASS high", {24'h0, data_out[39:32]}, 32'h87);
        jtag_ir(4'b0101, captured);
        jtag_dr(8, 64'h00A5, data_out);
        check_equal("unused code as BYPASS", {24'h0, data_out[7:0]}, 32'h4A);
        jtag_bist_status(data_out[19:0]);
        check_equal("TAP BIST status idle", {12'h0, data_out[19:0]}, 32'h0);
        jtag_paused_scan(1'b1, 4, 2, {60'h0, IR_IDCODE}, data_out);
        check_equal("IR capture through Pause-IR", data_out[31:0], 32'h1);
        jtag_paused_scan(1'b0, 32, 13, 64'h0, data_out);
        check_equal("IDCODE through Pause-DR", data_out[31:0], IDCODE_VALUE);
        jtag_ir(IR_BYPASS, captured);
        jtag_empty_scan(1'b1);
        jtag_check_idcode("after an IR scan of no length");
        jtag_empty_scan(1'b0);
        jtag_check_idcode("after a DR scan of no length");
      end
    join
    wait_all_delivered(LATENCY_LIMIT + 2000);
    check_counts(2, 0, 0, 0);
    for (int f = 0; f < 2; f++) begin
      for (int ch = 5; ch <= 10; ch += 5)
        if (!received[f][4 * ch + 2][11])
          fail($sformatf("frame %0d channel %0d not flagged dark", f, ch));
      if (received[f][20] != 32'h0)
        fail($sformatf("frame %0d: channel 5 without light gives piston and magnitude %08h", f, received[f][20]));
    end

    load_case("empty_region", 1);
    configure(1'b0, 32'h3);
    write_weights(1'b0);
    camera_run(0, 1);
    wait_all_delivered(LATENCY_LIMIT + 2000);
    for (int ch = 0; ch < 16; ch++)
      if (!received[2][4 * ch + 2][11])
        fail($sformatf("empty region: channel %0d not flagged dark", ch));

    load_case("extremes", 2);
    configure(1'b0, 32'h3);
    write_weights(1'b0);
    camera_run(0, 2);
    wait_all_delivered(LATENCY_LIMIT + 2000);
    check_counts(5, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------
  // Test: unmapped
  // ---------------------------------------------------------------
  int apb_idle_cycles = 0;
  int refused_count   = 0;

  // Cycles without a transfer
  always @(posedge apb_pclk)
    if (apb_psel !== 1'b1)
      apb_idle_cycles++;

  // Words without a register below RESULTS
  function automatic bit unmapped_word(input int word);
    return (word >= 11 && word <= 15) || (word >= 32 && word <= 255);
  endfunction

  task automatic expect_refused(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input string label, input int wait_states = 0);
    logic [31:0] read_data;
    bit          error;
    apb_access(write, address, data, read_data, error);
    if (!error || read_data !== 32'h0 || apb_waits > wait_states + 1)
      fail($sformatf("%s: %0s of %03h ended after %0d wait states with pslverr %b and prdata %08h, expected pslverr, prdata 0 and at most %0d wait states",
                     label, write ? "write" : "read", address, apb_waits - 1, error, read_data, wait_states));
    refused_count++;
  endtask

  task automatic expect_register(input string label, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit          error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("%s: read of %03h answered pslverr", label, address));
    else if (data !== expected)
      fail($sformatf("%s: register %03h: seen %08h, expected %08h", label, address, data, expected));
  endtask

  task automatic expect_accepted(input string label, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("%s: write of %08h to %03h answered pslverr", label, data, address));
  endtask

  // Every register word below RESULTS, at one byte lane
  task automatic check_registers(input string label, input logic [31:0] ctrl, input logic [31:0] status,
                                 input logic [31:0] bist, input int lane);
    logic [11:0] offset;
    offset = 12'(lane % 4);
    expect_register(label, ADDR_ID + offset, ID_VALUE);
    expect_register(label, ADDR_CTRL + offset, ctrl);
    expect_register(label, ADDR_STATUS + offset, status);
    for (int i = 0; i < 4; i++)
      expect_register(label, ADDR_ACCEPTED + 12'(4 * i) + offset, 32'h0);
    expect_register(label, ADDR_SLOTS + offset, 32'h0);
    expect_register(label, ADDR_BIST + offset, bist);
    expect_register(label, ADDR_INDEX + offset, 32'h0);
    expect_register(label, ADDR_REGION + offset, {12'h0, shadow_region});
    for (int ch = 0; ch < 16; ch++)
      expect_register(label, ADDR_CARRIER + 12'(4 * ch) + offset, {22'h0, shadow_carrier[ch]});
  endtask

  // Shadow values with both levels in every field, so that a write that
  // lands on a register shows whichever data it carries
  task automatic write_neighbours(input logic [31:0] pattern);
    write_region(32'h0005_2C6A ^ (pattern & 32'h000F_FFFF));
    for (int ch = 0; ch < 16; ch++)
      write_carrier(ch, (32'h0000_02A5 ^ 32'(ch * 37) ^ pattern) & 32'h0000_03FF);
  endtask

  task automatic test_unmapped();
    // checks: every word of 0x02C..0x03C and 0x080..0x3FC refused at once
    // for reads and writes (pslverr, prdata 0, no wait state) at rotating
    // byte lanes, no effect on any register or on WEIGHTS words that share
    // address bits, byte lanes around REGION, CARRIER[15] and 0x080,
    // REGION, CARRIER, RESULTS and WEIGHTS next to the ranges still mapped,
    // RESULTS read with two wait states and write refused, back to back with
    // register, RESULTS and WEIGHTS transfers in both orders, refused in the
    // first cycle after apb_presetn and after rst_n, while rst_n is low and
    // from BIST start to done
    logic [11:0] ends      [4];
    logic [11:0] aliases   [6];
    logic [31:0] alias_data[6];
    logic [31:0] data;
    logic [31:0] carrier;
    bit          error;
    int          idle_before;
    int          tries;
    int          polls;
    int          reset_waits;
    int          bist_refused;

    watchdog_end = cycle + 60000;
    power_up();
    ends    = '{12'h02C, 12'h03C, 12'h080, 12'h3FC};
    aliases = '{12'h800, 12'h82C, 12'h83C, 12'h880, 12'hBFC, 12'hFFC};

    write_neighbours(32'h0);
    for (int i = 0; i < 6; i++) begin
      alias_data[i] = 32'hC3A5_0F00 ^ 32'(i * 32'h0101_1111);
      expect_accepted("WEIGHTS", aliases[i], alias_data[i]);
    end
    check_registers("reset values and shadow writes", 32'h4, 32'h0, 32'h0, 0);

    // every word without a register, read and written
    for (int word = 0; word < 256; word++)
      if (unmapped_word(word)) begin
        expect_refused(1'b0, 12'(4 * word + word % 4), 32'h0, "unmapped sweep");
        expect_refused(1'b1, 12'(4 * word + (word + 1) % 4), (word % 2 == 1) ? 32'hFFFF_FFFF : 32'h0,
                       "unmapped sweep");
      end
    if (refused_count != 2 * 229)
      fail($sformatf("bench: sweep made %0d refused transfers, expected %0d", refused_count, 2 * 229));
    check_registers("after the unmapped sweep", 32'h4, 32'h0, 32'h0, 1);
    for (int i = 0; i < 6; i++)
      expect_register("WEIGHTS after the unmapped sweep", aliases[i], alias_data[i]);

    // byte lanes: paddr[1:0] select nothing
    for (int lane = 1; lane < 4; lane++) begin
      expect_register("REGION byte lane", ADDR_REGION + 12'(lane), {12'h0, shadow_region});
      expect_register("CARRIER[15] byte lane", ADDR_CARRIER + 12'd60 + 12'(lane), {22'h0, shadow_carrier[15]});
      expect_refused(1'b0, 12'h02C + 12'(lane), 32'h0, "byte lane above REGION");
      expect_refused(1'b0, 12'h3FC + 12'(lane), 32'h0, "byte lane below RESULTS");
      expect_refused(1'b1, 12'h02C + 12'(lane), 32'hFFFF_FFFF, "byte lane above REGION");
      expect_refused(1'b1, 12'h3FC + 12'(lane), 32'hFFFF_FFFF, "byte lane below RESULTS");
    end
    expect_refused(1'b0, 12'h081, 32'h0, "byte lane above CARRIER[15]");
    expect_refused(1'b1, 12'h081, 32'hFFFF_FFFF, "byte lane above CARRIER[15]");
    expect_accepted("REGION at byte lane 3", ADDR_REGION + 12'd3, 32'h0004_B5D3);
    shadow_region = 20'h4_B5D3;
    expect_accepted("CARRIER[15] at byte lane 2", ADDR_CARRIER + 12'd62, 32'h0000_0331);
    shadow_carrier[15] = 10'h331;
    expect_register("REGION written at byte lane 3", ADDR_REGION, {12'h0, shadow_region});
    expect_register("CARRIER[15] written at byte lane 2", ADDR_CARRIER + 12'd60, {22'h0, shadow_carrier[15]});

    // the words next to the ranges keep their rules
    apb_access(1'b0, ADDR_RESULTS, 32'h0, data, error);
    if (error || apb_waits != 3)
      fail($sformatf("RESULTS read of 400 after reset: pslverr %b after %0d wait states, expected no error after 2",
                     error, apb_waits - 1));
    apb_access(1'b0, ADDR_RESULTS + 12'h3FF, 32'h0, data, error);
    if (error)
      fail("RESULTS read of 7FF after reset answered pslverr");
    expect_refused(1'b1, ADDR_RESULTS, 32'h1234_5678, "RESULTS write");

    // back to back, with no idle cycle between transfers
    carrier = 32'h0000_00E7;
    @(posedge apb_pclk);
    #1.0;
    idle_before = apb_idle_cycles;
    apb_aligned = 1'b1;
    expect_refused(1'b0, 12'h02C, 32'h0, "unmapped before a REGION read");
    expect_register("REGION after an unmapped read", ADDR_REGION, {12'h0, shadow_region});
    expect_refused(1'b1, 12'h03C, 32'hFFFF_FFFF, "unmapped after a REGION read");
    expect_accepted("CARRIER[15] after an unmapped write", ADDR_CARRIER + 12'd60, carrier);
    expect_refused(1'b0, 12'h080, 32'h0, "unmapped after a CARRIER[15] write");
    expect_register("CARRIER[15] after an unmapped read", ADDR_CARRIER + 12'd60, carrier);
    expect_refused(1'b1, 12'h3FC, 32'h0, "unmapped after a CARRIER[15] read");
    apb_access(1'b0, ADDR_RESULTS + 12'h4, 32'h0, data, error);
    if (error)
      fail("RESULTS read after an unmapped write answered pslverr");
    expect_refused(1'b0, 12'h3FC, 32'h0, "unmapped after a RESULTS read");
    expect_accepted("WEIGHTS after an unmapped read", ADDR_WEIGHTS, ~alias_data[0]);
    expect_refused(1'b1, 12'h02C, 32'hFFFF_FFFF, "unmapped after a WEIGHTS write");
    expect_register("WEIGHTS after an unmapped write", ADDR_WEIGHTS, ~alias_data[0]);
    expect_refused(1'b0, 12'h03C, 32'h0, "unmapped after a WEIGHTS read");
    expect_refused(1'b1, 12'h080, 32'hFFFF_FFFF, "unmapped after an unmapped read");
    expect_register("REGION after two unmapped transfers", ADDR_REGION, {12'h0, shadow_region});
    if (apb_idle_cycles != idle_before)
      fail($sformatf("bench: %0d idle cycles in the back-to-back sequence", apb_idle_cycles - idle_before));
    shadow_carrier[15] = carrier[9:0];
    check_registers("after back-to-back transfers", 32'h4, 32'h0, 32'h0, 2);

    // apb_presetn alone, then an access in the first cycle after it; the
    // bridge leaves reset two edges later through its synchronizer
    @(posedge apb_pclk);
    #4.0;
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    apb_presetn <= 1'b1;
    apb_aligned = 1'b1;
    expect_refused(1'b0, 12'h03C, 32'h0, "first cycle after apb_presetn", 2);
    reset_waits = apb_waits - 1;
    expect_refused(1'b1, 12'h080, 32'hFFFF_FFFF, "second transfer after apb_presetn");
    apb_until_idle(ADDR_REGION, data, tries);
    expect_refused(1'b1, 12'h02C, 32'hFFFF_FFFF, "unmapped after apb_presetn and idle");
    check_registers("after apb_presetn", 32'h4, 32'h0, 32'h0, 3);

    // rst_n alone: refused at once while the clk side is in reset and in
    // the first cycle after it
    write_neighbours(32'h3FF);
    #(clk_period * 0.3);
    core_reset_assert();
    repeat (5) @(posedge apb_pclk);
    for (int i = 0; i < 4; i++) begin
      expect_refused(1'b0, ends[i], 32'h0, "during rst_n");
      expect_refused(1'b1, ends[i] + 12'(i), 32'hFFFF_FFFF, "during rst_n");
    end
    wait_cycles(50);
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge apb_pclk);
    apb_aligned = 1'b1;
    expect_refused(1'b0, 12'h080, 32'h0, "first cycle after rst_n");
    expect_refused(1'b1, 12'h3FC, 32'hFFFF_FFFF, "second transfer after rst_n");
    apb_until_idle(ADDR_ID, data, tries);
    check_equal("ID after rst_n", data, ID_VALUE);
    expect_refused(1'b1, 12'h03C, 32'hFFFF_FFFF, "unmapped after rst_n and idle");
    check_registers("after rst_n", 32'h4, 32'h0, 32'h0, 0);

    // BIST from APB: refused at once from the start until done
    write_neighbours(32'h155);
    apb_write(ADDR_CTRL, 32'hC);
    expect_refused(1'b0, 12'h02C, 32'h0, "first transfer after the BIST start");
    apb_read(ADDR_BIST, data);
    if (data[31:30] != 2'b01)
      fail($sformatf("BIST_STATUS %08h right after the start, expected busy", data));
    polls        = 0;
    bist_refused = refused_count;
    do begin
      for (int k = 0; k < 8; k++)
        expect_refused(k % 2 == 1, ends[k / 2] + 12'(k % 4), (k % 4 == 1) ? 32'hFFFF_FFFF : 32'h0, "during BIST");
      apb_read(ADDR_BIST, data);
      polls++;
    end while (!data[31] && polls < 1000);
    if (!data[31])
      fail("BIST_STATUS.done never set");
    if (polls < 20)
      fail($sformatf("bench: BIST done after %0d polls, too few to span the March", polls));
    check_equal("BIST_STATUS at done", data, 32'h8000_0000);
    expect_refused(1'b1, 12'h3FC, 32'hFFFF_FFFF, "first transfer after BIST done");
    check_registers("after BIST", 32'h4, 32'h10, 32'h8000_0000, 1);
    $display("unmapped: %0d transfers refused, %0d of them during BIST over %0d status reads, %0d wait states in the first cycle after apb_presetn",
             refused_count, refused_count - bist_refused, polls, reset_waits);
  endtask

  // ---------------------------------------------------------------
  // Test: ident
  // ---------------------------------------------------------------
  task automatic test_ident();
    // checks: ID 0x4850_4502 at each byte lane, after apb_presetn and after
    // rst_n, IDCODE 0x2485_0001 in Test-Logic-Reset after the power-up
    // jtag_trst_n with no IR scan, by IR, after a TMS reset and after a
    // jtag_trst_n pulse, each from BYPASS
    logic [31:0] data;
    logic [3:0]  captured;
    logic [63:0] data_out;
    bit          unused;
    int          tries;

    watchdog_end = cycle + 20000;
    jtag_tms = 1'b1;
    power_up();

    for (int lane = 0; lane < 4; lane++)
      expect_register("ID", ADDR_ID + 12'(lane), ID_VALUE);

    @(posedge apb_pclk);
    #4.0;
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    apb_presetn <= 1'b1;
    apb_aligned = 1'b1;
    apb_until_idle(ADDR_ID, data, tries);
    check_equal("ID after apb_presetn", data, ID_VALUE);

    #(clk_period * 0.3);
    core_reset_assert();
    wait_cycles(40);
    #(clk_period * 0.6);
    rst_n = 1'b1;
    apb_until_idle(ADDR_ID, data, tries);
    check_equal("ID after rst_n", data, ID_VALUE);

    // TMS held high since jtag_trst_n, so the TAP is still in Test-Logic-Reset
    jtag_step(1'b0, 1'b0, unused);
    jtag_check_idcode("Test-Logic-Reset after jtag_trst_n");
    jtag_ir(IR_IDCODE, captured);
    check_equal("IR capture", {28'h0, captured}, 32'h1);
    jtag_check_idcode("by IR");

    jtag_ir(IR_BYPASS, captured);
    jtag_dr(8, 64'h00A5, data_out);
    check_equal("BYPASS before the TMS reset", {24'h0, data_out[7:0]}, 32'h4A);
    jtag_reset_tms();
    jtag_check_idcode("after TMS reset from BYPASS");

    jtag_ir(IR_BYPASS, captured);
    @(negedge jtag_tck);
    #13.0;
    jtag_trst_n = 1'b0;
    repeat (2) @(posedge jtag_tck);
    #7.0;
    jtag_trst_n = 1'b1;
    repeat (3) jtag_step(1'b0, 1'b0, unused);
    jtag_check_idcode("after jtag_trst_n from BYPASS");
  endtask

  // ---------------------------------------------------------------
  // Test: pad_spacing
  // ---------------------------------------------------------------
  // Idle cycles that put line 0 of the next camera_frame the given number
  // of cycles after the start of the last generated line of a padded frame
  task automatic camera_after_padding(input int previous, input int line_gap, input int lead);
    longint idle;
    idle = frame_last_pair[previous] - (LINE_PAIRS - 1) + line_gap - lead - cycle - 1;
    if (idle < 0)
      fail($sformatf("bench: frame %0d ended too late for a line 0 %0d cycles after its last line", previous,
                     line_gap));
    camera_idle(int'(idle));
    cam_frame_lead = lead;
  endtask

  task automatic test_pad_spacing();
    // checks: frames at the full rate after an early line (case c at line
    // 29): the next frame start, which comes after the last generated pair
    // with line 0 before the padding ends, refused, and the frame after it
    // accepted and not taken as an early line at line 0; after a frame cut
    // in line 126 and padded to line 127, a frame with line 0 in its first
    // cycle 65 or 71 cycles after the last generated line start refused, a
    // frame start in the first cycle after the last generated pair held and
    // accepted with line 0 at 72 cycles, where the padding ends, and a
    // frame with line 0 in its first cycle at 72 cycles processed; good
    // rows exact, 16 records per accepted frame, FRAMES_ACCEPTED,
    // FRAMES_REFUSED, FRAME_ERRORS, STATUS bits
    int number;
    int previous;
    int sent;

    watchdog_end = cycle + 85000;
    ready_mode   = READY_ALWAYS;
    cam_gaps     = GAPS_NONE;
    load_case("workload", 4);
    power_up();
    weights_loaded = 1'b0;
    sent           = cam_frames_sent;
    configure(1'b0, 32'h7);

    // The weights load while the first frames run. Frames accepted before
    // the last word are checked without piston and magnitude.
    fork
      begin
        write_weights();
        write_ctrl(32'h1);
      end
    join_none

    fork
      begin
        // early line, then frames at the full rate
        cam_early_line = 29;
        camera_frame(0, 1'b1, number);
        camera_frame(1, 1'b0, number);
        cam_lines = 127;
        camera_frame(2, 1'b1, previous);

        // line 0 in the first cycle, inside the padding
        camera_after_padding(previous, 65, 0);
        cam_lines = 3;
        camera_frame(3, 1'b0, number);
        check_counts(2, 2, 0, 2);
        cam_lines = 127;
        camera_frame(0, 1'b1, previous);
        camera_after_padding(previous, 71, 0);
        cam_lines = 3;
        camera_frame(1, 1'b0, number);
        check_counts(3, 3, 0, 3);
        cam_lines = 127;
        camera_frame(2, 1'b1, previous);

        // frame start held from the first cycle after the last pair
        camera_after_padding(previous, 72, 8);
        cam_lines = 127;
        camera_frame(3, 1'b1, previous);

        // line 0 in the first cycle, where the padding ends
        camera_after_padding(previous, 72, 0);
        camera_frame(0, 1'b1, number);
        camera_idle(4);
      end
      begin
        check_errors_at(sent + 1, 1, 1, 1, 32'h3);
        check_errors_at(sent + 2, 2, 1, 1, 32'h3);
      end
    join
    wait_all_delivered(LATENCY_LIMIT + 2000);
    check_counts(6, 3, 0, 5);
    apb_expect(ADDR_STATUS, 32'h3, 32'h3F);
  endtask

  // ---------------------------------------------------------------
  // Test: apb_reset_cross
  // ---------------------------------------------------------------
  task automatic test_apb_reset_cross();
    // checks: reads of ID, CTRL and a WEIGHTS word and writes of REGION
    // and of a WEIGHTS word complete normally, and each of them with rst_n
    // falling 40 to 130 ns after the edge that starts its setup phase
    // (2 ns steps), while it waits in the register crossing, ends with
    // pslverr and prdata 0 within five apb_pclk cycles of the fall; ID and
    // REGION at their values after each release, the written weight word
    // old or new and its neighbour unchanged
    logic [11:0] address     [5];
    bit          write       [5];
    logic [31:0] expected    [5];
    logic [31:0] weight_word;
    logic [31:0] data_in;
    logic [31:0] data;
    bit          error;
    int          tries;
    realtime     offset;
    realtime     fall_time;
    realtime     longest;
    int          cut;
    int          missed      [5];

    watchdog_end = cycle + 40000;
    ready_mode   = READY_ALWAYS;
    power_up();
    address     = '{ADDR_ID, ADDR_CTRL, ADDR_WEIGHTS + 12'h134, ADDR_REGION, ADDR_WEIGHTS + 12'h138};
    write       = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
    expected    = '{ID_VALUE, 32'h4, 32'h6A5C_3E91, 32'h0, 32'h0};
    weight_word = 32'h13C7_A0F5;
    apb_write(address[2], expected[2]);
    apb_write(address[4], weight_word);

    // without reset
    for (int kind = 0; kind < 5; kind++) begin
      apb_access(write[kind], address[kind], 32'h0004_B5D3, data, error);
      if (error || (!write[kind] && data !== expected[kind]))
        fail($sformatf("%0s of %03h without reset: pslverr %b, prdata %08h", write[kind] ? "write" : "read",
                       address[kind], error, data));
    end
    apb_write(address[4], weight_word);
    write_region(REGION_RESET);

    // The fall never meets an apb_pclk edge. Falls up to 130 ns come at
    // least 70 ns before the earliest normal end (eight wait states), and
    // the weight accesses, one wait state longer, are acknowledged by the
    // clk side only from about 95 ns.
    longest = 0.0;
    cut     = 0;
    missed  = '{default: 0};
    for (int kind = 0; kind < 5; kind++)
      for (int step = 0; step <= 45; step++) begin
        offset  = 40.25 + 2.0 * step;
        data_in = (kind == 4) ? weight_word ^ 32'(32'h0101_0101 * (step + 1)) : 32'h0004_B5D3;
        @(negedge apb_pclk);
        fork
          apb_access(write[kind], address[kind], data_in, data, error);
          begin
            @(posedge apb_pclk);
            #(offset);
            core_reset_assert();
            fall_time = $realtime;
          end
        join

        if (apb_end_time <= fall_time)
          fail($sformatf("bench: %0s of %03h ended before rst_n fell", write[kind] ? "write" : "read",
                         address[kind]));
        else if (!error || data !== 32'h0) begin
          fail($sformatf("%0s of %03h with rst_n falling %0.2f ns after the setup edge ended with pslverr %b and prdata %08h, expected pslverr and prdata 0",
                         write[kind] ? "write" : "read", address[kind], offset, error, data));
          missed[kind]++;
        end
        else if (apb_end_time - fall_time > 100.0)
          fail($sformatf("%0s of %03h with rst_n falling %0.2f ns after the setup edge ended %0.1f ns after the fall",
                         write[kind] ? "write" : "read", address[kind], offset, apb_end_time - fall_time));
        if (apb_end_time - fall_time > longest)
          longest = apb_end_time - fall_time;
        cut++;

        #(clk_period * 0.6);
        rst_n = 1'b1;
        apb_until_idle(ADDR_ID, data, tries);
        check_equal("ID after rst_n", data, ID_VALUE);
        if (kind == 3)
          apb_expect(ADDR_REGION, REGION_RESET, 32'hFFFF_FFFF);
        if (kind == 4) begin
          apb_read(address[4], data);
          if (data !== weight_word && data !== data_in)
            fail($sformatf("weight word at %03h holds %08h after a write cut by rst_n, expected %08h or %08h",
                           address[4], data, weight_word, data_in));
          weight_word = data;
          apb_expect(address[2], expected[2], 32'hFFFF_FFFF);
        end
      end
    $display("apb_reset_cross: %0d transfers cut by rst_n, the longest ended %0.1f ns after the fall", cut, longest);
    $display("apb_reset_cross: without pslverr and prdata 0 ended %0d reads of ID, %0d of CTRL, %0d of WEIGHTS, %0d writes of REGION and %0d of WEIGHTS, of %0d each",
             missed[0], missed[1], missed[2], missed[3], missed[4], cut / 5);
  endtask

  // ---------------------------------------------------------------
  // Test: bist_poll
  // ---------------------------------------------------------------
  // Select-DR to Run-Test/Idle, 25 jtag_tck cycles
  task automatic jtag_status_capture(output logic [19:0] status, output realtime captured_at);
    bit          unused;
    logic [63:0] data_out;
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    captured_at = $realtime;
    jtag_shift(20, 64'h0, data_out);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    status = data_out[19:0];
  endtask

  // jtag_tck cycles from a BIST run's origin to an edge
  function automatic int tck_position(input realtime origin, input realtime at);
    return int'(longint'((at - origin) * 1000.0) / 50000);
  endfunction

  // Back-to-back BIST_STATUS scans from origin until done, delayed once
  // before each probe so that a capture falls on it. Returns the capture
  // positions last without busy and first with it at the start, and last
  // with busy and first without it at the end.
  task automatic poll_bist_run(input int run, input bit done_before, input realtime origin,
                               input int probe_start, input int probe_end,
                               output int busy_seen_low, output int busy_seen_high,
                               output int fall_seen_high, output int fall_seen_low);
    logic [19:0] status;
    realtime     captured_at;
    int          probes [2];
    int          next_probe;
    int          position;
    int          last_edge;
    int          gap;
    int          polls;
    bit          busy_seen;
    bit          done_seen;
    bit          unused;

    probes         = '{probe_start, probe_end};
    next_probe     = 0;
    busy_seen      = 1'b0;
    done_seen      = 1'b0;
    busy_seen_low  = -1;
    busy_seen_high = -1;
    fall_seen_high = -1;
    fall_seen_low  = -1;
    polls          = 0;
    jtag_step(1'b0, 1'b0, unused);
    last_edge = tck_position(origin, $realtime);

    while (!done_seen && polls < 1200) begin
      while (next_probe < 2 && probes[next_probe] < 0)
        next_probe++;
      gap = 0;
      if (next_probe < 2 && probes[next_probe] < last_edge + 3) begin
        fail($sformatf("bench: BIST run %0d missed the probe at jtag_tck %0d", run, probes[next_probe]));
        next_probe++;
      end else if (next_probe < 2 && probes[next_probe] < last_edge + 28) begin
        gap = probes[next_probe] - last_edge - 3;
        next_probe++;
      end
      repeat (gap) jtag_step(1'b0, 1'b0, unused);
      jtag_status_capture(status, captured_at);
      position  = tck_position(origin, captured_at);
      last_edge = position + 22;
      polls++;

      if (status[17:0] != 18'h0)
        fail($sformatf("BIST run %0d: capture at jtag_tck %0d reads fail bits %05h", run, position, status[17:0]));
      if (done_before && position < BIST_START_TCK && status[19:18] != 2'b10)
        fail($sformatf("BIST run %0d: capture at jtag_tck %0d, before the start, reads done %b and busy %b", run,
                       position, status[19], status[18]));
      if (status[19] && status[18])
        fail($sformatf("BIST run %0d: capture at jtag_tck %0d reads done and busy together", run, position));
      else if (busy_seen && !status[19] && !status[18])
        fail($sformatf("BIST run %0d: capture at jtag_tck %0d reads neither busy nor done after busy", run,
                       position));

      if (!busy_seen && status[18]) begin
        busy_seen      = 1'b1;
        busy_seen_high = position;
      end else if (!busy_seen) begin
        busy_seen_low = position;
      end else if (!status[18]) begin
        done_seen = status[19];
        if (fall_seen_low < 0)
          fall_seen_low = position;
      end else begin
        fall_seen_high = position;
      end
    end
    if (!done_seen)
      fail($sformatf("BIST run %0d: TAP BIST status never done", run));
  endtask

  task automatic test_bist_poll();
    // checks: BIST_STATUS through the TAP, polled by back-to-back 25-cycle
    // DR scans through BIST runs started by CTRL.bist_start with the
    // pipeline idle: fail bits 0, never done and busy together, busy in
    // every capture from the first that sees the start until the first
    // that reads done, which is the first without busy; the capture
    // positions that first see the start and busy's fall are searched over
    // repeated runs, which start where all three clocks come back in phase,
    // until the first capture that sees each change has been taken in a
    // run after one that left done set; done without fails at the end on
    // the TAP and on APB
    logic [3:0]  captured;
    logic [19:0] tap_status;
    realtime     captured_at;
    longint      clk_ps;
    longint      remainder;
    longint      a;
    longint      b;
    realtime     slot;
    realtime     origin;
    int          low       [2];
    int          high      [2];
    int          low_run   [2];
    int          high_run  [2];
    int          probe     [2];
    int          seen      [4];
    int          runs;

    watchdog_end = cycle + 100000;
    power_up();
    jtag_reset_tms();
    jtag_ir(IR_BIST_STATUS, captured);
    check_equal("IR capture", {28'h0, captured}, 32'h1);

    // clk, apb_pclk (20 ns) and jtag_tck (50 ns) return to the same phases
    // after the least common multiple of their periods, 84.7 us at 8.47 ns,
    // so runs that start that far apart repeat each other exactly
    clk_ps = 2 * longint'(clk_period * 500.0);
    a      = clk_ps;
    b      = 100000;
    while (b != 0) begin
      remainder = a % b;
      a         = b;
      b         = remainder;
    end
    slot   = real'(clk_ps / a * 100000) / 1000.0;
    origin = $realtime + 1.0;

    // low reads the old state and high the new one: busy 0 and 1 at the
    // start, busy 1 and 0 at the fall
    runs = 0;
    while (runs < 9) begin
      for (int change = 0; change < 2; change++) begin
        probe[change] = -1;
        if (runs > 0 && high[change] - low[change] > 1)
          probe[change] = (low[change] + high[change]) / 2;
        else if (runs > 0 && low_run[change] == 0)
          probe[change] = low[change];
        else if (runs > 0 && high_run[change] == 0)
          probe[change] = high[change];
      end
      if (runs > 0 && probe[0] < 0 && probe[1] < 0)
        break;

      #(origin - $realtime);
      fork
        begin
          #(50.0 * BIST_START_TCK);
          apb_write(ADDR_CTRL, 32'hC);
        end
        poll_bist_run(runs, runs > 0, origin, probe[0], probe[1], seen[0], seen[1], seen[2], seen[3]);
      join

      for (int change = 0; change < 2; change++) begin
        if (runs == 0) begin
          low[change]      = seen[2 * change];
          high[change]     = seen[2 * change + 1];
          low_run[change]  = 0;
          high_run[change] = 0;
          if (low[change] < 0 || high[change] < 0)
            fail($sformatf("bench: BIST run 0 did not bracket its %0s", change ? "end" : "start"));
        end else begin
          if (seen[2 * change] >= low[change]) begin
            low[change]     = seen[2 * change];
            low_run[change] = runs;
          end
          if (seen[2 * change + 1] >= 0 && seen[2 * change + 1] <= high[change]) begin
            high[change]     = seen[2 * change + 1];
            high_run[change] = runs;
          end
        end
        if (low[change] >= high[change])
          fail($sformatf("bench: BIST run %0d moved its %0s to jtag_tck %0d..%0d", runs, change ? "end" : "start",
                         low[change], high[change]));
      end
      runs++;
      while (origin <= $realtime)
        origin += slot;
    end
    if (high[0] - low[0] != 1 || high[1] - low[1] != 1 || low_run[0] == 0 || high_run[0] == 0
        || low_run[1] == 0 || high_run[1] == 0)
      fail($sformatf("bench: search left the start at %0d..%0d and the end at %0d..%0d after %0d runs", low[0],
                     high[0], low[1], high[1], runs));
    $display("bist_poll: %0d runs, start first seen at jtag_tck %0d and busy's fall at %0d after the run's origin",
             runs, high[0], high[1]);

    jtag_status_capture(tap_status, captured_at);
    check_equal("TAP BIST status at the end", {12'h0, tap_status}, 32'h8_0000);
    apb_expect(ADDR_BIST, 32'h8000_0000, 32'hFFFF_FFFF);
  endtask

  // ---------------------------------------------------------------
  // Test selection
  // ---------------------------------------------------------------
  task automatic run_test(input string name);
    test_name = name;
    case (name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "tvalid_wait":  test_tvalid_wait();
      "settings":     test_settings();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "reset_jtag":   test_reset_jtag();
      "apb_results":  test_apb_results();
      "bist":         test_bist();
      "bad_frames":   test_bad_frames();
      "tilt_sweep":   test_tilt_sweep();
      "dark_jtag":    test_dark_jtag();
      "unmapped":     test_unmapped();
      "ident":        test_ident();
      "pad_spacing":     test_pad_spacing();
      "apb_reset_cross": test_apb_reset_cross();
      "bist_poll":       test_bist_poll();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +then= runs a second test in the same simulation after the first, from
  // its own power-up. Sign-off takes at most twelve runs, so the short
  // tests ride behind others.
  initial begin
    string first_name;
    string then_name;

    for (int ch = 0; ch < 16; ch++) begin
      shadow_carrier[ch]    = CARRIER_RESET[9:0];
      committed_carrier[ch] = CARRIER_RESET[9:0];
    end
    if (!$value$plusargs("test=%s", first_name))
      first_name = "workload";
    run_test(first_name);
    if ($value$plusargs("then=%s", then_name))
      run_test(then_name);
    finish_run();
  end

endmodule
