ECO 1 on release 1.0, testbench: revision 2 in ID and IDCODE, the
unmapped access of the workload test refused, and two new tests,
unmapped and ident, for the refused addresses and the revision values
(Thaw-HPE ports and registers, sections 4.1, 4.3, 8 and 9). A second
test runs behind a first in one simulation with +then=NAME.
Applied with patch -p1 to a copy of tb/ by make (eco.mk).

--- a/tb/hpe_tb.sv
+++ b/tb/hpe_tb.sv
@@ -23,8 +23,8 @@
   localparam logic [11:0] ADDR_RESULTS    = 12'h400;
   localparam logic [11:0] ADDR_WEIGHTS    = 12'h800;
 
-  localparam logic [31:0] ID_VALUE        = 32'h4850_4501;
-  localparam logic [31:0] IDCODE_VALUE    = 32'h1485_0001;
+  localparam logic [31:0] ID_VALUE        = 32'h4850_4502;
+  localparam logic [31:0] IDCODE_VALUE    = 32'h2485_0001;
   localparam logic [31:0] REGION_RESET    = 32'h0007_85E1;
   localparam logic [31:0] CARRIER_RESET   = 32'h0000_0108;
 
@@ -1150,7 +1150,7 @@
   // Test: workload
   // ---------------------------------------------------------------
   task automatic test_workload();
-    // checks: ID and reset values, unmapped and RESULTS writes, shadow read-back,
+    // checks: ID and reset values, unmapped access and RESULTS write refused, shadow read-back,
     // weight read-back, every word of five full-rate frames, FRAMES_ACCEPTED,
     // SLOTS, SETTINGS_INDEX, frame_cycles <= 9216, latency_cycles <= 2800,
     // full-rate window for power from the second frame start to the last pair
@@ -1173,8 +1173,12 @@
     apb_expect(ADDR_CARRIER + 12'd60, CARRIER_RESET, 32'hFFFF_FFFF);
     apb_expect(ADDR_SLOTS, 32'h0, 32'hFFFF_FFFF);
     apb_expect(ADDR_BIST, 32'h0, 32'hFFFF_FFFF);
-    apb_write(12'h030, 32'hFFFF_FFFF);
-    apb_expect(12'h030, 32'h0, 32'hFFFF_FFFF);
+    apb_access(1'b1, 12'h030, 32'hFFFF_FFFF, data, error);
+    if (!error)
+      fail("write to unmapped 030 answered without pslverr");
+    apb_access(1'b0, 12'h030, 32'h0, data, error);
+    if (!error || data !== 32'h0)
+      fail($sformatf("read of unmapped 030 answered %08h, pslverr %b, expected 0 with pslverr", data, error));
     apb_access(1'b1, ADDR_RESULTS + 12'h10, 32'h1234_5678, data, error);
     if (!error)
       fail("write to RESULTS answered without pslverr");
@@ -2049,16 +2053,310 @@
   endtask
 
   // ---------------------------------------------------------------
-  // Test selection
+  // Test: unmapped
   // ---------------------------------------------------------------
-  initial begin
-    for (int ch = 0; ch < 16; ch++) begin
-      shadow_carrier[ch]    = CARRIER_RESET[9:0];
-      committed_carrier[ch] = CARRIER_RESET[9:0];
+  int apb_idle_cycles = 0;
+  int refused_count   = 0;
+
+  // Cycles without a transfer
+  always @(posedge apb_pclk)
+    if (apb_psel !== 1'b1)
+      apb_idle_cycles++;
+
+  // Words without a register below RESULTS
+  function automatic bit unmapped_word(input int word);
+    return (word >= 11 && word <= 15) || (word >= 32 && word <= 255);
+  endfunction
+
+  task automatic expect_refused(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                input string label, input int wait_states = 0);
+    logic [31:0] read_data;
+    bit          error;
+    apb_access(write, address, data, read_data, error);
+    if (!error || read_data !== 32'h0 || apb_waits > wait_states + 1)
+      fail($sformatf("%s: %0s of %03h ended after %0d wait states with pslverr %b and prdata %08h, expected pslverr, prdata 0 and at most %0d wait states",
+                     label, write ? "write" : "read", address, apb_waits - 1, error, read_data, wait_states));
+    refused_count++;
+  endtask
+
+  task automatic expect_register(input string label, input logic [11:0] address, input logic [31:0] expected);
+    logic [31:0] data;
+    bit          error;
+    apb_access(1'b0, address, 32'h0, data, error);
+    if (error)
+      fail($sformatf("%s: read of %03h answered pslverr", label, address));
+    else if (data !== expected)
+      fail($sformatf("%s: register %03h: seen %08h, expected %08h", label, address, data, expected));
+  endtask
+
+  task automatic expect_accepted(input string label, input logic [11:0] address, input logic [31:0] data);
+    logic [31:0] unused;
+    bit          error;
+    apb_access(1'b1, address, data, unused, error);
+    if (error)
+      fail($sformatf("%s: write of %08h to %03h answered pslverr", label, data, address));
+  endtask
+
+  // Every register word below RESULTS, at one byte lane
+  task automatic check_registers(input string label, input logic [31:0] ctrl, input logic [31:0] status,
+                                 input logic [31:0] bist, input int lane);
+    logic [11:0] offset;
+    offset = 12'(lane % 4);
+    expect_register(label, ADDR_ID + offset, ID_VALUE);
+    expect_register(label, ADDR_CTRL + offset, ctrl);
+    expect_register(label, ADDR_STATUS + offset, status);
+    for (int i = 0; i < 4; i++)
+      expect_register(label, ADDR_ACCEPTED + 12'(4 * i) + offset, 32'h0);
+    expect_register(label, ADDR_SLOTS + offset, 32'h0);
+    expect_register(label, ADDR_BIST + offset, bist);
+    expect_register(label, ADDR_INDEX + offset, 32'h0);
+    expect_register(label, ADDR_REGION + offset, {12'h0, shadow_region});
+    for (int ch = 0; ch < 16; ch++)
+      expect_register(label, ADDR_CARRIER + 12'(4 * ch) + offset, {22'h0, shadow_carrier[ch]});
+  endtask
+
+  // Shadow values with both levels in every field, so that a write that
+  // lands on a register shows whichever data it carries
+  task automatic write_neighbours(input logic [31:0] pattern);
+    write_region(32'h0005_2C6A ^ (pattern & 32'h000F_FFFF));
+    for (int ch = 0; ch < 16; ch++)
+      write_carrier(ch, (32'h0000_02A5 ^ 32'(ch * 37) ^ pattern) & 32'h0000_03FF);
+  endtask
+
+  task automatic test_unmapped();
+    // checks: every word of 0x02C..0x03C and 0x080..0x3FC refused at once
+    // for reads and writes (pslverr, prdata 0, no wait state) at rotating
+    // byte lanes, no effect on any register or on WEIGHTS words that share
+    // address bits, byte lanes around REGION, CARRIER[15] and 0x080,
+    // REGION, CARRIER, RESULTS and WEIGHTS next to the ranges still mapped,
+    // RESULTS read with two wait states and write refused, back to back with
+    // register, RESULTS and WEIGHTS transfers in both orders, refused in the
+    // first cycle after apb_presetn and after rst_n, while rst_n is low and
+    // from BIST start to done
+    logic [11:0] ends      [4];
+    logic [11:0] aliases   [6];
+    logic [31:0] alias_data[6];
+    logic [31:0] data;
+    logic [31:0] carrier;
+    bit          error;
+    int          idle_before;
+    int          tries;
+    int          polls;
+    int          reset_waits;
+    int          bist_refused;
+
+    watchdog_end = cycle + 60000;
+    power_up();
+    ends    = '{12'h02C, 12'h03C, 12'h080, 12'h3FC};
+    aliases = '{12'h800, 12'h82C, 12'h83C, 12'h880, 12'hBFC, 12'hFFC};
+
+    write_neighbours(32'h0);
+    for (int i = 0; i < 6; i++) begin
+      alias_data[i] = 32'hC3A5_0F00 ^ 32'(i * 32'h0101_1111);
+      expect_accepted("WEIGHTS", aliases[i], alias_data[i]);
+    end
+    check_registers("reset values and shadow writes", 32'h4, 32'h0, 32'h0, 0);
+
+    // every word without a register, read and written
+    for (int word = 0; word < 256; word++)
+      if (unmapped_word(word)) begin
+        expect_refused(1'b0, 12'(4 * word + word % 4), 32'h0, "unmapped sweep");
+        expect_refused(1'b1, 12'(4 * word + (word + 1) % 4), (word % 2 == 1) ? 32'hFFFF_FFFF : 32'h0,
+                       "unmapped sweep");
+      end
+    if (refused_count != 2 * 229)
+      fail($sformatf("bench: sweep made %0d refused transfers, expected %0d", refused_count, 2 * 229));
+    check_registers("after the unmapped sweep", 32'h4, 32'h0, 32'h0, 1);
+    for (int i = 0; i < 6; i++)
+      expect_register("WEIGHTS after the unmapped sweep", aliases[i], alias_data[i]);
+
+    // byte lanes: paddr[1:0] select nothing
+    for (int lane = 1; lane < 4; lane++) begin
+      expect_register("REGION byte lane", ADDR_REGION + 12'(lane), {12'h0, shadow_region});
+      expect_register("CARRIER[15] byte lane", ADDR_CARRIER + 12'd60 + 12'(lane), {22'h0, shadow_carrier[15]});
+      expect_refused(1'b0, 12'h02C + 12'(lane), 32'h0, "byte lane above REGION");
+      expect_refused(1'b0, 12'h3FC + 12'(lane), 32'h0, "byte lane below RESULTS");
+      expect_refused(1'b1, 12'h02C + 12'(lane), 32'hFFFF_FFFF, "byte lane above REGION");
+      expect_refused(1'b1, 12'h3FC + 12'(lane), 32'hFFFF_FFFF, "byte lane below RESULTS");
+    end
+    expect_refused(1'b0, 12'h081, 32'h0, "byte lane above CARRIER[15]");
+    expect_refused(1'b1, 12'h081, 32'hFFFF_FFFF, "byte lane above CARRIER[15]");
+    expect_accepted("REGION at byte lane 3", ADDR_REGION + 12'd3, 32'h0004_B5D3);
+    shadow_region = 20'h4_B5D3;
+    expect_accepted("CARRIER[15] at byte lane 2", ADDR_CARRIER + 12'd62, 32'h0000_0331);
+    shadow_carrier[15] = 10'h331;
+    expect_register("REGION written at byte lane 3", ADDR_REGION, {12'h0, shadow_region});
+    expect_register("CARRIER[15] written at byte lane 2", ADDR_CARRIER + 12'd60, {22'h0, shadow_carrier[15]});
+
+    // the words next to the ranges keep their rules
+    apb_access(1'b0, ADDR_RESULTS, 32'h0, data, error);
+    if (error || apb_waits != 3)
+      fail($sformatf("RESULTS read of 400 after reset: pslverr %b after %0d wait states, expected no error after 2",
+                     error, apb_waits - 1));
+    apb_access(1'b0, ADDR_RESULTS + 12'h3FF, 32'h0, data, error);
+    if (error)
+      fail("RESULTS read of 7FF after reset answered pslverr");
+    expect_refused(1'b1, ADDR_RESULTS, 32'h1234_5678, "RESULTS write");
+
+    // back to back, with no idle cycle between transfers
+    carrier = 32'h0000_00E7;
+    @(posedge apb_pclk);
+    #1.0;
+    idle_before = apb_idle_cycles;
+    apb_aligned = 1'b1;
+    expect_refused(1'b0, 12'h02C, 32'h0, "unmapped before a REGION read");
+    expect_register("REGION after an unmapped read", ADDR_REGION, {12'h0, shadow_region});
+    expect_refused(1'b1, 12'h03C, 32'hFFFF_FFFF, "unmapped after a REGION read");
+    expect_accepted("CARRIER[15] after an unmapped write", ADDR_CARRIER + 12'd60, carrier);
+    expect_refused(1'b0, 12'h080, 32'h0, "unmapped after a CARRIER[15] write");
+    expect_register("CARRIER[15] after an unmapped read", ADDR_CARRIER + 12'd60, carrier);
+    expect_refused(1'b1, 12'h3FC, 32'h0, "unmapped after a CARRIER[15] read");
+    apb_access(1'b0, ADDR_RESULTS + 12'h4, 32'h0, data, error);
+    if (error)
+      fail("RESULTS read after an unmapped write answered pslverr");
+    expect_refused(1'b0, 12'h3FC, 32'h0, "unmapped after a RESULTS read");
+    expect_accepted("WEIGHTS after an unmapped read", ADDR_WEIGHTS, ~alias_data[0]);
+    expect_refused(1'b1, 12'h02C, 32'hFFFF_FFFF, "unmapped after a WEIGHTS write");
+    expect_register("WEIGHTS after an unmapped write", ADDR_WEIGHTS, ~alias_data[0]);
+    expect_refused(1'b0, 12'h03C, 32'h0, "unmapped after a WEIGHTS read");
+    expect_refused(1'b1, 12'h080, 32'hFFFF_FFFF, "unmapped after an unmapped read");
+    expect_register("REGION after two unmapped transfers", ADDR_REGION, {12'h0, shadow_region});
+    if (apb_idle_cycles != idle_before)
+      fail($sformatf("bench: %0d idle cycles in the back-to-back sequence", apb_idle_cycles - idle_before));
+    shadow_carrier[15] = carrier[9:0];
+    check_registers("after back-to-back transfers", 32'h4, 32'h0, 32'h0, 2);
+
+    // apb_presetn alone, then an access in the first cycle after it; the
+    // bridge leaves reset two edges later through its synchronizer
+    @(posedge apb_pclk);
+    #4.0;
+    apb_presetn = 1'b0;
+    repeat (3) @(posedge apb_pclk);
+    apb_presetn <= 1'b1;
+    apb_aligned = 1'b1;
+    expect_refused(1'b0, 12'h03C, 32'h0, "first cycle after apb_presetn", 2);
+    reset_waits = apb_waits - 1;
+    expect_refused(1'b1, 12'h080, 32'hFFFF_FFFF, "second transfer after apb_presetn");
+    apb_until_idle(ADDR_REGION, data, tries);
+    expect_refused(1'b1, 12'h02C, 32'hFFFF_FFFF, "unmapped after apb_presetn and idle");
+    check_registers("after apb_presetn", 32'h4, 32'h0, 32'h0, 3);
+
+    // rst_n alone: refused at once while the clk side is in reset and in
+    // the first cycle after it
+    write_neighbours(32'h3FF);
+    #(clk_period * 0.3);
+    core_reset_assert();
+    repeat (5) @(posedge apb_pclk);
+    for (int i = 0; i < 4; i++) begin
+      expect_refused(1'b0, ends[i], 32'h0, "during rst_n");
+      expect_refused(1'b1, ends[i] + 12'(i), 32'hFFFF_FFFF, "during rst_n");
     end
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    case (test_name)
+    wait_cycles(50);
+    @(posedge clk);
+    rst_n <= 1'b1;
+    @(posedge apb_pclk);
+    apb_aligned = 1'b1;
+    expect_refused(1'b0, 12'h080, 32'h0, "first cycle after rst_n");
+    expect_refused(1'b1, 12'h3FC, 32'hFFFF_FFFF, "second transfer after rst_n");
+    apb_until_idle(ADDR_ID, data, tries);
+    check_equal("ID after rst_n", data, ID_VALUE);
+    expect_refused(1'b1, 12'h03C, 32'hFFFF_FFFF, "unmapped after rst_n and idle");
+    check_registers("after rst_n", 32'h4, 32'h0, 32'h0, 0);
+
+    // BIST from APB: refused at once from the start until done
+    write_neighbours(32'h155);
+    apb_write(ADDR_CTRL, 32'hC);
+    expect_refused(1'b0, 12'h02C, 32'h0, "first transfer after the BIST start");
+    apb_read(ADDR_BIST, data);
+    if (data[31:30] != 2'b01)
+      fail($sformatf("BIST_STATUS %08h right after the start, expected busy", data));
+    polls        = 0;
+    bist_refused = refused_count;
+    do begin
+      for (int k = 0; k < 8; k++)
+        expect_refused(k % 2 == 1, ends[k / 2] + 12'(k % 4), (k % 4 == 1) ? 32'hFFFF_FFFF : 32'h0, "during BIST");
+      apb_read(ADDR_BIST, data);
+      polls++;
+    end while (!data[31] && polls < 1000);
+    if (!data[31])
+      fail("BIST_STATUS.done never set");
+    if (polls < 20)
+      fail($sformatf("bench: BIST done after %0d polls, too few to span the March", polls));
+    check_equal("BIST_STATUS at done", data, 32'h8000_0000);
+    expect_refused(1'b1, 12'h3FC, 32'hFFFF_FFFF, "first transfer after BIST done");
+    check_registers("after BIST", 32'h4, 32'h10, 32'h8000_0000, 1);
+    $display("unmapped: %0d transfers refused, %0d of them during BIST over %0d status reads, %0d wait states in the first cycle after apb_presetn",
+             refused_count, refused_count - bist_refused, polls, reset_waits);
+  endtask
+
+  // ---------------------------------------------------------------
+  // Test: ident
+  // ---------------------------------------------------------------
+  task automatic test_ident();
+    // checks: ID 0x4850_4502 at each byte lane, after apb_presetn and after
+    // rst_n, IDCODE 0x2485_0001 in Test-Logic-Reset after the power-up
+    // jtag_trst_n with no IR scan, by IR, after a TMS reset and after a
+    // jtag_trst_n pulse, each from BYPASS
+    logic [31:0] data;
+    logic [3:0]  captured;
+    logic [63:0] data_out;
+    bit          unused;
+    int          tries;
+
+    watchdog_end = cycle + 20000;
+    jtag_tms = 1'b1;
+    power_up();
+
+    for (int lane = 0; lane < 4; lane++)
+      expect_register("ID", ADDR_ID + 12'(lane), ID_VALUE);
+
+    @(posedge apb_pclk);
+    #4.0;
+    apb_presetn = 1'b0;
+    repeat (3) @(posedge apb_pclk);
+    apb_presetn <= 1'b1;
+    apb_aligned = 1'b1;
+    apb_until_idle(ADDR_ID, data, tries);
+    check_equal("ID after apb_presetn", data, ID_VALUE);
+
+    #(clk_period * 0.3);
+    core_reset_assert();
+    wait_cycles(40);
+    #(clk_period * 0.6);
+    rst_n = 1'b1;
+    apb_until_idle(ADDR_ID, data, tries);
+    check_equal("ID after rst_n", data, ID_VALUE);
+
+    // TMS held high since jtag_trst_n, so the TAP is still in Test-Logic-Reset
+    jtag_step(1'b0, 1'b0, unused);
+    jtag_check_idcode("Test-Logic-Reset after jtag_trst_n");
+    jtag_ir(IR_IDCODE, captured);
+    check_equal("IR capture", {28'h0, captured}, 32'h1);
+    jtag_check_idcode("by IR");
+
+    jtag_ir(IR_BYPASS, captured);
+    jtag_dr(8, 64'h00A5, data_out);
+    check_equal("BYPASS before the TMS reset", {24'h0, data_out[7:0]}, 32'h4A);
+    jtag_reset_tms();
+    jtag_check_idcode("after TMS reset from BYPASS");
+
+    jtag_ir(IR_BYPASS, captured);
+    @(negedge jtag_tck);
+    #13.0;
+    jtag_trst_n = 1'b0;
+    repeat (2) @(posedge jtag_tck);
+    #7.0;
+    jtag_trst_n = 1'b1;
+    repeat (3) jtag_step(1'b0, 1'b0, unused);
+    jtag_check_idcode("after jtag_trst_n from BYPASS");
+  endtask
+
+  // ---------------------------------------------------------------
+  // Test selection
+  // ---------------------------------------------------------------
+  task automatic run_test(input string name);
+    test_name = name;
+    case (name)
       "workload":     test_workload();
       "backpressure": test_backpressure();
       "tvalid_wait":  test_tvalid_wait();
@@ -2071,8 +2369,28 @@
       "bad_frames":   test_bad_frames();
       "tilt_sweep":   test_tilt_sweep();
       "dark_jtag":    test_dark_jtag();
-      default:        fail($sformatf("unknown test %s", test_name));
+      "unmapped":     test_unmapped();
+      "ident":        test_ident();
+      default:        fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // +then= runs a second test in the same simulation after the first, from
+  // its own power-up. Sign-off takes at most twelve runs, so the short
+  // tests ride behind others.
+  initial begin
+    string first_name;
+    string then_name;
+
+    for (int ch = 0; ch < 16; ch++) begin
+      shadow_carrier[ch]    = CARRIER_RESET[9:0];
+      committed_carrier[ch] = CARRIER_RESET[9:0];
+    end
+    if (!$value$plusargs("test=%s", first_name))
+      first_name = "workload";
+    run_test(first_name);
+    if ($value$plusargs("then=%s", then_name))
+      run_test(then_name);
     finish_run();
   end
 
