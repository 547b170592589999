--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -33,6 +33,7 @@
     output logic [3:0]  lane_enable,
     output logic        force_raw,
 
+    input  logic [3:0]  lane_active,
     input  logic        aligned,
     input  logic        event_released,
     input  logic        frame_sent,
@@ -41,12 +42,14 @@
     input  logic [3:0]  truncated_record
 );
 
-    localparam logic [31:0] ChipId = 32'h5745_4E43;
+    localparam logic [31:0] ChipId   = 32'h5745_4E43;
+    localparam logic [31:0] Revision = 32'h0000_0001;
 
     // Word addresses
     localparam logic [5:0] AddressChipId  = 6'h00;
     localparam logic [5:0] AddressControl = 6'h01;
-    localparam logic [5:0] AddressStatus  = 6'h02;
+    localparam logic [5:0] AddressStatus   = 6'h02;
+    localparam logic [5:0] AddressRevision = 6'h03;
     localparam logic [5:0] AddressCounter = 6'h04;
 
     // ========================================================================
@@ -142,7 +145,8 @@
         case (read_word)
             AddressChipId:  read_value = ChipId;
             AddressControl: read_value = {23'd0, force_raw, 4'd0, lane_enable};
-            AddressStatus:  read_value = {31'd0, aligned};
+            AddressStatus:   read_value = {27'd0, lane_active, aligned};
+            AddressRevision: read_value = Revision;
             default: begin
                 for (int i = 0; i < 8; i++) begin
                     if ((read_word == AddressCounter + 6'(i)) & ~clear_request[i]) begin
--- a/rtl/col_merge.sv
+++ b/rtl/col_merge.sv
@@ -25,6 +25,7 @@
     output logic        item_hit,
     output logic        item_last,
     output logic        item_enabled,
+    output logic        lane_active,
     output logic [5:0]  item_tag,
     output logic [12:0] item_addr,
     output logic [15:0] item_map,
@@ -134,6 +135,7 @@
     assign item_hit     = (pick_odd ? slot_hit[1] : slot_hit[0]) & event_enabled;
     assign item_last    = record[0] & other_done;
     assign item_enabled = event_enabled;
+    assign lane_active  = event_enabled;
     assign item_tag     = record[99:94];
     assign item_addr    = record[93:81];
     assign item_map     = record[80:65];
--- a/rtl/encoder_lane.sv
+++ b/rtl/encoder_lane.sv
@@ -16,6 +16,7 @@
 
     input  logic        lane_enable,
     input  logic        force_raw,
+    output logic        lane_active,
 
     output logic        even_holding,
     output logic        odd_holding,
@@ -104,6 +105,7 @@
         .item_hit     (item_hit),
         .item_last    (item_last),
         .item_enabled (item_enabled),
+        .lane_active  (lane_active),
         .item_tag     (item_tag),
         .item_addr    (item_addr),
         .item_map     (item_map),
--- a/rtl/warrigal_enc.sv
+++ b/rtl/warrigal_enc.sv
@@ -111,6 +111,7 @@
             col3_ready, col2_ready, col1_ready, col0_ready} = col_ready;
 
     logic [3:0]        lane_enable;
+    logic [3:0]        lane_active;
     logic              force_raw;
     logic [7:0]        port_holding;
     logic [7:0][5:0]   port_tag;
@@ -147,6 +148,7 @@
             .odd_data         (col_data[2 * k + 1]),
             .lane_enable      (lane_enable[k]),
             .force_raw        (force_raw),
+            .lane_active      (lane_active[k]),
             .even_holding     (port_holding[2 * k]),
             .odd_holding      (port_holding[2 * k + 1]),
             .even_tag         (port_tag[2 * k]),
@@ -289,6 +291,7 @@
         .s_axi_rresp      (s_axi_rresp),
         .lane_enable      (lane_enable),
         .force_raw        (force_raw),
+        .lane_active      (lane_active),
         .aligned          (align_done),
         .event_released   (event_released),
         .frame_sent       (frame_sent),
