// ---------------------------------------------------------------
// reset_x_tb.sv : unknown outputs of hpe_top after reset
// ---------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb #(
  parameter int SCAN_CHAINS = 96
);
  localparam real CLK_HALF_NS  = 4.235;
  localparam real PCLK_HALF_NS = 10.0;
  localparam real TCK_HALF_NS  = 25.0;
  localparam int  SETTLE_NS    = 2000;
  localparam int  WINDOW_NS    = 20000;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        pix_frame = 0;
  logic        pix_line = 0;
  logic        pix_valid = 0;
  logic [23:0] pix_data = '0;
  wire  [31:0] axis_tdata;
  wire         axis_tvalid;
  wire         axis_tlast;
  logic        axis_tready = 1;
  logic        apb_pclk = 0;
  logic        apb_presetn = 0;
  // The bus is idle, so address, data and direction may be anything
  logic        apb_psel = 0;
  logic        apb_penable = 1'bx;
  logic        apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        jtag_tck = 0;
  logic        jtag_trst_n = 0;
  logic        jtag_tms = 1;
  logic        jtag_tdi = 0;
  wire         jtag_tdo;
  wire         jtag_tdo_en;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  hpe_top dut (.*);

  // Clocks, free-running from the start
  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) apb_pclk = ~apb_pclk;
  always #(TCK_HALF_NS) jtag_tck = ~jtag_tck;

  // Resets released apart and off every clock edge
  initial begin
    #(503.1) jtag_trst_n = 1;
    #(211.7) apb_presetn = 1;
    #(137.3) rst_n = 1;
  end

  // Output watch
  string names [9] = '{"axis_tvalid", "axis_tlast", "apb_pready", "apb_pslverr", "jtag_tdo_en",
                       "axis_tdata", "apb_prdata", "jtag_tdo", "scan_out"};
  int    first_unknown [9];
  int    unknown_samples [9];

  function automatic logic [8:0] unknown_now();
    return {$isunknown(scan_out), $isunknown(jtag_tdo), $isunknown(apb_prdata), $isunknown(axis_tdata),
            $isunknown(jtag_tdo_en), $isunknown(apb_pslverr), $isunknown(apb_pready),
            $isunknown(axis_tlast), $isunknown(axis_tvalid)};
  endfunction

  initial begin
    logic [8:0] unknown;


    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
      unknown_samples[index] = 0;
    end
    wait (rst_n && apb_presetn && jtag_trst_n);
    $display("RESETS RELEASED %0t", $time);
    #(SETTLE_NS);
    $display("WINDOW %0t %0d", $time, WINDOW_NS);

    // Sample every 0.1 ns so that no output edge is missed.
    repeat (WINDOW_NS * 10) begin
      #0.1;
      unknown = unknown_now();
      for (int index = 0; index < 9; index++) begin
        if (unknown[index]) begin
          if (first_unknown[index] < 0) first_unknown[index] = int'($time);
          unknown_samples[index]++;
        end
      end
    end

    for (int index = 0; index < 9; index++) begin
      if (unknown_samples[index] == 0) $display("OUTPUT %s known", names[index]);
      else $display("OUTPUT %s unknown %0d samples from %0d ns", names[index], unknown_samples[index],
                    first_unknown[index]);
    end
    $display("RESET X DONE");
    $finish;
  end
endmodule
