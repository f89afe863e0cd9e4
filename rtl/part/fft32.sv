// ---------------------------------------------------------------
// fft32.sv : 32-point single-path delay-feedback FFT
// ---------------------------------------------------------------

module fft32 #(
  parameter int  TWIDDLE_WIDTH = 14,
  parameter int  TAG_WIDTH     = 8,
  localparam int FFT_LATENCY   = 48
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic [15:0]          in_re,
  input  logic [15:0]          in_im,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic                 out_first,
  output logic [4:0]           out_index,
  output logic [15:0]          out_re,
  output logic [15:0]          out_im,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 busy
);

  localparam int STAGES      = 5;
  localparam int GENERAL     = 1;
  localparam int SIXTEENTH   = 2;
  localparam int MULTIPLIED  = 3;
  localparam int COEFF_WIDTH = TWIDDLE_WIDTH + 1;

  // Sums and trivial differences go through the multiplier with a unit
  // coefficient of 2^(T-1), which gives exactly rnd(x, 1) after the shift.
  localparam logic signed [COEFF_WIDTH-1:0] UNIT = COEFF_WIDTH'(1) <<< (TWIDDLE_WIDTH - 1);

  // ---------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------

  // The gate opens with the first valid input and stays open for
  // FFT_LATENCY cycles after the last one, so the delay lines drain through
  // gaps of any length.
  logic [5:0] drain_count;
  logic       datapath_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (in_valid) begin
      drain_count <= 6'(FFT_LATENCY);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 6'd1;
    end
  end

  assign busy = drain_count != '0;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (in_valid | busy),
    .test_mode (test_mode),
    .gated_clk (datapath_clk)
  );

  // ---------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------

  logic               stage_valid    [STAGES+1];
  logic [4:0]         stage_position [STAGES+1];
  logic signed [15:0] stage_re       [STAGES+1];
  logic signed [15:0] stage_im       [STAGES+1];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0]    <= 1'b0;
      stage_position[0] <= '0;
    end else begin
      stage_valid[0]    <= in_valid;
      stage_position[0] <= in_first ? 5'd0 : stage_position[0] + 5'(in_valid);
    end
  end

  // Data registers behind a valid go without reset
  always_ff @(posedge datapath_clk) begin
    stage_re[0] <= in_re;
    stage_im[0] <= in_im;
  end

  // ---------------------------------------------------------------
  // Stages
  // ---------------------------------------------------------------

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int SPAN     = 16 >> s;
    localparam int SPAN_BIT = $clog2(SPAN);

    logic               raw_valid;
    logic [4:0]         raw_position;
    logic signed [16:0] raw_re;
    logic signed [16:0] raw_im;
    logic               raw_difference;

    // Stage 3's line of two entries is a gated ring, whose read multiplexer
    // is a single 2:1 choice. Stage 0's line of 16 is two shift registers
    // of 8 taken in turn, with a 2:1 read, so that a clock reaches 8 of
    // its entries a cycle. Stages 1, 2 and 4 shift. Every line has gates
    // that close once it has drained. A ring of SPAN entries costs a read
    // multiplexer of SPAN inputs on 36 bits, which the partition's cell
    // budget does not hold.
    if (SPAN == 2) begin : g_ring
      fft_ring_stage #(
        .SPAN           (SPAN),
        .DATA_WIDTH     (16),
        .POSITION_WIDTH (5)
      ) u_butterfly (
        .clk           (datapath_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .in_valid      (stage_valid[s]),
        .in_position   (stage_position[s]),
        .in_re         (stage_re[s]),
        .in_im         (stage_im[s]),
        .out_valid     (raw_valid),
        .out_position  (raw_position),
        .out_re        (raw_re),
        .out_im        (raw_im)
      );
    end else if (SPAN == 16) begin : g_bank
      fft_bank_stage #(
        .SPAN           (SPAN),
        .DATA_WIDTH     (16),
        .POSITION_WIDTH (5)
      ) u_butterfly (
        .clk           (datapath_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .in_valid      (stage_valid[s]),
        .in_position   (stage_position[s]),
        .in_re         (stage_re[s]),
        .in_im         (stage_im[s]),
        .out_valid     (raw_valid),
        .out_position  (raw_position),
        .out_re        (raw_re),
        .out_im        (raw_im)
      );
    end else begin : g_shift
      fft_sdf_stage #(
        .SPAN           (SPAN),
        .DATA_WIDTH     (16),
        .POSITION_WIDTH (5)
      ) u_butterfly (
        .clk           (datapath_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .in_valid      (stage_valid[s]),
        .in_position   (stage_position[s]),
        .in_re         (stage_re[s]),
        .in_im         (stage_im[s]),
        .out_valid     (raw_valid),
        .out_position  (raw_position),
        .out_re        (raw_re),
        .out_im        (raw_im)
      );
    end

    assign raw_difference = raw_position[SPAN_BIT];

    if (s < MULTIPLIED) begin : g_multiply
      logic       delay_valid    [3];
      logic [4:0] delay_position [3];

      if (s < GENERAL) begin : g_general
        logic [3:0]                      raw_k;
        logic signed [TWIDDLE_WIDTH-1:0] twiddle_re;
        logic signed [TWIDDLE_WIDTH-1:0] twiddle_im;
        logic signed [COEFF_WIDTH-1:0]   coeff_re;
        logic signed [COEFF_WIDTH-1:0]   coeff_im;

        assign raw_k = 4'((raw_position & 5'(SPAN - 1)) << s);

        twiddle_rom #(
          .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
        ) u_twiddle (
          .index      (raw_k),
          .twiddle_re (twiddle_re),
          .twiddle_im (twiddle_im)
        );

        always_comb begin
          if (!raw_difference || raw_k == 4'd0) begin
            coeff_re = UNIT;
            coeff_im = '0;
          end else if (raw_k == 4'd8) begin
            coeff_re = '0;
            coeff_im = -UNIT;
          end else begin
            coeff_re = COEFF_WIDTH'(twiddle_re);
            coeff_im = COEFF_WIDTH'(twiddle_im);
          end
        end

        complex_multiply #(
          .DATA_WIDTH  (17),
          .COEFF_WIDTH (COEFF_WIDTH),
          .SHIFT       (TWIDDLE_WIDTH),
          .OUT_WIDTH   (16)
        ) u_multiply (
          .clk        (datapath_clk),
          .rst_n      (rst_n),
          .data_re    (raw_re),
          .data_im    (raw_im),
          .coeff_re   (coeff_re),
          .coeff_im   (coeff_im),
          .product_re (stage_re[s+1]),
          .product_im (stage_im[s+1])
        );
      end else if (s < SIXTEENTH) begin : g_sixteenth
        // Stage 1 takes W32^(2j) = W16^j, whose parts are three constants
        // and the unit, so constant products replace the general multiply.
        fft_w16_multiply #(
          .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
        ) u_multiply (
          .clk        (datapath_clk),
          .rst_n      (rst_n),
          .rotation   (raw_difference ? raw_position[SPAN_BIT-1:0] : 3'd0),
          .data_re    (raw_re),
          .data_im    (raw_im),
          .product_re (stage_re[s+1]),
          .product_im (stage_im[s+1])
        );
      end else begin : g_eighth
        fft_w8_multiply #(
          .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
        ) u_multiply (
          .clk        (datapath_clk),
          .rst_n      (rst_n),
          .rotation   (raw_difference ? raw_position[1:0] : 2'd0),
          .data_re    (raw_re),
          .data_im    (raw_im),
          .product_re (stage_re[s+1]),
          .product_im (stage_im[s+1])
        );
      end

      // Control follows the multiplier pipeline
      always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int i = 0; i < 3; i++) begin
            delay_valid[i]    <= 1'b0;
            delay_position[i] <= '0;
          end
        end else begin
          delay_valid[0]    <= raw_valid;
          delay_position[0] <= raw_position;
          for (int i = 1; i < 3; i++) begin
            delay_valid[i]    <= delay_valid[i-1];
            delay_position[i] <= delay_position[i-1];
          end
        end
      end

      assign stage_valid[s+1]    = delay_valid[2];
      assign stage_position[s+1] = delay_position[2];
    end else begin : g_round
      logic [3:0]         raw_k;
      logic               swap;
      logic signed [17:0] round_re;
      logic signed [17:0] round_im;

      assign raw_k = 4'((raw_position & 5'(SPAN - 1)) << s);
      assign swap  = raw_difference & (raw_k == 4'd8);

      // Multiply by -i: re = rnd(d.im, 1), im = rnd(-d.re, 1) = (~d.re + 2) >>> 1
      assign round_re = 18'(swap ? raw_im : raw_re) + 18'sd1;
      assign round_im = swap ? ~18'(raw_re) + 18'sd2 : 18'(raw_im) + 18'sd1;

      always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_valid[s+1]    <= 1'b0;
          stage_position[s+1] <= '0;
        end else begin
          stage_valid[s+1]    <= raw_valid;
          stage_position[s+1] <= raw_position;
        end
      end

      always_ff @(posedge datapath_clk) begin
        stage_re[s+1] <= saturate(round_re[17:1]);
        stage_im[s+1] <= saturate(round_im[17:1]);
      end
    end
  end

  // ---------------------------------------------------------------
  // Output and tags
  // ---------------------------------------------------------------

  // At most two blocks are inside at once because FFT_LATENCY < 64.
  logic [TAG_WIDTH-1:0] tag_store [2];
  logic                 tag_write_pointer;
  logic                 tag_read_pointer;
  logic                 last_first;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_store[0]      <= '0;
      tag_store[1]      <= '0;
      tag_write_pointer <= 1'b0;
    end else if (in_valid & in_first) begin
      tag_store[tag_write_pointer] <= in_tag;
      tag_write_pointer            <= ~tag_write_pointer;
    end
  end

  assign last_first = g_stage[STAGES-1].raw_valid & (g_stage[STAGES-1].raw_position == 5'd0);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_read_pointer <= 1'b0;
      out_tag          <= '0;
    end else if (last_first) begin
      tag_read_pointer <= ~tag_read_pointer;
      out_tag          <= tag_store[tag_read_pointer];
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_first <= 1'b0;
    end else begin
      out_first <= last_first;
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign out_index = stage_position[STAGES];
  assign out_re    = stage_re[STAGES];
  assign out_im    = stage_im[STAGES];

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end else if (value < -17'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  // A block is 32 consecutive valid inputs that start with in_first.
  assert property (@(posedge clk) disable iff (!rst_n)
    in_first |-> in_valid)
    else $error("fft32: in_first without in_valid");

  assert property (@(posedge clk) disable iff (!rst_n)
    (stage_valid[0] && stage_position[0] != 5'd31) |-> (in_valid && !in_first))
    else $error("fft32: block input broken before 32 points");

  assert property (@(posedge clk) disable iff (!rst_n)
    (in_valid && !in_first) |-> (stage_valid[0] && stage_position[0] != 5'd31))
    else $error("fft32: valid input outside a block");

endmodule
