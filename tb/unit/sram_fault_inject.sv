// ---------------------------------------------------------------
// sram_fault_inject.sv : single-port SRAM with an injectable fault
// ---------------------------------------------------------------

module sram_fault_inject (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_write_data,
  input  logic        fault_enable,
  input  logic [8:0]  fault_address,
  input  logic [4:0]  fault_bit,
  input  logic        fault_value
);

  logic [31:0] raw_data;
  logic [8:0]  read_address;

  sram_sp_512x32 u_memory (
    .clk             (clk),
    .enable          (enable),
    .write           (write),
    .address         (address),
    .write_data      (write_data),
    .read_data       (raw_data),
    .bist_enable     (bist_enable),
    .bist_men        (bist_men),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // Stuck-at cell: the read of the faulty word returns the stuck bit
  always_ff @(posedge clk) begin
    if (bist_enable ? (bist_men && bist_read) : (enable && !write)) begin
      read_address <= bist_enable ? bist_address : address;
    end
  end

  always_comb begin
    read_data = raw_data;
    if (fault_enable && (read_address == fault_address)) begin
      read_data[fault_bit] = fault_value;
    end
  end

endmodule
