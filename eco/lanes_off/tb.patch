--- a/tb/tb_env.sv
+++ b/tb/tb_env.sv
@@ -158,10 +158,18 @@
       bus.rst_n = 1'b1;
     endtask
 
-    task axi_reset(int length);
+    // LANE_EN resets to 0, so software enables every lane once the AXI
+    // reset has released, unless the test keeps the reset value
+    task axi_reset(int length, bit enable_lanes = 1'b1);
       bus.s_axi_aresetn = 1'b0;
       cycles(length);
       bus.s_axi_aresetn = 1'b1;
+      if (!enable_lanes)
+        return;
+      do
+        cycles(1);
+      while (state.axi_reset_active);
+      reg_write(REG_CONTROL, 32'h0000_000F, 4'b0001);
     endtask
 
     // Both resets at their minimum lengths, rst_n 4 and s_axi_aresetn 8 cycles
@@ -410,7 +418,7 @@
     // End of a run
     // ========================================================================
 
-    task finish();
+    virtual task finish();
       drain(20000);
       check_counters();
       cycles(4);
--- a/tb/tb_control.sv
+++ b/tb/tb_control.sv
@@ -141,10 +141,17 @@
       raw_uncertain(1'b0);
       traffic(6);
       cycles(40);
+
+      // LANE_EN falls in the reset and rises at the write after it. An event
+      // that closes near either change could take either value, so the ports
+      // pause around both while the lanes keep their open events.
+      pause_ports('1, 1'b1);
+      cycles(20);
       raw_uncertain(1'b1);
       align_phase(1'b0);
       axi_reset(8);
       reg_expect(REG_CONTROL, 32'h0000_000F, "after AXI reset");
+      pause_ports('1, 1'b0);
       cycles(8);
       raw_uncertain(1'b0);
       traffic(4);
@@ -990,7 +997,7 @@
         wait_sources(3000);
         drain(3000);
         align_phase(1'(phase));
-        axi_reset(8);
+        axi_reset(8, 1'b0);
         first_cycle_access($sformatf("after AXI reset, phase %0d", phase), CONTROL_RESET, 1'b1);
         reg_write(REG_CONTROL, 32'h0000_0005, 4'b0001);
         align_phase(1'(phase));
@@ -1000,7 +1007,7 @@
         align_phase(1'(phase));
         fork
           core_reset(4);
-          axi_reset(8);
+          axi_reset(8, 1'b0);
         join
         first_cycle_access($sformatf("after both resets, phase %0d", phase), CONTROL_RESET, 1'b1);
       end
@@ -1024,7 +1031,7 @@
 
       // Reset values, unmapped addresses and address bits 1 and 0
       reg_expect(REG_CHIP_ID, CHIP_ID_VALUE, "CHIP_ID");
-      reg_expect(REG_CONTROL, CONTROL_RESET, "CONTROL");
+      reg_expect(REG_CONTROL, 32'h0000_000F, "CONTROL");
       reg_expect(REG_STATUS, 32'h0, "STATUS before alignment");
       for (int address = 'h10; address <= 'h2C; address += 4)
         reg_expect(8'(address), 32'h0, "counter reset value");
@@ -1033,7 +1040,7 @@
       reg_expect(8'h01, CHIP_ID_VALUE, "CHIP_ID at 0x01");
       reg_expect(8'h02, CHIP_ID_VALUE, "CHIP_ID at 0x02");
       reg_expect(8'h03, CHIP_ID_VALUE, "CHIP_ID at 0x03");
-      reg_expect(8'h06, CONTROL_RESET, "CONTROL at 0x06");
+      reg_expect(8'h06, 32'h0000_000F, "CONTROL at 0x06");
 
       // Byte strobes of CONTROL
       reg_write(REG_CONTROL, 32'h0000_0105, 4'b0001);
@@ -1065,7 +1072,7 @@
         reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF);
       reg_expect(REG_CHIP_ID, CHIP_ID_VALUE, "after a write");
       reg_expect(REG_STATUS, 32'h0, "after a write");
-      reg_expect(REG_CONTROL, CONTROL_RESET, "after unmapped writes");
+      reg_expect(REG_CONTROL, 32'h0000_000F, "after unmapped writes");
       foreach (unmapped[i])
         reg_expect(unmapped[i], 32'h0, "unmapped after a write");
       same_cycle_access();
--- /dev/null
+++ b/tb/tb_lanes_off.sv
@@ -0,0 +1,593 @@
+// ============================================================================
+// tb_lanes_off.sv  Runs on lanes disabled by the AXI reset
+// ============================================================================
+
+`timescale 1ns/1ps
+
+package warrigal_tb_lanes_off;
+
+  import warrigal_model::*;
+  import warrigal_tb_drivers::*;
+  import warrigal_tb_checks::*;
+  import warrigal_tb_env::*;
+  import warrigal_tb_control::*;
+
+  class lanes_off_tests extends control_tests;
+    bit running;
+    bit following;
+
+    function new();
+      super.new();
+      running   = 1'b0;
+      following = 1'b0;
+    endfunction
+
+    task run(string test);
+      bit known;
+      run_one(test, known);
+      if (!known)
+        super.run(test);
+      finish();
+    endtask
+
+    task run_one(string test, output bit known);
+      known = 1'b1;
+      case (test)
+        "reset_values":  test_reset_values();
+        "lanes_off":     test_lanes_off();
+        "enable_write":  test_enable_write();
+        "reset_traffic": test_reset_traffic();
+        "reset_gating":  test_reset_gating();
+        "first_access":  test_first_access();
+        default:         known = 1'b0;
+      endcase
+    endtask
+
+    // Runs named by +then= follow the selected run in the same simulation,
+    // after its closing checks, so that the bench keeps to twelve runs
+    task finish();
+      string names;
+      string name;
+      bit    known;
+      if (!following && $value$plusargs("then=%s", names)) begin
+        following = 1'b1;
+        running   = 1'b1;
+        drain(20000);
+        check_counters();
+        name = "";
+        for (int i = 0; i <= names.len(); i++) begin
+          if (i < names.len() && names[i] != ",") begin
+            name = {name, names[i]};
+            continue;
+          end
+          $display("NOTE then %s", name);
+          run_one(name, known);
+          if (!known)
+            state.fail($sformatf("unknown test %s after +then=", name));
+          name = "";
+        end
+      end
+      super.finish();
+    endtask
+
+    // ========================================================================
+    // Common steps
+    // ========================================================================
+
+    // Both resets at their minimum lengths from a quiet state. LANE_EN keeps
+    // its reset value of 0 unless the run enables the lanes as software does.
+    task begin_test(bit enable_lanes);
+      if (!running) begin
+        idle_pins();
+        random_start(6);
+        idle_pins();
+        start_processes();
+        running = 1'b1;
+      end else begin
+        drain(20000);
+        stall_pct      = 0;
+        manual_ready   = 1'b0;
+        manual_request = 1'b0;
+        auto_readout   = 1'b0;
+        auto_gap_pct   = 0;
+        address_mode   = 0;
+        set_gaps(0);
+        pause_ports('1, 1'b0);
+        raw_uncertain(1'b0);
+        axi.response_delay_max = 0;
+        axi.address_lead       = 0;
+      end
+      fork
+        core_reset(4);
+        axi_reset(8, enable_lanes);
+      join
+      cycles(4);
+      preamble(6'($urandom()));
+    endtask
+
+    // Released event with the given lane mask and the given count of
+    // records with hits in each enabled lane
+    function void expect_event(logic [5:0] tag, logic [3:0] mask, int count);
+      event_data found;
+      int        want;
+      expect_mask(tag, mask);
+      found = find_event(tag);
+      if (found == null)
+        return;
+      for (int lane = 0; lane < LANES; lane++) begin
+        want = mask[lane] ? count : 0;
+        if (found.count[lane] != want)
+          state.fail($sformatf("event %0d lane %0d has %0d records, expected %0d", tag, lane,
+                               found.count[lane], want));
+      end
+    endfunction
+
+    // Records of one event on one port, each with hits. The addresses rise
+    // through the whole 13-bit range, which the common stimulus leaves
+    // mostly below 2048.
+    function void event_records(int port, int count, output record_t records[$]);
+      int slice;
+      int address;
+      records.delete();
+      slice = 8192 / count;
+      for (int i = 0; i < count; i++) begin
+        address = slice * i + $urandom_range(slice - 1);
+        records.push_back(make_record(port_tag[port], 13'(address), random_map(4),
+                                      i == count - 1));
+      end
+      port_tag[port] = 6'(port_tag[port] + 1);
+    endfunction
+
+    // ========================================================================
+    // CONTROL after each reset
+    // ========================================================================
+
+    task test_reset_values();
+      begin_test(1'b0);
+      auto_readout = 1'b1;
+      reg_expect(REG_CONTROL, 32'h0000_0000, "after both resets");
+      wait_sources(3000);
+
+      // Core reset alone keeps the written value, during and after it
+      reg_write(REG_CONTROL, 32'h0000_0105, 4'b0011);
+      fork
+        core_reset(40);
+        begin
+          cycles(6);
+          reg_expect(REG_CONTROL, 32'h0000_0105, "in core reset");
+        end
+      join
+      reg_expect(REG_CONTROL, 32'h0000_0105, "after a long core reset");
+      core_reset(4);
+      reg_expect(REG_CONTROL, 32'h0000_0105, "after core reset");
+
+      // Lanes 0 and 2 take the restart's first event
+      preamble(port_tag[0]);
+      repeat (3)
+        send_uniform(2, 3);
+      wait_sources(3000);
+      drain(3000);
+      expect_event(6'(port_tag[0] - 3), 4'b0101, 4);
+      expect_event(6'(port_tag[0] - 1), 4'b0101, 4);
+
+      // AXI reset alone clears both fields
+      align_phase(1'b1);
+      axi_reset(8, 1'b0);
+      reg_expect(REG_CONTROL, 32'h0000_0000, "after AXI reset");
+      reg_write(REG_CONTROL, 32'h0000_010A, 4'b0011);
+      reg_expect(REG_CONTROL, 32'h0000_010A, "written after AXI reset");
+      align_phase(1'b0);
+      axi_reset(8, 1'b0);
+      reg_expect(REG_CONTROL, 32'h0000_0000, "after AXI reset, other phase");
+
+      // Both resets, together and staggered
+      reg_write(REG_CONTROL, 32'h0000_0107, 4'b0011);
+      fork
+        core_reset(4);
+        axi_reset(8, 1'b0);
+      join
+      reg_expect(REG_CONTROL, 32'h0000_0000, "after both resets");
+      reg_write(REG_CONTROL, 32'h0000_0109, 4'b0011);
+      fork
+        axi_reset(8, 1'b0);
+        begin
+          cycles(3);
+          core_reset(4);
+        end
+      join
+      reg_expect(REG_CONTROL, 32'h0000_0000, "after staggered resets");
+
+      // The lanes stay disabled through the restart
+      preamble(port_tag[0]);
+      repeat (3)
+        send_uniform(2, 3);
+      wait_sources(3000);
+      drain(3000);
+      expect_event(6'(port_tag[0] - 3), 4'b0000, 0);
+      expect_event(6'(port_tag[0] - 1), 4'b0000, 0);
+      check_counters();
+    endtask
+
+    // ========================================================================
+    // Disabled lanes
+    // ========================================================================
+
+    // With every lane left disabled, every record is accepted and dropped and
+    // every event gives one empty header
+    task test_lanes_off();
+      logic [5:0] head;
+      int         frames;
+      int         events;
+      begin_test(1'b0);
+      auto_readout = 1'b1;
+      frames = monitor.frames_total;
+      events = parser.events_done;
+
+      // Random events with link stalls and port gaps
+      stall_pct = 30;
+      set_gaps(20);
+      repeat (30)
+        send_random(5, 8, 20, 20);
+      send_counts('{0, 0, 0, 0, 0, 0, 0, 0}, 1);
+
+      // Events past the buffer size are neither stored nor truncated
+      set_gaps(0);
+      send_counts('{1, 0, 150, 150, 129, 128, 0, 2}, 2);
+      send_uniform(1, 16);
+      wait_sources(6000);
+      drain(6000);
+      check_counters();
+      for (int address = 'h20; address <= 'h2C; address += 4)
+        reg_expect(8'(address), 32'h0, "disabled lane");
+
+      // A full table still stalls the ports of a disabled lane
+      auto_readout = 1'b0;
+      stall_pct = 0;
+      head = port_tag[0];
+      repeat (18)
+        send_uniform(1, 2);
+      cycles(400);
+      for (int port = 0; port < PORTS; port++)
+        if (sources[port].pending() == 0)
+          state.fail($sformatf("port %0d took 18 events with none read out", port));
+      for (int i = 0; i < 18; i++)
+        request(6'(head + i));
+      wait_sources(3000);
+      drain(6000);
+      expect_event(head, 4'b0000, 0);
+      expect_event(6'(head + 17), 4'b0000, 0);
+      if (monitor.frames_total - frames != parser.events_done - events)
+        state.fail($sformatf("%0d frames for %0d events with every lane disabled",
+                             monitor.frames_total - frames, parser.events_done - events));
+      reg_expect(REG_CONTROL, 32'h0000_0000, "with lanes left disabled");
+    endtask
+
+    // ========================================================================
+    // LANE_EN written after the AXI reset
+    // ========================================================================
+
+    task test_enable_write();
+      logic [5:0] tag;
+      begin_test(1'b0);
+      auto_readout = 1'b1;
+      repeat (2)
+        send_uniform(2, 3);
+      wait_sources(3000);
+      drain(3000);
+
+      // Written in a quiet gap: the next event is still empty
+      tag = port_tag[0];
+      reg_write(REG_CONTROL, 32'h0000_000F, 4'b0001);
+      repeat (3)
+        send_uniform(2, 3);
+      wait_sources(3000);
+      drain(3000);
+      expect_event(6'(tag - 1), 4'b0000, 0);
+      expect_event(tag, 4'b0000, 0);
+      expect_event(6'(tag + 1), 4'b1111, 4);
+      expect_event(6'(tag + 2), 4'b1111, 4);
+
+      // Start-up sequence: LANE_EN written while the core reset is held
+      pause_ports('1, 1'b1);
+      fork
+        core_reset(40);
+        axi_reset(8);
+      join
+      cycles(4);
+      if (axi.write_clk_edge >= state.core_release_edge)
+        state.fail($sformatf("LANE_EN written at edge %0d, core reset released at %0d",
+                             axi.write_clk_edge, state.core_release_edge));
+      preamble(6'($urandom()));
+      tag = port_tag[0];
+      repeat (2)
+        send_uniform(2, 3);
+      pause_ports('1, 1'b0);
+      wait_sources(3000);
+      drain(3000);
+      expect_event(tag, 4'b1111, 4);
+      expect_event(6'(tag + 1), 4'b1111, 4);
+
+      // Written after the core reset but before merging starts
+      pause_ports('1, 1'b1);
+      fork
+        core_reset(4);
+        axi_reset(8, 1'b0);
+      join
+      cycles(4);
+      preamble(6'($urandom()));
+      tag = port_tag[0];
+      repeat (2)
+        send_uniform(2, 3);
+      reg_write(REG_CONTROL, 32'h0000_0006, 4'b0001);
+      cycles(4);
+      pause_ports('1, 1'b0);
+      wait_sources(3000);
+      drain(3000);
+      expect_event(tag, 4'b0110, 4);
+      expect_event(6'(tag + 1), 4'b0110, 4);
+      check_counters();
+    endtask
+
+    // ========================================================================
+    // AXI reset alone in traffic
+    // ========================================================================
+
+    // Lane 0 closes 16 events and stalls with the next ones on its ports.
+    // Lane k of 1 to 3 closes 16 - k events and holds the next one open, its
+    // odd port stopped after one record. Each lane keeps the enable of every
+    // event that it started before the reset and switches at its next close,
+    // so event i is enabled in lane k up to i = 16 - k.
+    task test_reset_traffic();
+      localparam int EVENTS = 20;
+      record_t     records [PORTS][$];
+      record_t     held [PORTS][$];
+      logic [5:0]  head;
+      logic [3:0]  mask;
+      event_data   found;
+      int          counts [EVENTS][LANES];
+      int          lane;
+      int          open_event;
+      int          waited;
+      begin_test(1'b1);
+      auto_readout = 1'b0;
+      head = port_tag[0];
+      for (int i = 0; i < EVENTS; i++) begin
+        for (int port = 0; port < PORTS; port++) begin
+          lane = port / 2;
+          if (port % 2 == 0)
+            counts[i][lane] = 0;
+          event_records(port, $urandom_range(3, 2), records[port]);
+          counts[i][lane] += records[port].size();
+          open_event = 16 - lane;
+          if (port % 2 == 1 && lane > 0 && i == open_event)
+            sources[port].push(records[port].pop_front());
+          if (port % 2 == 1 && lane > 0 && i >= open_event)
+            foreach (records[port][j])
+              held[port].push_back(records[port][j]);
+          else
+            push_records(port, records[port]);
+        end
+      end
+
+      // Wait for the table of lane 0 to fill and the others to stop
+      waited = 0;
+      while (state.model.lane_closed_total[0] < 16 || state.model.lane_closed_total[1] < 15 ||
+             state.model.lane_closed_total[2] < 14 || state.model.lane_closed_total[3] < 13) begin
+        cycles(1);
+        if (++waited > 4000) begin
+          state.fail("lanes never reached their places before the reset");
+          break;
+        end
+      end
+      cycles(40);
+      for (lane = 0; lane < LANES; lane++)
+        if (state.model.lane_closed_total[lane] != 16 - lane)
+          state.fail($sformatf("lane %0d closed %0d events before the reset, expected %0d", lane,
+                               state.model.lane_closed_total[lane], 16 - lane));
+      if (sources[0].pending() == 0 || sources[1].pending() == 0)
+        state.fail("lane 0 took every record with a full table");
+
+      // AXI reset alone with records waiting on the ports
+      align_phase(1'b0);
+      axi_reset(8, 1'b0);
+      reg_expect(REG_CONTROL, 32'h0000_0000, "after AXI reset in traffic");
+      cycles(4);
+      for (int port = 1; port < PORTS; port += 2)
+        push_records(port, held[port]);
+      auto_readout = 1'b1;
+      wait_sources(6000);
+      drain(8000);
+      for (int i = 0; i < EVENTS; i++) begin
+        for (lane = 0; lane < LANES; lane++)
+          mask[lane] = i <= 16 - lane;
+        expect_mask(6'(head + i), mask);
+        found = find_event(6'(head + i));
+        if (found == null)
+          continue;
+        for (lane = 0; lane < LANES; lane++)
+          if (found.count[lane] != (mask[lane] ? counts[i][lane] : 0))
+            state.fail($sformatf("event %0d lane %0d has %0d records, expected %0d", 6'(head + i),
+                                 lane, found.count[lane], mask[lane] ? counts[i][lane] : 0));
+      end
+      check_counters();
+
+      // AXI reset alone in a quiet gap with closed events held in the
+      // table: the next event keeps the enables sampled before the reset
+      reg_write(REG_CONTROL, 32'h0000_0006, 4'b0001);
+      auto_readout = 1'b0;
+      head = port_tag[0];
+      repeat (3)
+        send_uniform(2, 3);
+      wait_sources(3000);
+      cycles(40);
+      align_phase(1'b1);
+      axi_reset(8, 1'b0);
+      reg_expect(REG_CONTROL, 32'h0000_0000, "after AXI reset in a quiet gap");
+      repeat (3)
+        send_uniform(2, 3);
+      wait_sources(3000);
+      cycles(20);
+      for (int i = 0; i < 6; i++)
+        request(6'(head + i));
+      drain(4000);
+      expect_event(head, 4'b0000, 0);
+      expect_event(6'(head + 1), 4'b0110, 4);
+      expect_event(6'(head + 2), 4'b0110, 4);
+      expect_event(6'(head + 3), 4'b0110, 4);
+      expect_event(6'(head + 4), 4'b0000, 0);
+      expect_event(6'(head + 5), 4'b0000, 0);
+      check_counters();
+    endtask
+
+    // ========================================================================
+    // Lane clock gates around the AXI reset
+    // ========================================================================
+
+    task test_reset_gating();
+      record_t    records [PORTS][$];
+      logic [5:0] tag;
+      begin_test(1'b1);
+      auto_readout = 1'b1;
+
+      // Records with hits reach an enabled event 0 to 2 cycles after the
+      // reset has closed every gate of an idle lane
+      for (int offset = 0; offset <= 2; offset++) begin
+        reg_write(REG_CONTROL, 32'h0000_000F, 4'b0001);
+        send_uniform(1, 2);
+        wait_sources(3000);
+        drain(3000);
+        cycles(20);
+        tag = port_tag[0];
+        for (int port = 0; port < PORTS; port++)
+          event_records(port, 2, records[port]);
+        fork
+          axi_reset(8, 1'b0);
+          begin
+            while (!state.axi_reset_active)
+              cycles(1);
+            cycles(offset);
+            for (int port = 0; port < PORTS; port++)
+              push_records(port, records[port]);
+          end
+        join
+        send_uniform(1, 2);
+        wait_sources(3000);
+        drain(3000);
+        expect_event(tag, 4'b1111, 4);
+        expect_event(6'(tag + 1), 4'b0000, 0);
+      end
+
+      // Fields wait in the packers with the buffers read empty and the link
+      // stopped while the reset clears the enables
+      reg_write(REG_CONTROL, 32'h0000_000F, 4'b0001);
+      send_uniform(1, 2);
+      wait_sources(3000);
+      drain(3000);
+      auto_readout = 1'b0;
+      manual_ready = 1'b1;
+      bus.frame_ready = 1'b0;
+      tag = port_tag[0];
+      send_counts('{2, 1, 1, 2, 2, 1, 1, 2}, 12);
+      wait_closed(tag, 3000);
+      request(tag);
+      cycles(60);
+      if (bus.frame_valid !== 1'b1)
+        state.fail("no frame waits at the stopped link");
+      axi_reset(8, 1'b0);
+      cycles(40);
+      send_uniform(2, 6);
+      send_uniform(2, 6);
+      wait_closed(6'(tag + 2), 3000);
+      cycles(20);
+      bus.frame_ready = 1'b1;
+      request(6'(tag + 1));
+      request(6'(tag + 2));
+      manual_ready = 1'b0;
+      stall_pct = 30;
+      drain(4000);
+      expect_event(tag, 4'b1111, 3);
+      expect_event(6'(tag + 1), 4'b1111, 4);
+      expect_event(6'(tag + 2), 4'b0000, 0);
+      stall_pct = 0;
+      auto_readout = 1'b1;
+      check_counters();
+    endtask
+
+    // ========================================================================
+    // AXI access in the first cycle after each reset
+    // ========================================================================
+
+    // A read of CONTROL alone, presented from the first cycle after the
+    // reset input rises. After an AXI reset it is accepted at the second
+    // edge after the release, because arready rises at the first.
+    task first_read(string what, logic [31:0] want, bit axi_was_reset);
+      axi_request_t requests[$];
+      int           write_edges[$];
+      int           read_edges[$];
+      logic [31:0]  data[$];
+      requests.push_back(read_request(REG_CONTROL));
+      run_script(what, requests, 0, 0, write_edges, read_edges, data);
+      expect_data(what, data, 0, want);
+      if (axi_was_reset && read_edges.size() > 0 && read_edges[0] != state.axi_release_edge + 2)
+        state.fail($sformatf("%s: read accepted at axi edge %0d, release at %0d", what,
+                             read_edges[0], state.axi_release_edge));
+    endtask
+
+    task test_first_access();
+      begin_test(1'b1);
+      auto_readout = 1'b1;
+      for (int phase = 0; phase < 2; phase++) begin
+        send_uniform(1, 2);
+        send_uniform(1, 2);
+        wait_sources(3000);
+        drain(3000);
+
+        // AXI reset alone
+        align_phase(1'(phase));
+        axi_reset(8, 1'b0);
+        first_cycle_access($sformatf("after AXI reset, phase %0d", phase), 32'h0000_0000, 1'b1);
+        align_phase(1'(phase));
+        axi_reset(8, 1'b0);
+        first_read($sformatf("read after AXI reset, phase %0d", phase), 32'h0000_0000, 1'b1);
+
+        // Core reset alone
+        reg_write(REG_CONTROL, 32'h0000_0103, 4'b0011);
+        align_phase(1'(phase));
+        core_reset(4);
+        first_cycle_access($sformatf("after core reset, phase %0d", phase), 32'h0000_0103,
+                           1'b0);
+        reg_write(REG_CONTROL, 32'h0000_0009, 4'b0011);
+        align_phase(1'(phase));
+        core_reset(4);
+        first_read($sformatf("read after core reset, phase %0d", phase), 32'h0000_0009, 1'b0);
+
+        // Both resets
+        reg_write(REG_CONTROL, 32'h0000_010C, 4'b0011);
+        align_phase(1'(phase));
+        fork
+          core_reset(4);
+          axi_reset(8, 1'b0);
+        join
+        first_cycle_access($sformatf("after both resets, phase %0d", phase), 32'h0000_0000,
+                           1'b1);
+        reg_write(REG_CONTROL, 32'h0000_010C, 4'b0011);
+        align_phase(1'(phase));
+        fork
+          core_reset(4);
+          axi_reset(8, 1'b0);
+        join
+        first_read($sformatf("read after both resets, phase %0d", phase), 32'h0000_0000, 1'b1);
+        reg_write(REG_CONTROL, 32'h0000_000F, 4'b0011);
+      end
+      check_counters();
+
+      // Traffic after the last restart
+      send_uniform(2, 3);
+      send_uniform(2, 3);
+      wait_sources(3000);
+      drain(3000);
+      check_counters();
+    endtask
+  endclass
+
+endpackage
--- a/tb/warrigal_enc_tb.sv
+++ b/tb/warrigal_enc_tb.sv
@@ -12,6 +12,7 @@
   import warrigal_tb_tests::*;
   import warrigal_tb_control::*;
   import warrigal_tb_workload::*;
+  import warrigal_tb_lanes_off::*;
 
   logic          clk = 1'b0;
   logic          axi_clk_en = 1'b0;
@@ -219,7 +220,7 @@
     string           test;
     int              seed;
     data_tests       data;
-    control_tests    control;
+    lanes_off_tests  lanes;
     workload_test    workload;
     if (!$value$plusargs("test=%s", test))
       test = "workload";
@@ -236,9 +237,10 @@
         data = new();
         data.run(test);
       end
-      "resets", "restart", "requests", "enables", "gating", "axi": begin
-        control = new();
-        control.run(test);
+      "resets", "restart", "requests", "enables", "gating", "axi", "reset_values", "lanes_off",
+      "enable_write", "reset_traffic", "reset_gating", "first_access": begin
+        lanes = new();
+        lanes.run(test);
       end
       default: begin
         $display("ERROR unknown test %s", test);
