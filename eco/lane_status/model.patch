--- a/model/warrigal_model.sv
+++ b/model/warrigal_model.sv
@@ -18,6 +18,7 @@
   localparam logic [7:0] REG_CHIP_ID       = 8'h00;
   localparam logic [7:0] REG_CONTROL       = 8'h04;
   localparam logic [7:0] REG_STATUS        = 8'h08;
+  localparam logic [7:0] REG_REVISION      = 8'h0C;
   localparam logic [7:0] REG_EVT_SENT      = 8'h10;
   localparam logic [7:0] REG_FRAMES_SENT   = 8'h14;
   localparam logic [7:0] REG_REQ_DROPPED   = 8'h18;
@@ -27,6 +28,7 @@
 
   localparam logic [31:0] CHIP_ID_VALUE = 32'h5745_4E43;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0000;
+  localparam logic [31:0] REVISION_CODE = 32'h0000_0001;
 
   localparam logic [1:0] FRAME_HEADER = 2'd0;
   localparam logic [1:0] FRAME_DATA   = 2'd1;
@@ -273,6 +275,24 @@
     int         enable_edge [LANES];
     int         close_edge  [LANES];
 
+    // STATUS as the core holds it after each clk edge. An event closes when
+    // the merge passes its last record, which the ports show as the ready
+    // of the slot that held it rising at that edge. A read is judged after
+    // its response, when every close before it is known.
+    localparam int STATUS_HISTORY = 256;
+    bit [4:0]   status_log [STATUS_HISTORY];
+    bit [3:0]   enable_log [STATUS_HISTORY];
+    bit [3:0]   lane_active;
+    bit         merge_close [LANES];
+    bit         reset_before;
+    int         align_edge;
+
+    // Port slots and the ports of the event being merged
+    bit         slot_full   [PORTS];
+    bit         slot_merge  [PORTS];
+    bit         slot_eoe    [PORTS];
+    bit         port_merged [PORTS];
+
     // Status counters
     int         evt_sent;
     int         frames_sent;
@@ -289,6 +309,8 @@
       errors    = 0;
       now       = 0;
       raw_uncertain = 1'b0;
+      lane_active   = '0;
+      reset_before  = 1'b0;
       for (int lane = 0; lane < LANES; lane++) begin
         enable_edge[lane] = -1000;
         close_edge[lane]  = -1000;
@@ -310,18 +332,23 @@
       for (int port = 0; port < PORTS; port++) begin
         phase[port]  = 0;
         synced[port] = 1'b0;
+        slot_full[port]   = 1'b0;
+        slot_merge[port]  = 1'b0;
+        port_merged[port] = 1'b0;
         pending[port].delete();
         open_event[port].delete();
         port_done[port].delete();
       end
       for (int lane = 0; lane < LANES; lane++) begin
         next_enable[lane] = 1'b0;
+        merge_close[lane] = 1'b0;
         closed[lane].delete();
         lane_closed_total[lane] = 0;
         trunc[lane] = 0;
       end
       aligned       = 1'b0;
       align_tag     = '0;
+      align_edge    = -1;
       requests.delete();
       expected.delete();
       closed_total  = 0;
@@ -352,6 +379,9 @@
     // ------------------------------------------------------------------------
 
     function void port_accept(int port, record_t record);
+      slot_full[port]  = 1'b1;
+      slot_merge[port] = 1'b0;
+      slot_eoe[port]   = record.eoe;
       case (phase[port])
         0: begin
           if (record.eoe)
@@ -380,12 +410,17 @@
       end
       align_tag = 6'(pending[0][0].tag + newest);
       aligned   = 1'b1;
+
+      // Merging starts at the edge before every port takes its first record,
+      // and ALIGNED rises one edge earlier still
+      align_edge = now - 1;
+      status_log[(now - 2) % STATUS_HISTORY][0] = 1'b1;
       for (int lane = 0; lane < LANES; lane++) begin
         if (now - enable_edge[lane] < ENABLE_LEAD)
           fail($sformatf("bench aligned lane %0d %0d cycles after its enable changed", lane,
                          now - enable_edge[lane]));
         close_edge[lane]  = now;
-        next_enable[lane] = lane_en[lane];
+        next_enable[lane] = enable_log[align_edge % STATUS_HISTORY][lane];
       end
       for (int port = 0; port < PORTS; port++) begin
         phase[port] = 2;
@@ -405,6 +440,7 @@
         end
         synced[port] = 1'b1;
       end
+      slot_merge[port] = 1'b1;
       open_event[port].push_back(record);
       if (record.eoe) begin
         done = new();
@@ -466,7 +502,6 @@
           fail($sformatf("bench closed a lane %0d event %0d cycles after its enable changed",
                          lane, now - enable_edge[lane]));
         close_edge[lane]  = now;
-        next_enable[lane] = lane_en[lane];
         closed[lane].push_back(entry);
         if (lane == 0)
           lane_tags.push_back(entry.tag);
@@ -489,6 +524,61 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // Merged close and STATUS
+    // ------------------------------------------------------------------------
+
+    // At each clk edge before the ports: LANE_EN before the edge, and the
+    // slots that emptied at the edge before
+    function void edge_begin(logic [PORTS-1:0] ready);
+      enable_log[now % STATUS_HISTORY] = lane_en;
+      for (int port = 0; port < PORTS; port++)
+        if (slot_full[port] && ready[port] === 1'b1)
+          slot_taken(port);
+    endfunction
+
+    function void slot_taken(int port);
+      int lane;
+      lane = port / 2;
+      slot_full[port] = 1'b0;
+      if (!slot_merge[port] || !slot_eoe[port])
+        return;
+      port_merged[port] = 1'b1;
+      if (port_merged[2 * lane] && port_merged[2 * lane + 1]) begin
+        port_merged[2 * lane]     = 1'b0;
+        port_merged[2 * lane + 1] = 1'b0;
+        merge_close[lane] = 1'b1;
+        next_enable[lane] = enable_log[(now - 1) % STATUS_HISTORY][lane];
+      end
+    endfunction
+
+    // After the ports: STATUS after the edge before. The core reset clears
+    // it at the edge that asserts the internal reset and holds it through
+    // the edge that releases it.
+    function void edge_end(bit in_reset);
+      int edge_index;
+      bit sampling;
+      edge_index = (now - 1) % STATUS_HISTORY;
+      sampling   = align_edge < 0 || align_edge >= now - 1;
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (in_reset || reset_before)
+          lane_active[lane] = 1'b0;
+        else if (sampling || merge_close[lane])
+          lane_active[lane] = enable_log[edge_index][lane];
+        merge_close[lane] = 1'b0;
+      end
+      status_log[edge_index] = {lane_active,
+                                !in_reset && !reset_before && align_edge >= 0};
+      reset_before = in_reset;
+    endfunction
+
+    // STATUS that a read accepted at the given clk edge returns
+    function logic [31:0] status_read(int read_edge);
+      if (read_edge > now - 1 || read_edge < now - STATUS_HISTORY + 2)
+        fail($sformatf("STATUS of edge %0d asked at edge %0d", read_edge, now));
+      return {27'h0, status_log[(read_edge - 1) % STATUS_HISTORY]};
+    endfunction
+
+    // ------------------------------------------------------------------------
     // Readout
     // ------------------------------------------------------------------------
 
@@ -590,10 +680,11 @@
     // Register read value as the AXI port returns it
     function logic [31:0] read_value(logic [7:0] address);
       case ({address[7:2], 2'b00})
-        REG_CHIP_ID : return CHIP_ID_VALUE;
-        REG_CONTROL : return {23'h0, force_raw, 4'h0, lane_en};
-        REG_STATUS  : return {31'h0, aligned};
-        default     : return counter(address);
+        REG_CHIP_ID  : return CHIP_ID_VALUE;
+        REG_CONTROL  : return {23'h0, force_raw, 4'h0, lane_en};
+        REG_STATUS   : return {27'h0, lane_active, aligned};
+        REG_REVISION : return REVISION_CODE;
+        default      : return counter(address);
       endcase
     endfunction
 
@@ -602,7 +693,7 @@
       case ({address[7:2], 2'b00})
         REG_CONTROL :
           set_control(strobe[0] ? data[3:0] : lane_en, strobe[1] ? data[8] : force_raw);
-        REG_CHIP_ID, REG_STATUS : ;
+        REG_CHIP_ID, REG_STATUS, REG_REVISION : ;
         default : clear_counter(address);
       endcase
     endfunction
