// ---------------------------------------------------------------
// ifft8.sv : 8-point inverse delay-feedback transform pass
// ---------------------------------------------------------------

module ifft8 #(
  parameter int  TWIDDLE_WIDTH = 14,
  parameter int  TAG_WIDTH     = 8,
  localparam int IFFT_LATENCY  = 15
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
  output logic [2:0]           out_index,
  output logic [15:0]          out_re,
  output logic [15:0]          out_im,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 busy
);

  localparam int SHIFT         = TWIDDLE_WIDTH - 1;
  localparam int PRODUCT_WIDTH = 18 + TWIDDLE_WIDTH;
  localparam logic signed [PRODUCT_WIDTH-1:0] ROUND = PRODUCT_WIDTH'(1) <<< (SHIFT - 1);

  // ---------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------

  logic [3:0] drain_count;
  logic       datapath_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (in_valid) begin
      drain_count <= 4'(IFFT_LATENCY);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 4'd1;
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

  logic               input_valid;
  logic [2:0]         input_position;
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid    <= 1'b0;
      input_position <= '0;
    end else begin
      input_valid    <= in_valid;
      input_position <= in_first ? 3'd0 : input_position + 3'(in_valid);
    end
  end

  always_ff @(posedge datapath_clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  // ---------------------------------------------------------------
  // Stage 0, span 4
  // ---------------------------------------------------------------

  // Written out here, not as fft_sdf_stage, because the product for the
  // imaginary part is started from the head of the delay line, a cycle
  // before the difference reaches the stage output.
  logic signed [16:0] delay0_re [4];
  logic signed [16:0] delay0_im [4];
  logic               butterfly0;
  logic signed [16:0] sum0_re;
  logic signed [16:0] sum0_im;
  logic signed [16:0] difference0_re;
  logic signed [16:0] difference0_im;

  assign butterfly0     = input_valid & input_position[2];
  assign sum0_re        = delay0_re[0] + 17'(input_re);
  assign sum0_im        = delay0_im[0] + 17'(input_im);
  assign difference0_re = delay0_re[0] - 17'(input_re);
  assign difference0_im = delay0_im[0] - 17'(input_im);

  logic signed [16:0] raw0_re;
  logic signed [16:0] raw0_im;

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < 3; i++) begin
      delay0_re[i] <= delay0_re[i+1];
      delay0_im[i] <= delay0_im[i+1];
    end
    delay0_re[3] <= butterfly0 ? difference0_re : 17'(input_re);
    delay0_im[3] <= butterfly0 ? difference0_im : 17'(input_im);
    raw0_re      <= butterfly0 ? sum0_re : delay0_re[0];
    raw0_im      <= butterfly0 ? sum0_im : delay0_im[0];
  end

  logic       raw0_valid;
  logic [2:0] raw0_position;
  logic       start0;
  logic [2:0] next0_position;

  assign start0         = input_valid & (input_position == 3'd4);
  assign next0_position = start0 ? 3'd0 : raw0_position + 3'(raw0_valid);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw0_valid    <= 1'b0;
      raw0_position <= '0;
    end else begin
      raw0_valid    <= start0 | (raw0_valid & (raw0_position != 3'd7));
      raw0_position <= next0_position;
    end
  end

  // Rotation operands: k = 1 takes (re - im, re + im), k = 3 takes
  // (-re - im - 1, re - im) and adds c8 back in the product, k = 2 is a
  // rotation by +i, sums and k = 0 pass. The imaginary operand of k = 1
  // and k = 3 is formed a cycle early, below.
  logic               pass0;
  logic               rotate0;
  logic               k1;
  logic               k3;
  logic signed [17:0] re0;
  logic signed [17:0] im0;
  logic signed [17:0] operand_re_a;
  logic signed [17:0] operand_re_b;
  logic               carry_re;

  assign pass0    = ~raw0_position[2] | (raw0_position[1:0] == 2'd0);
  assign rotate0  = ~pass0 & (raw0_position[1:0] == 2'd2);
  assign k1       = ~pass0 & (raw0_position[1:0] == 2'd1);
  assign k3       = ~pass0 & (raw0_position[1:0] == 2'd3);
  assign carry_re = ~pass0;
  assign re0      = 18'(raw0_re);
  assign im0      = 18'(raw0_im);

  always_comb begin
    if (pass0) begin
      operand_re_a = re0;
      operand_re_b = '0;
    end else if (rotate0) begin
      operand_re_a = '0;
      operand_re_b = ~im0;
    end else if (k1) begin
      operand_re_a = re0;
      operand_re_b = ~im0;
    end else begin
      operand_re_a = ~re0;
      operand_re_b = ~im0;
    end
  end

  logic               rotated0_valid;
  logic [2:0]         rotated0_position;
  logic signed [17:0] rotated0_re;
  logic signed [17:0] rotated0_im;
  logic               multiply0;
  logic               negated0;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated0_valid    <= 1'b0;
      rotated0_position <= '0;
      multiply0         <= 1'b0;
      negated0          <= 1'b0;
    end else begin
      rotated0_valid    <= raw0_valid;
      rotated0_position <= raw0_position;
      multiply0         <= k1 | k3;
      negated0          <= k3;
    end
  end

  always_ff @(posedge datapath_clk) begin
    rotated0_re <= operand_re_a + operand_re_b + {17'd0, carry_re};
    rotated0_im <= pass0 ? im0 : re0;
  end

  // Early imaginary operand, from the difference that the stage output
  // takes next (positions 5 and 7 leave the delay line head)
  logic               early_k3;
  logic signed [17:0] early_re;
  logic signed [17:0] early_im;
  logic signed [17:0] early_operand;

  assign early_k3 = next0_position[1];
  assign early_re = 18'(delay0_re[0]);
  assign early_im = 18'(delay0_im[0]);

  always_ff @(posedge datapath_clk) begin
    early_operand <= early_re + (early_k3 ? ~early_im : early_im) + {17'd0, early_k3};
  end

  // Constant multiply by c8 = cos 45 degrees, rounded. The stage output
  // wraps at 17 bits as the numerics define it, although a rotated
  // full-scale difference can reach about 92,700.
  logic signed [TWIDDLE_WIDTH-1:0] c8;
  logic signed [PRODUCT_WIDTH-1:0] c8_wide;

  twiddle_rom #(
    .TWIDDLE_WIDTH (TWIDDLE_WIDTH)
  ) u_c8 (
    .index      (4'd4),
    .twiddle_re (c8),
    .twiddle_im ()
  );

  // One multiplier serves both parts. The imaginary product of position
  // 5 or 7 is made while the stage before still holds position 4 or 6,
  // and waits a cycle in held_im.
  logic signed [17:0]              multiplicand;
  logic signed [PRODUCT_WIDTH-1:0] product0;
  logic signed [16:0]              held_im;

  assign c8_wide      = PRODUCT_WIDTH'(c8);
  assign multiplicand = multiply0 ? rotated0_re : early_operand;
  assign product0     = multiplicand * c8_wide + ((multiply0 & negated0) ? ROUND + c8_wide : ROUND);

  always_ff @(posedge datapath_clk) begin
    held_im <= product0[SHIFT+16:SHIFT];
  end

  logic               stage1_valid;
  logic [2:0]         stage1_position;
  logic signed [16:0] stage1_re;
  logic signed [16:0] stage1_im;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid    <= 1'b0;
      stage1_position <= '0;
    end else begin
      stage1_valid    <= rotated0_valid;
      stage1_position <= rotated0_position;
    end
  end

  always_ff @(posedge datapath_clk) begin
    stage1_re <= multiply0 ? product0[SHIFT+16:SHIFT] : rotated0_re[16:0];
    stage1_im <= multiply0 ? held_im : rotated0_im[16:0];
  end

  // ---------------------------------------------------------------
  // Stage 1, span 2
  // ---------------------------------------------------------------

  logic               raw1_valid;
  logic [2:0]         raw1_position;
  logic signed [17:0] raw1_re;
  logic signed [17:0] raw1_im;
  logic               rotate1;

  fft_sdf_stage #(
    .SPAN           (2),
    .DATA_WIDTH     (17),
    .POSITION_WIDTH (3)
  ) u_stage1 (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .in_valid     (stage1_valid),
    .in_position  (stage1_position),
    .in_re        (stage1_re),
    .in_im        (stage1_im),
    .out_valid    (raw1_valid),
    .out_position (raw1_position),
    .out_re       (raw1_re),
    .out_im       (raw1_im)
  );

  assign rotate1 = raw1_position[1] & raw1_position[0];

  logic               stage2_valid;
  logic [2:0]         stage2_position;
  logic signed [17:0] stage2_re;
  logic signed [17:0] stage2_im;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid    <= 1'b0;
      stage2_position <= '0;
    end else begin
      stage2_valid    <= raw1_valid;
      stage2_position <= raw1_position;
    end
  end

  always_ff @(posedge datapath_clk) begin
    stage2_re <= rotate1 ? -raw1_im : raw1_re;
    stage2_im <= rotate1 ? raw1_re : raw1_im;
  end

  // ---------------------------------------------------------------
  // Stage 2, span 1
  // ---------------------------------------------------------------

  logic               raw2_valid;
  logic [2:0]         raw2_position;
  logic signed [18:0] raw2_re;
  logic signed [18:0] raw2_im;
  logic signed [18:0] round2_re;
  logic signed [18:0] round2_im;

  fft_sdf_stage #(
    .SPAN           (1),
    .DATA_WIDTH     (18),
    .POSITION_WIDTH (3)
  ) u_stage2 (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .in_valid     (stage2_valid),
    .in_position  (stage2_position),
    .in_re        (stage2_re),
    .in_im        (stage2_im),
    .out_valid    (raw2_valid),
    .out_position (raw2_position),
    .out_re       (raw2_re),
    .out_im       (raw2_im)
  );

  assign round2_re = raw2_re + 19'sd1;
  assign round2_im = raw2_im + 19'sd1;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_index <= '0;
    end else begin
      out_valid <= raw2_valid;
      out_first <= raw2_valid & (raw2_position == 3'd0);
      out_index <= raw2_position;
    end
  end

  always_ff @(posedge datapath_clk) begin
    out_re <= saturate(round2_re[18:1]);
    out_im <= saturate(round2_im[18:1]);
  end

  // ---------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------

  // Two entries are enough because IFFT_LATENCY < 16.
  logic [TAG_WIDTH-1:0] tag_store [2];
  logic                 tag_write_pointer;
  logic                 tag_read_pointer;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write_pointer <= 1'b0;
    end else if (in_valid & in_first) begin
      tag_write_pointer <= ~tag_write_pointer;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (in_valid & in_first) begin
      tag_store[tag_write_pointer] <= in_tag;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_read_pointer <= 1'b0;
      out_tag          <= '0;
    end else if (raw2_valid & (raw2_position == 3'd0)) begin
      tag_read_pointer <= ~tag_read_pointer;
      out_tag          <= tag_store[tag_read_pointer];
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // ---------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------

  // A block is 8 consecutive valid inputs that start with in_first.
  assert property (@(posedge clk) disable iff (!rst_n)
    in_first |-> in_valid)
    else $error("ifft8: in_first without in_valid");

  assert property (@(posedge clk) disable iff (!rst_n)
    (input_valid && input_position != 3'd7) |-> (in_valid && !in_first))
    else $error("ifft8: block input broken before 8 points");

  assert property (@(posedge clk) disable iff (!rst_n)
    (in_valid && !in_first) |-> (input_valid && input_position != 3'd7))
    else $error("ifft8: valid input outside a block");

endmodule
