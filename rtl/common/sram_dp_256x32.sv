// ---------------------------------------------------------------
// sram_dp_256x32.sv : dual-port 256x32 SRAM macro wrapper
// ---------------------------------------------------------------

module sram_dp_256x32 (
  input  logic        clk_a,
  input  logic        enable_a,
  input  logic        write_a,
  input  logic [7:0]  address_a,
  input  logic [31:0] write_data_a,
  output logic [31:0] read_data_a,
  input  logic        clk_b,
  input  logic        enable_b,
  input  logic [7:0]  address_b,
  output logic [31:0] read_data_b,
  input  logic        bist_enable_a,
  input  logic        bist_men_a,
  input  logic        bist_write_a,
  input  logic        bist_read_a,
  input  logic [7:0]  bist_address_a,
  input  logic [31:0] bist_write_data_a,
  input  logic        bist_enable_b,
  input  logic        bist_men_b,
  input  logic        bist_write_b,
  input  logic        bist_read_b,
  input  logic [7:0]  bist_address_b,
  input  logic [31:0] bist_write_data_b
);

  // Port B reads only in function, so its write pins are tied off
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk_a),
    .A_MEN       (enable_a),
    .A_WEN       (write_a),
    .A_REN       (~write_a),
    .A_ADDR      (address_a),
    .A_DIN       (write_data_a),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk_a),
    .A_BIST_EN   (bist_enable_a),
    .A_BIST_MEN  (bist_men_a),
    .A_BIST_WEN  (bist_write_a),
    .A_BIST_REN  (bist_read_a),
    .A_BIST_ADDR (bist_address_a),
    .A_BIST_DIN  (bist_write_data_a),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk_b),
    .B_MEN       (enable_b),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (address_b),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk_b),
    .B_BIST_EN   (bist_enable_b),
    .B_BIST_MEN  (bist_men_b),
    .B_BIST_WEN  (bist_write_b),
    .B_BIST_REN  (bist_read_b),
    .B_BIST_ADDR (bist_address_b),
    .B_BIST_DIN  (bist_write_data_b),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
