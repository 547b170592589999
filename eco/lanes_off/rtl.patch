--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -70,7 +70,7 @@
         if (!rst_axi_n) begin
             write_ready   <= 1'b0;
             s_axi_bvalid  <= 1'b0;
-            lane_enable   <= 4'hf;
+            lane_enable   <= 4'h0;
             force_raw     <= 1'b0;
             clear_request <= '0;
         end else begin
