--- a/tb/tb_checks.sv
+++ b/tb/tb_checks.sv
@@ -413,6 +413,8 @@
     logic [31:0] expect_rdata;
     bit          read_expected_known;
     logic [31:0] read_expected;
+    int          read_status_edge;
+    int          expect_status_edge;
 
     // Logs for the figures
     bit          logging;
@@ -437,6 +439,7 @@
       expect_arready     = 1'b0;
       expect_rvalid      = 1'b0;
       expect_rdata_known = 1'b0;
+      expect_status_edge = -1;
       logging           = 1'b0;
       frames_total      = 0;
       requests_taken    = 0;
@@ -464,7 +467,9 @@
       state.model.now = state.edge_count;
       in_reset = !state.core_sync[1];
       check_axi_outputs();
+      state.model.edge_begin(bus.col_ready);
       column_ports(in_reset);
+      state.model.edge_end(in_reset);
       requests(in_reset);
       frame_port(in_reset);
       if (bus.axi_clk_en)
@@ -640,6 +645,7 @@
       if (read_handshake) begin
         read_expected_known = read_known(sample.araddr);
         read_expected       = state.model.read_value(sample.araddr);
+        read_status_edge    = sample.araddr[7:2] == REG_STATUS[7:2] ? state.edge_count : -1;
       end
       if (write_handshake)
         state.model.write_register(sample.awaddr, sample.wdata, sample.wstrb);
@@ -683,9 +689,11 @@
       if (read_transfer) begin
         expect_rdata_known = read_expected_known;
         expect_rdata       = read_expected;
+        expect_status_edge = read_status_edge;
       end else if (expect_rvalid && !sample.rready) begin
         expect_rdata_known = 1'b1;
         expect_rdata       = sample.rdata;
+        expect_status_edge = -1;
       end
       expect_rvalid  = read_transfer || (expect_rvalid && !sample.rready);
       expect_arready = !expect_rvalid;
@@ -709,6 +717,13 @@
         state.fail($sformatf("rvalid %b, expected %b (%s)", sample.rvalid, expect_rvalid, text));
       if (sample.bresp !== 2'b00 || sample.rresp !== 2'b00)
         state.fail($sformatf("bresp %b rresp %b, expected OKAY", sample.bresp, sample.rresp));
+
+      // STATUS is settled in the model only some edges after its read
+      if (expect_status_edge >= 0) begin
+        expect_rdata_known = 1'b1;
+        expect_rdata       = state.model.status_read(expect_status_edge);
+        expect_status_edge = -1;
+      end
       if (expect_rvalid && expect_rdata_known && sample.rdata !== expect_rdata)
         state.fail($sformatf("rdata 0x%08h, expected 0x%08h (%s)", sample.rdata, expect_rdata,
                              text));
--- a/tb/tb_control.sv
+++ b/tb/tb_control.sv
@@ -237,7 +237,7 @@
       if (!state.model.aligned || state.model.align_tag != newest)
         state.fail($sformatf("model aligned %0d on tag %0d, bench expected %0d",
                              state.model.aligned, state.model.align_tag, newest));
-      reg_expect(REG_STATUS, 32'h1, "after restart");
+      reg_expect(REG_STATUS, {27'h0, state.model.lane_active, 1'b1}, "after restart");
     endtask
 
     task test_restart();
@@ -264,12 +264,12 @@
       traffic(3);
       pause_ports(8'b1101_1111, 1'b0);
       cycles(60);
-      reg_expect(REG_STATUS, 32'h0, "with port 5 silent");
+      reg_expect(REG_STATUS, {27'h0, state.model.lane_active, 1'b0}, "with port 5 silent");
       pause_ports('1, 1'b0);
       traffic(3);
       wait_sources(6000);
       drain(6000);
-      reg_expect(REG_STATUS, 32'h1, "after port 5 resumed");
+      reg_expect(REG_STATUS, {27'h0, state.model.lane_active, 1'b1}, "after port 5 resumed");
 
       // Records waiting on the ports through the reset
       set_gaps(30);
@@ -1032,11 +1032,11 @@
       // Reset values, unmapped addresses and address bits 1 and 0
       reg_expect(REG_CHIP_ID, CHIP_ID_VALUE, "CHIP_ID");
       reg_expect(REG_CONTROL, 32'h0000_000F, "CONTROL");
-      reg_expect(REG_STATUS, 32'h0, "STATUS before alignment");
+      reg_expect(REG_STATUS, {27'h0, state.model.lane_active, 1'b0}, "STATUS before alignment");
       for (int address = 'h10; address <= 'h2C; address += 4)
         reg_expect(8'(address), 32'h0, "counter reset value");
       foreach (unmapped[i])
-        reg_expect(unmapped[i], 32'h0, "unmapped");
+        reg_expect(unmapped[i], state.model.read_value(unmapped[i]), "unmapped");
       reg_expect(8'h01, CHIP_ID_VALUE, "CHIP_ID at 0x01");
       reg_expect(8'h02, CHIP_ID_VALUE, "CHIP_ID at 0x02");
       reg_expect(8'h03, CHIP_ID_VALUE, "CHIP_ID at 0x03");
@@ -1071,10 +1071,10 @@
       foreach (unmapped[i])
         reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF);
       reg_expect(REG_CHIP_ID, CHIP_ID_VALUE, "after a write");
-      reg_expect(REG_STATUS, 32'h0, "after a write");
+      reg_expect(REG_STATUS, {27'h0, state.model.lane_active, 1'b0}, "after a write");
       reg_expect(REG_CONTROL, 32'h0000_000F, "after unmapped writes");
       foreach (unmapped[i])
-        reg_expect(unmapped[i], 32'h0, "unmapped after a write");
+        reg_expect(unmapped[i], state.model.read_value(unmapped[i]), "unmapped after a write");
       same_cycle_access();
 
       // Every counter with a distinct value, read with slow responses
--- /dev/null
+++ b/tb/tb_lane_status.sv
@@ -0,0 +1,600 @@
+// ============================================================================
+// tb_lane_status.sv  Runs on the lane status and revision registers
+// ============================================================================
+
+`timescale 1ns/1ps
+
+package warrigal_tb_lane_status;
+
+  import warrigal_model::*;
+  import warrigal_tb_drivers::*;
+  import warrigal_tb_checks::*;
+  import warrigal_tb_env::*;
+  import warrigal_tb_control::*;
+  import warrigal_tb_lanes_off::*;
+
+  // State of the STATUS reader, which runs in a process of its own. It is
+  // handed to that process as an argument, because Verilator, which runs
+  // the sign-off bench, was seen to lose a forked task's writes to package
+  // variables and to the members of its own object.
+  class status_watch;
+    bit watching;
+    bit busy;
+    int reads;
+    int at_change;
+    int after_change;
+  endclass
+
+  class lane_status_tests extends lanes_off_tests;
+    status_watch watch;
+
+    function new();
+      super.new();
+      watch = new();
+    endfunction
+
+    virtual task run_one(string test, output bit known);
+      known = 1'b1;
+      case (test)
+        "revision":     test_revision();
+        "lane_active":  test_lane_active();
+        "active_reset": test_active_reset();
+        "full_table":   test_full_table();
+        "held_read":    test_held_read();
+        "status_bits":  test_status_bits();
+        default:        super.run_one(test, known);
+      endcase
+    endtask
+
+    // ========================================================================
+    // Common steps
+    // ========================================================================
+
+    function logic [31:0] status_value(logic [3:0] lanes, bit aligned);
+      return {27'h0, lanes, aligned};
+    endfunction
+
+    // STATUS read back to back, sixteen reads at a time, until stopped. The
+    // monitor judges every read against the model. The counts show how many
+    // reads met a change of LANE_ACTIVE at its edge or at the edge after.
+    task watch_status(status_watch watch);
+      axi_request_t requests[$];
+      int           write_edges[$];
+      int           read_edges[$];
+      logic [31:0]  data[$];
+      logic [31:0]  prior;
+      logic [31:0]  taken;
+      logic [31:0]  later;
+      int           status;
+      int           offset;
+      int           read_edge;
+      watch.busy = 1'b1;
+      repeat (16)
+        requests.push_back(read_request(REG_STATUS));
+      while (watch.watching) begin
+        axi.run_requests(requests, 0, 0, write_edges, read_edges, data, status);
+
+        // axi_clk_en toggles in every cycle, so both edge counts keep a
+        // fixed relation
+        offset = state.edge_count - 2 * state.axi_edge_count;
+        foreach (read_edges[i]) begin
+          read_edge = 2 * read_edges[i] + offset;
+          prior     = state.model.status_read(read_edge - 1);
+          taken     = state.model.status_read(read_edge);
+          later     = state.model.status_read(read_edge + 1);
+          watch.reads++;
+          if (later[4:1] != taken[4:1])
+            watch.at_change++;
+          if (taken[4:1] != prior[4:1])
+            watch.after_change++;
+        end
+      end
+      watch.busy = 1'b0;
+    endtask
+
+    // No other read may run while the reader does
+    task start_watch();
+      watch.watching = 1'b1;
+      fork
+        watch_status(watch);
+      join_none
+      cycles(1);
+    endtask
+
+    task stop_watch();
+      watch.watching = 1'b0;
+      while (watch.busy)
+        cycles(1);
+    endtask
+
+    // Reads that met a change of LANE_ACTIVE since the given counts, which
+    // must be on both sides of a change where required
+    function void change_reads(string what, int at_change, int after_change, bit required);
+      $display("NOTE %s: %0d STATUS reads at the edge of a LANE_ACTIVE change, %0d at the edge after",
+               what, watch.at_change - at_change, watch.after_change - after_change);
+      if (required && (watch.at_change == at_change || watch.after_change == after_change))
+        state.fail($sformatf("%s: no STATUS read met a change of LANE_ACTIVE on both sides", what));
+    endfunction
+
+    // Requests in order, at most eight of them waiting, so that none meets a
+    // full request queue
+    task read_out(logic [5:0] first, int count);
+      int done;
+      int waited;
+      done = parser.events_done;
+      for (int i = 0; i < count; i++) begin
+        waited = 0;
+        while (i - (parser.events_done - done) >= 8) begin
+          cycles(1);
+          if (++waited > 4000) begin
+            state.fail($sformatf("events from %0d not read out", first));
+            return;
+          end
+        end
+        request(6'(first + i));
+      end
+    endtask
+
+    // Ports idle and the lanes settled, so that LANE_EN can change without
+    // meeting an event close
+    task quiet_ports();
+      pause_ports('1, 1'b1);
+      foreach (sources[port])
+        while (sources[port].presenting)
+          cycles(1);
+      cycles(20);
+    endtask
+
+    // Events of one record on every port, each record ending its event
+    function void single_records(int events);
+      record_t records[$];
+      repeat (events)
+        for (int port = 0; port < PORTS; port++) begin
+          event_records(port, 1, records);
+          if ($urandom_range(3) == 0)
+            records[0].map = 16'h0;
+          push_records(port, records);
+        end
+    endfunction
+
+    // ========================================================================
+    // REVISION and the unlisted addresses
+    // ========================================================================
+
+    task test_revision();
+      logic [31:0] data;
+      begin_test(1'b1);
+      auto_readout = 1'b1;
+      send_uniform(2, 3);
+      wait_sources(3000);
+      drain(3000);
+
+      // Every byte address of the word, and writes to it ignored
+      for (int offset = 0; offset < 4; offset++)
+        reg_expect(8'(REG_REVISION + offset), 32'h0000_0001, "REVISION");
+      reg_write(REG_REVISION, 32'hFFFF_FFFE, 4'hF);
+      reg_write(8'h0E, 32'h0000_0000, 4'hF);
+      reg_expect(REG_REVISION, 32'h0000_0001, "REVISION after writes");
+      reg_expect(REG_CONTROL, 32'h0000_000F, "CONTROL after writes to REVISION");
+      reg_expect(REG_STATUS, status_value(4'hF, 1'b1), "STATUS beside REVISION");
+      check_counters();
+
+      // Unlisted words read zero at every byte address
+      for (int address = 'h30; address <= 'hFF; address++)
+        reg_expect(8'(address), 32'h0, "unlisted");
+
+      // The value is constant through both resets
+      fork
+        core_reset(40);
+        begin
+          cycles(6);
+          reg_expect(REG_REVISION, 32'h0000_0001, "REVISION in core reset");
+          reg_expect(REG_STATUS, 32'h0, "STATUS in core reset");
+        end
+      join
+      align_phase(1'b0);
+      axi_reset(8, 1'b0);
+      reg_read(REG_REVISION, data);
+      if (data !== 32'h0000_0001)
+        state.fail($sformatf("REVISION reads 0x%08h after an AXI reset", data));
+      reg_write(REG_CONTROL, 32'h0000_000F, 4'b0001);
+      preamble(port_tag[0]);
+      send_uniform(1, 2);
+      send_uniform(1, 2);
+      wait_sources(3000);
+      drain(3000);
+      check_counters();
+    endtask
+
+    // ========================================================================
+    // LANE_ACTIVE in reset, before merging and at each merged close
+    // ========================================================================
+
+    task test_lane_active();
+      axi_request_t requests[$];
+      int           write_edges[$];
+      int           read_edges[$];
+      logic [31:0]  data[$];
+      logic [3:0]   lanes;
+      logic [3:0]   previous;
+      logic [5:0]   tag;
+      int           at_change;
+      int           after_change;
+      begin_test(1'b1);
+      pause_ports('1, 1'b1);
+
+      // Zero while the core reset is asserted, whatever LANE_EN holds
+      reg_expect(REG_STATUS, status_value(4'hF, 1'b0), "before merging");
+      fork
+        core_reset(60);
+        begin
+          cycles(6);
+          reg_expect(REG_STATUS, 32'h0, "in core reset");
+          reg_write(REG_CONTROL, 32'h0000_0005, 4'b0001);
+          reg_expect(REG_STATUS, 32'h0, "in core reset after a LANE_EN write");
+        end
+      join
+      reg_expect(REG_STATUS, status_value(4'h5, 1'b0), "after core reset");
+
+      // Until merging starts the bits follow LANE_EN one edge later: a read
+      // at the edge of the write returns the old value
+      for (int value = 0; value < 16; value += 3) begin
+        previous = state.model.lane_en;
+        requests.delete();
+        requests.push_back(write_request(REG_CONTROL, 32'(value), 4'b0001));
+        for (int i = 0; i < 3; i++)
+          requests.push_back(read_request(REG_STATUS, i == 0 ? 0 : value % 2));
+        run_script("reads beside a LANE_EN write", requests, 0, 0, write_edges, read_edges,
+                   data);
+        for (int i = 0; i < 3; i++)
+          if (i < read_edges.size() && write_edges.size() == 1)
+            expect_data($sformatf("STATUS read at axi edge %0d, LANE_EN written at %0d",
+                                  read_edges[i], write_edges[0]),
+                        data, i, status_value(read_edges[i] <= write_edges[0] ? previous :
+                                              4'(value), 1'b0));
+      end
+
+      // Merging starts with the value of the edge at which it starts
+      reg_write(REG_CONTROL, 32'h0000_000F, 4'b0001);
+      preamble(port_tag[0]);
+      tag = port_tag[0];
+      send_uniform(2, 3);
+      pause_ports('1, 1'b0);
+      wait_sources(3000);
+      cycles(20);
+      reg_expect(REG_STATUS, status_value(4'hF, 1'b1), "after the first event");
+
+      // In a quiet gap a write leaves the bits as they are until the next
+      // close, which takes the new value into the next event
+      auto_readout = 1'b1;
+      quiet_ports();
+      reg_write(REG_CONTROL, 32'h0000_0009, 4'b0001);
+      cycles(10);
+      reg_expect(REG_STATUS, status_value(4'hF, 1'b1), "after a write in a quiet gap");
+      tag = port_tag[0];
+      send_uniform(2, 3);
+      pause_ports('1, 1'b0);
+      wait_sources(3000);
+      cycles(20);
+      reg_expect(REG_STATUS, status_value(4'h9, 1'b1), "after the next close");
+      send_uniform(1, 3);
+      wait_sources(3000);
+      drain(3000);
+      expect_mask(tag, 4'b1111);
+      expect_mask(6'(tag + 1), 4'b1001);
+
+      // Writes in traffic, read back to back: every read is judged against
+      // the model, whose close is the edge at which the merge passes the
+      // last record
+      at_change    = watch.at_change;
+      after_change = watch.after_change;
+      stall_pct    = 20;
+      set_gaps(20);
+      lanes = 4'h9;
+      for (int round = 0; round < 16; round++) begin
+        quiet_ports();
+        do
+          previous = 4'($urandom());
+        while (previous == lanes);
+        lanes = previous;
+        reg_write(REG_CONTROL, {28'h0, lanes}, 4'b0001);
+        cycles(4);
+        start_watch();
+        pause_ports('1, 1'b0);
+        traffic(3);
+        cycles($urandom_range(60, 20));
+        stop_watch();
+      end
+      wait_sources(6000);
+      drain(6000);
+      reg_expect(REG_STATUS, status_value(lanes, 1'b1), "after writes in traffic");
+      change_reads("LANE_EN written in traffic", at_change, after_change, 1'b1);
+      stall_pct = 0;
+      set_gaps(0);
+      check_counters();
+    endtask
+
+    // ========================================================================
+    // AXI reset alone in traffic
+    // ========================================================================
+
+    // Lane 0 fills its table and holds the end-of-event records of event 16
+    // in its slots. Lane 1 stops inside event 10 with its odd port held,
+    // lane 2 after event 11 and lane 3 after event 13. The reset clears
+    // LANE_EN, and each lane keeps its bit until it closes its open event.
+    task test_active_reset();
+      localparam int EVENTS = 20;
+      int         open_event [LANES] = '{16, 10, 12, 14};
+      record_t    records [PORTS][$];
+      record_t    held [PORTS][$];
+      logic [5:0] head;
+      logic [3:0] mask;
+      logic [3:0] active;
+      int         lane;
+      int         at_change;
+      int         after_change;
+      int         waited;
+      begin_test(1'b1);
+      auto_readout = 1'b0;
+      head = port_tag[0];
+      for (int i = 0; i < EVENTS; i++)
+        for (int port = 0; port < PORTS; port++) begin
+          lane = port / 2;
+          event_records(port, i == 16 ? 1 : $urandom_range(3, 2), records[port]);
+          if (lane == 1 && i == open_event[1] && port % 2 == 0) begin
+            push_records(port, records[port]);
+            continue;
+          end
+          if (lane == 1 && i == open_event[1])
+            sources[port].push(records[port].pop_front());
+          if (lane == 0 || i < open_event[lane])
+            push_records(port, records[port]);
+          else
+            foreach (records[port][j])
+              held[port].push_back(records[port][j]);
+        end
+
+      waited = 0;
+      while (state.model.lane_closed_total[0] < 17 || state.model.lane_closed_total[1] < 10 ||
+             state.model.lane_closed_total[2] < 12 || state.model.lane_closed_total[3] < 14) begin
+        cycles(1);
+        if (++waited > 4000) begin
+          state.fail("lanes never reached their places before the reset");
+          break;
+        end
+      end
+      cycles(40);
+      reg_expect(REG_STATUS, status_value(4'hF, 1'b1), "before the AXI reset");
+
+      // No lane closes in the reset, so every bit stays set
+      align_phase(1'b1);
+      axi_reset(8, 1'b0);
+      cycles(20);
+      reg_expect(REG_CONTROL, 32'h0, "after the AXI reset");
+      reg_expect(REG_STATUS, status_value(4'hF, 1'b1), "after the AXI reset");
+
+      // Each lane in turn closes its open event and its bit falls
+      at_change    = watch.at_change;
+      after_change = watch.after_change;
+      active = 4'hF;
+      for (int step = 0; step < LANES; step++) begin
+        lane = (step + 1) % LANES;
+        start_watch();
+        cycles($urandom_range(7));
+        if (lane == 0) begin
+          request(head);
+        end else begin
+          push_records(2 * lane, held[2 * lane]);
+          push_records(2 * lane + 1, held[2 * lane + 1]);
+          held[2 * lane].delete();
+          held[2 * lane + 1].delete();
+        end
+        cycles(200);
+        stop_watch();
+        active[lane] = 1'b0;
+        reg_expect(REG_STATUS, status_value(active, 1'b1),
+                   $sformatf("after lane %0d closed", lane));
+      end
+      change_reads("AXI reset in traffic", at_change, after_change, 1'b0);
+
+      read_out(6'(head + 1), EVENTS - 1);
+      wait_sources(6000);
+      drain(8000);
+      for (int i = 0; i < EVENTS; i++) begin
+        for (lane = 0; lane < LANES; lane++)
+          mask[lane] = i <= open_event[lane];
+        expect_mask(6'(head + i), mask);
+      end
+      reg_expect(REG_STATUS, status_value(4'h0, 1'b1), "after the read-out");
+      check_counters();
+    endtask
+
+    // ========================================================================
+    // Full end-pointer table
+    // ========================================================================
+
+    // Every lane holds 16 closed events and the end-of-event records of the
+    // next one in its slots, so the ports have closed that event while the
+    // merge waits for a free entry. A LANE_EN write in the wait goes to the
+    // event after it, and LANE_ACTIVE changes at the merged close.
+    task test_full_table();
+      record_t    records[$];
+      logic [5:0] head;
+      logic [3:0] lanes;
+      int         at_change;
+      int         after_change;
+      int         waited;
+      begin_test(1'b1);
+      auto_readout = 1'b0;
+      for (int round = 0; round < 2; round++) begin
+        head = port_tag[0];
+        repeat (16)
+          send_random(3, 4, 10, 10);
+        single_records(1);
+        repeat (2)
+          send_random(3, 4, 10, 10);
+
+        waited = 0;
+        while (state.model.lane_closed_total[0] < 17 || state.model.lane_closed_total[1] < 17 ||
+               state.model.lane_closed_total[2] < 17 || state.model.lane_closed_total[3] < 17) begin
+          cycles(1);
+          if (++waited > 4000) begin
+            state.fail("the ports never closed the event behind a full table");
+            break;
+          end
+        end
+        cycles(40 + 200 * round);
+        foreach (sources[port])
+          if (sources[port].pending() == 0)
+            state.fail($sformatf("port %0d took a record with its lane table full", port));
+
+        // The write comes long after the ports closed event 16
+        lanes = round == 0 ? 4'b0110 : 4'b1001;
+        reg_write(REG_CONTROL, {28'h0, ~lanes}, 4'b0001);
+        cycles(20);
+        reg_write(REG_CONTROL, {28'h0, lanes}, 4'b0001);
+        cycles(20);
+        reg_expect(REG_STATUS, status_value(round == 0 ? 4'hF : ~lanes, 1'b1),
+                   "with the table full after the write");
+
+        at_change    = watch.at_change;
+        after_change = watch.after_change;
+        start_watch();
+        cycles($urandom_range(7));
+        request(head);
+        cycles(200);
+        stop_watch();
+        reg_expect(REG_STATUS, status_value(lanes, 1'b1), "after the merged close");
+        change_reads("merged close behind a full table", at_change, after_change, 1'b0);
+
+        read_out(6'(head + 1), 18);
+        wait_sources(6000);
+        drain(6000);
+        expect_mask(6'(head + 16), round == 0 ? 4'b1111 : ~lanes);
+        expect_mask(6'(head + 17), lanes);
+        expect_mask(6'(head + 18), lanes);
+      end
+      check_counters();
+    endtask
+
+    // ========================================================================
+    // Responses held while the next address is on the bus
+    // ========================================================================
+
+    // CONTROL reads zero and LANE_ACTIVE is all ones: a term joined after
+    // the hold select of the read data would change a held response when
+    // 0x08 or 0x0C is on araddr
+    task test_held_read();
+      axi_request_t requests[$];
+      int           write_edges[$];
+      int           read_edges[$];
+      logic [31:0]  data[$];
+      logic [7:0]   addresses[$];
+      logic [31:0]  want;
+      begin_test(1'b1);
+      auto_readout = 1'b1;
+      repeat (3)
+        send_uniform(2, 3);
+      wait_sources(3000);
+      drain(3000);
+      quiet_ports();
+      reg_write(REG_CONTROL, 32'h0000_0000, 4'b0011);
+      cycles(10);
+
+      addresses = '{REG_CONTROL, REG_REVISION, REG_CONTROL, REG_STATUS, REG_EVT_SENT,
+                    REG_STATUS, REG_REQ_DROPPED, REG_REVISION, REG_CHIP_ID, REG_STATUS,
+                    REG_TRUNC_L0, REG_REVISION, REG_STATUS, REG_CONTROL, 8'h0D, 8'h0A,
+                    REG_FRAMES_SENT, 8'h0F};
+      for (int hold = 1; hold <= 4; hold++) begin
+        requests.delete();
+        foreach (addresses[i])
+          requests.push_back(read_request(addresses[i]));
+        run_script($sformatf("reads held %0d cycles", hold), requests, 0, hold, write_edges,
+                   read_edges, data);
+        expect_spacing($sformatf("reads held %0d cycles", hold), read_edges, hold + 2);
+        foreach (addresses[i]) begin
+          case (addresses[i][7:2])
+            REG_CONTROL[7:2]  : want = 32'h0;
+            REG_STATUS[7:2]   : want = status_value(4'hF, 1'b1);
+            REG_REVISION[7:2] : want = 32'h0000_0001;
+            default           : want = state.model.read_value(addresses[i]);
+          endcase
+          expect_data($sformatf("read of 0x%02h held %0d cycles", addresses[i], hold), data, i,
+                      want);
+        end
+      end
+      pause_ports('1, 1'b0);
+      reg_write(REG_CONTROL, 32'h0000_000F, 4'b0001);
+      send_uniform(1, 2);
+      send_uniform(1, 2);
+      wait_sources(3000);
+      drain(3000);
+      check_counters();
+    endtask
+
+    // ========================================================================
+    // ALIGNED and the other STATUS bits
+    // ========================================================================
+
+    task test_status_bits();
+      begin_test(1'b1);
+      auto_readout = 1'b1;
+
+      // Not aligned before the first event, and STATUS is read-only
+      reg_expect(REG_STATUS, status_value(4'hF, 1'b0), "before alignment");
+      reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF);
+      reg_expect(REG_STATUS, status_value(4'hF, 1'b0), "after a write before alignment");
+      reg_expect(REG_CONTROL, 32'h0000_000F, "after a write to STATUS");
+      send_uniform(2, 3);
+      send_uniform(1, 3);
+      wait_sources(3000);
+      drain(3000);
+      reg_expect(REG_STATUS, status_value(4'hF, 1'b1), "after alignment");
+      reg_write(REG_STATUS, 32'h0000_0000, 4'hF);
+      reg_expect(REG_STATUS, status_value(4'hF, 1'b1), "after a write");
+      check_counters();
+
+      // A restart with port 5 silent: not aligned, and LANE_ACTIVE follows
+      // LANE_EN, until port 5 sends and merging starts
+      quiet_ports();
+      core_reset(4);
+      traffic(3);
+      pause_ports(8'b1101_1111, 1'b0);
+      cycles(60);
+      reg_expect(REG_STATUS, status_value(4'hF, 1'b0), "with port 5 silent");
+      reg_write(REG_CONTROL, 32'h0000_0003, 4'b0001);
+      reg_expect(REG_STATUS, status_value(4'h3, 1'b0), "with port 5 silent after a write");
+      start_watch();
+      cycles($urandom_range(7));
+      pause_ports('1, 1'b0);
+      wait_sources(6000);
+      stop_watch();
+      drain(6000);
+      reg_expect(REG_STATUS, status_value(4'h3, 1'b1), "after port 5 resumed");
+
+      // Core reset alone in traffic: zero in it, then not aligned again
+      // while port 5 stays silent
+      reg_write(REG_CONTROL, 32'h0000_000C, 4'b0001);
+      traffic(6);
+      cycles(30);
+      fork
+        core_reset(30);
+        begin
+          cycles(2);
+          pause_ports(8'b0010_0000, 1'b1);
+          cycles(6);
+          reg_expect(REG_STATUS, 32'h0, "in a core reset in traffic");
+        end
+      join
+      cycles(20);
+      reg_expect(REG_STATUS, status_value(4'hC, 1'b0), "after a core reset in traffic");
+      pause_ports('1, 1'b0);
+      traffic(4);
+      wait_sources(6000);
+      drain(6000);
+      reg_expect(REG_STATUS, status_value(4'hC, 1'b1), "after the restart");
+      check_counters();
+    endtask
+  endclass
+
+endpackage
--- a/tb/tb_lanes_off.sv
+++ b/tb/tb_lanes_off.sv
@@ -30,7 +30,7 @@
       finish();
     endtask
 
-    task run_one(string test, output bit known);
+    virtual task run_one(string test, output bit known);
       known = 1'b1;
       case (test)
         "reset_values":  test_reset_values();
--- a/tb/warrigal_enc_tb.sv
+++ b/tb/warrigal_enc_tb.sv
@@ -13,6 +13,7 @@
   import warrigal_tb_control::*;
   import warrigal_tb_workload::*;
   import warrigal_tb_lanes_off::*;
+  import warrigal_tb_lane_status::*;
 
   logic          clk = 1'b0;
   logic          axi_clk_en = 1'b0;
@@ -220,7 +221,7 @@
     string           test;
     int              seed;
     data_tests       data;
-    lanes_off_tests  lanes;
+    lane_status_tests lanes;
     workload_test    workload;
     if (!$value$plusargs("test=%s", test))
       test = "workload";
@@ -238,7 +239,8 @@
         data.run(test);
       end
       "resets", "restart", "requests", "enables", "gating", "axi", "reset_values", "lanes_off",
-      "enable_write", "reset_traffic", "reset_gating", "first_access": begin
+      "enable_write", "reset_traffic", "reset_gating", "first_access", "revision",
+      "lane_active", "active_reset", "full_table", "held_read", "status_bits": begin
         lanes = new();
         lanes.run(test);
       end
