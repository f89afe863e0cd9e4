// ---------------------------------------------------------------
// phase_cordic.sv : pipelined vectoring CORDIC for piston
// ---------------------------------------------------------------

module phase_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic [21:0] in_x,
  input  logic [21:0] in_y,

  output logic        out_valid,
  output logic [15:0] out_piston,
  output logic [15:0] out_magnitude
);

  localparam int STAGES = 7;

  // Angle table, round(atan(2^-i) * 32768 / pi)
  localparam logic [15:0] ANGLE [14] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81,   16'd41,   16'd20,   16'd10,   16'd5,   16'd3,   16'd1
  };

  // ---------------------------------------------------------------
  // Valid pipeline and datapath clock
  // ---------------------------------------------------------------

  logic [STAGES:0] stage_valid;
  logic            gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:0], in_valid};
      out_valid   <= stage_valid[STAGES];
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid | (stage_valid != '0)),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------
  // Pre-rotation into the right half plane
  // ---------------------------------------------------------------

  // The stages load on every cycle of the gated clock and only the valid
  // bits say which hold a vector.

  logic signed [23:0] x_stage    [STAGES+1];
  logic signed [23:0] y_stage    [STAGES+1];
  logic        [15:0] z_stage    [STAGES+1];

  // Packed, so that the netlist's zero_stage[i] is stage i in every tool
  logic        [STAGES:0] zero_stage;

  logic signed [23:0] x_in;
  logic signed [23:0] y_in;

  assign x_in = 24'(signed'(in_x));
  assign y_in = 24'(signed'(in_y));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_stage[0]    <= '0;
      y_stage[0]    <= '0;
      z_stage[0]    <= '0;
      zero_stage[0] <= 1'b0;
    end else begin
      zero_stage[0] <= (in_x == 22'd0) & (in_y == 22'd0);
      if (!x_in[23]) begin
        x_stage[0] <= x_in;
        y_stage[0] <= y_in;
        z_stage[0] <= 16'd0;
      end else if (!y_in[23]) begin
        x_stage[0] <= y_in;
        y_stage[0] <= -x_in;
        z_stage[0] <= 16'd16384;
      end else begin
        x_stage[0] <= -y_in;
        y_stage[0] <= x_in;
        z_stage[0] <= 16'd49152;
      end
    end
  end

  // ---------------------------------------------------------------
  // Iterations, two per stage
  // ---------------------------------------------------------------

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    localparam int FIRST  = 2 * (s - 1);
    localparam int SECOND = FIRST + 1;

    logic signed [23:0] x_mid;
    logic signed [23:0] y_mid;
    logic        [15:0] z_mid;
    logic signed [23:0] x_next;
    logic signed [23:0] y_next;
    logic        [15:0] z_next;

    always_comb begin
      if (!y_stage[s-1][23]) begin
        x_mid = x_stage[s-1] + (y_stage[s-1] >>> FIRST);
        y_mid = y_stage[s-1] - (x_stage[s-1] >>> FIRST);
        z_mid = z_stage[s-1] + ANGLE[FIRST];
      end else begin
        x_mid = x_stage[s-1] - (y_stage[s-1] >>> FIRST);
        y_mid = y_stage[s-1] + (x_stage[s-1] >>> FIRST);
        z_mid = z_stage[s-1] - ANGLE[FIRST];
      end
      if (!y_mid[23]) begin
        x_next = x_mid + (y_mid >>> SECOND);
        y_next = y_mid - (x_mid >>> SECOND);
        z_next = z_mid + ANGLE[SECOND];
      end else begin
        x_next = x_mid - (y_mid >>> SECOND);
        y_next = y_mid + (x_mid >>> SECOND);
        z_next = z_mid - ANGLE[SECOND];
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        x_stage[s]    <= '0;
        y_stage[s]    <= '0;
        z_stage[s]    <= '0;
        zero_stage[s] <= 1'b0;
      end else begin
        x_stage[s]    <= x_next;
        y_stage[s]    <= y_next;
        z_stage[s]    <= z_next;
        zero_stage[s] <= zero_stage[s-1];
      end
    end
  end

  // ---------------------------------------------------------------
  // Piston and magnitude
  // ---------------------------------------------------------------

  // x is never negative after the iterations, so it is read unsigned
  logic [18:0] x_scaled;
  logic        zero_final;
  logic [15:0] magnitude;

  assign x_scaled   = x_stage[STAGES][23:5];
  assign zero_final = zero_stage[STAGES];
  assign magnitude  = (x_scaled[18:16] != 3'd0) ? 16'hffff : x_scaled[15:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_piston    <= '0;
      out_magnitude <= '0;
    end else if (stage_valid[STAGES]) begin
      out_piston    <= zero_final ? 16'd0 : z_stage[STAGES];
      out_magnitude <= zero_final ? 16'd0 : magnitude;
    end
  end

endmodule
