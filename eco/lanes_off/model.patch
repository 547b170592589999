--- a/model/warrigal_model.sv
+++ b/model/warrigal_model.sv
@@ -26,7 +26,7 @@
   localparam logic [7:0] REG_TRUNC_L3      = 8'h2C;
 
   localparam logic [31:0] CHIP_ID_VALUE = 32'h5745_4E43;
-  localparam logic [31:0] CONTROL_RESET = 32'h0000_000F;
+  localparam logic [31:0] CONTROL_RESET = 32'h0000_0000;
 
   localparam logic [1:0] FRAME_HEADER = 2'd0;
   localparam logic [1:0] FRAME_DATA   = 2'd1;
