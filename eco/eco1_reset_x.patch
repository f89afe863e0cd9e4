ECO 1 on release 1.0, four-state reset bench: the idle bus holds X on
apb_penable, apb_pwrite, apb_paddr and apb_pwdata, so that the new
address decode is seen to leave every control output known.
Applied with patch -p1 to a copy of tb/ by make (eco.mk).

--- a/tb/checks/reset_x_tb.sv
+++ b/tb/checks/reset_x_tb.sv
@@ -24,11 +24,12 @@
   logic        axis_tready = 1;
   logic        apb_pclk = 0;
   logic        apb_presetn = 0;
+  // The bus is idle, so address, data and direction may be anything
   logic        apb_psel = 0;
-  logic        apb_penable = 0;
-  logic        apb_pwrite = 0;
-  logic [11:0] apb_paddr = '0;
-  logic [31:0] apb_pwdata = '0;
+  logic        apb_penable = 1'bx;
+  logic        apb_pwrite = 1'bx;
+  logic [11:0] apb_paddr = 'x;
+  logic [31:0] apb_pwdata = 'x;
   wire  [31:0] apb_prdata;
   wire         apb_pready;
   wire         apb_pslverr;
