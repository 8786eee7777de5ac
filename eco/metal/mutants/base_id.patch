--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -35,7 +35,7 @@
   // ID: the fixed part, and the revision in bits 7:0 from one tie-cell pair a bit, which a change in
   // metal and vias can reconnect (base revision 0x01)
   localparam logic [23:0] ID_FIXED = 24'h5341_00;
-  localparam logic [7:0]  ID_REVISION = 8'h03;
+  localparam logic [7:0]  ID_REVISION = 8'h01;
 
   localparam logic [3:0] REG_ID = 4'd0;
   localparam logic [3:0] REG_CTRL = 4'd1;
