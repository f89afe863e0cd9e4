ECO 1 on release 1.0, RTL: an access to an address that holds no
register is refused, and the revision moves to 2 in ID and IDCODE
(Thaw-HPE ports and registers, sections 4.1, 4.3, 8 and 9).
Applied with patch -p1 to a copy of rtl/ by make (eco.mk).

--- a/rtl/top/apb_bridge.sv
+++ b/rtl/top/apb_bridge.sv
@@ -177,8 +177,15 @@
   assign orphan_access  = apb_psel && apb_penable && !apb_pready;
   assign results_region = (apb_paddr[11:10] == 2'b01);
 
+  // No register at 0x02C to 0x03C or at 0x080 to 0x3FC
+  logic unmapped;
+
+  assign unmapped = (apb_paddr[11:10] == 2'b00) &&
+                    ((apb_paddr[9:7] != 3'b000) || (apb_paddr[6:4] == 3'b011) ||
+                     (apb_paddr[6:2] == 5'b01011));
+
   always_comb begin
-    refuse = !clk_side_ready || acknowledge_apb || clk_side_busy;
+    refuse = !clk_side_ready || acknowledge_apb || clk_side_busy || unmapped;
     if (results_region) begin
       refuse = refuse || apb_pwrite || block_apb || slot_busy;
     end
--- a/rtl/top/hpe_top.sv
+++ b/rtl/top/hpe_top.sv
@@ -3,7 +3,7 @@
 // ---------------------------------------------------------------
 
 module hpe_top #(
-  parameter logic [31:0] IDCODE = 32'h1485_0001
+  parameter logic [31:0] IDCODE = 32'h2485_0001
 ) (
   input  logic        clk,
   input  logic        rst_n,
--- a/rtl/top/jtag_tap.sv
+++ b/rtl/top/jtag_tap.sv
@@ -3,7 +3,7 @@
 // ---------------------------------------------------------------
 
 module jtag_tap #(
-  parameter logic [31:0] IDCODE = 32'h1485_0001
+  parameter logic [31:0] IDCODE = 32'h2485_0001
 ) (
   input  logic        tck,
   input  logic        tap_rst_n,
--- a/rtl/top/reg_file.sv
+++ b/rtl/top/reg_file.sv
@@ -54,7 +54,7 @@
   // ---------------------------------------------------------------
   // Address map
   // ---------------------------------------------------------------
-  localparam logic [31:0] ID_VALUE       = 32'h4850_4501;
+  localparam logic [31:0] ID_VALUE       = 32'h4850_4502;
   localparam logic [19:0] REGION_RESET   = {5'd15, 5'd1, 5'd15, 5'd1};
   localparam logic [9:0]  CARRIER_RESET  = {5'd8, 5'd8};
 
