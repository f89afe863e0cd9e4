// ---------------------------------------------------------------
// phase_cordic.sv : folded vectoring CORDIC for piston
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

  localparam logic [3:0] LAST_COUNT = 4'd14;

  // ---------------------------------------------------------------
  // Control and datapath clock
  // ---------------------------------------------------------------

  // count is the iteration that the next edge applies. At LAST_COUNT
  // that edge loads the output register instead.
  logic       busy;
  logic [3:0] count;
  logic       finish;
  logic       gated_clk;

  assign finish = busy & (count == LAST_COUNT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      busy      <= in_valid | (busy & ~finish);
      out_valid <= finish;
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid | busy),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (in_valid) begin
      count <= '0;
    end else begin
      count <= count + 4'd1;
    end
  end

  // ---------------------------------------------------------------
  // Angle table
  // ---------------------------------------------------------------

  // round(atan(2^-i) * 32768 / pi)
  logic [15:0] angle;

  always_comb begin
    case (count)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      4'd13:   angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  // ---------------------------------------------------------------
  // Pre-rotation and iterations
  // ---------------------------------------------------------------

  // These registers have no reset, because the output register loads
  // only after a vector has been taken and nothing else shows them.
  logic signed [23:0] x;
  logic signed [23:0] y;
  logic        [15:0] z;
  logic               zero;

  logic signed [23:0] x_in;
  logic signed [23:0] y_in;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;
  logic signed [23:0] x_next;
  logic signed [23:0] y_next;
  logic        [15:0] z_next;

  assign x_in      = 24'(signed'(in_x));
  assign y_in      = 24'(signed'(in_y));
  assign x_shifted = x >>> count;
  assign y_shifted = y >>> count;

  always_comb begin
    if (!y[23]) begin
      x_next = x + y_shifted;
      y_next = y - x_shifted;
      z_next = z + angle;
    end else begin
      x_next = x - y_shifted;
      y_next = y + x_shifted;
      z_next = z - angle;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      zero <= (in_x == 22'd0) & (in_y == 22'd0);
      if (!x_in[23]) begin
        x <= x_in;
        y <= y_in;
        z <= 16'd0;
      end else if (!y_in[23]) begin
        x <= y_in;
        y <= -x_in;
        z <= 16'd16384;
      end else begin
        x <= -y_in;
        y <= x_in;
        z <= 16'd49152;
      end
    end else begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  // ---------------------------------------------------------------
  // Piston and magnitude
  // ---------------------------------------------------------------

  // x is never negative after the iterations, so it is read unsigned
  logic [18:0] x_scaled;
  logic [15:0] magnitude;

  assign x_scaled  = x[23:5];
  assign magnitude = (x_scaled[18:16] != 3'd0) ? 16'hffff : x_scaled[15:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_piston    <= '0;
      out_magnitude <= '0;
    end else if (finish) begin
      out_piston    <= zero ? 16'd0 : z;
      out_magnitude <= zero ? 16'd0 : magnitude;
    end
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && busy)) else $error("CORDIC vector offered while busy");
    end
  end

endmodule
