--- a/tb/saury_ttd_tb.sv
+++ b/tb/saury_ttd_tb.sv
@@ -39,7 +39,7 @@
   localparam logic [15:0] ADDR_TABLE = 16'h1000;
   localparam logic [15:0] ADDR_SNAPSHOT = 16'h2000;
 
-  localparam logic [31:0] ID_VALUE = 32'h5A77_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5A77_0101;
   localparam logic [31:0] CTRL_TRACK = 32'h1;
   localparam logic [31:0] CTRL_FREEZE = 32'h2;
   localparam logic [31:0] CTRL_CLEAR = 32'h4;
