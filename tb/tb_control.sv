// ============================================================================
// tb_control.sv  Runs on resets, restart, requests, enables and registers
// ============================================================================

`timescale 1ns/1ps

package warrigal_tb_control;

  import warrigal_model::*;
  import warrigal_tb_drivers::*;
  import warrigal_tb_checks::*;
  import warrigal_tb_env::*;

  class control_tests extends bench_env;

    function new();
      super.new();
    endfunction

    task run(string test);
      case (test)
        "resets":   test_resets();
        "restart":  test_restart();
        "requests": test_requests();
        "enables":  begin
          test_enables();
          test_gating();
        end
        "gating":   begin
          start(6'($urandom()));
          test_gating();
        end
        default:    test_axi();
      endcase
      finish();
    endtask

    function void traffic(int events);
      repeat (events)
        send_random(4, 5, 20, 10);
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    // Core reset alone in mid-traffic, then accesses in the first cycle
    // after it ends
    task core_reset_traffic(int length, bit phase);
      traffic(6);
      cycles(40);
      align_phase(phase);
      core_reset(length);
      reg_expect(REG_EVT_SENT, 32'h0, "after core reset");
      reg_expect(REG_CHIP_ID, CHIP_ID_VALUE, "after core reset");
      traffic(4);
      cycles(100);
    endtask

    // AXI reset in a chosen clk cycle of a transfer
    task axi_reset_in_transfer(int offset, bit write, bit phase);
      logic [31:0] data;
      int          status;
      raw_uncertain(1'b1);
      align_phase(phase);
      fork
        begin
          if (write)
            axi.write(REG_CONTROL, 32'h0000_010F, 4'b0011, status);
          else
            axi.read(REG_CHIP_ID, data, status);
          if (status == 2 || (status == 0 && !write && data !== CHIP_ID_VALUE))
            state.fail($sformatf("transfer under an AXI reset at offset %0d: status %0d data 0x%08h",
                                 offset, status, data));
        end
        begin
          cycles(offset);
          axi_reset(8);
        end
      join
      reg_expect(REG_CONTROL, 32'h0000_000F, "after AXI reset");
      raw_uncertain(1'b0);
    endtask

    // Core reset in a chosen clk cycle of a transfer; the AXI port keeps
    // working through it
    task core_reset_in_transfer(int offset, bit write, bit phase);
      logic [31:0] data;
      int          status;
      align_phase(phase);
      fork
        begin
          if (write)
            axi.write(REG_CONTROL, 32'h0000_000F, 4'b0001, status);
          else
            axi.read(REG_CHIP_ID, data, status);
          if (status != 0 || (!write && data !== CHIP_ID_VALUE))
            state.fail($sformatf("transfer under a core reset at offset %0d: status %0d data 0x%08h",
                                 offset, status, data));
        end
        begin
          cycles(offset);
          core_reset(4);
        end
      join
      traffic(1);
    endtask

    task test_resets();
      start(6'($urandom()));
      auto_readout = 1'b1;
      stall_pct    = 20;
      set_gaps(20);
      traffic(10);
      cycles(200);

      // Core reset alone, in both phases and at its minimum length
      core_reset_traffic(4, 1'b0);
      core_reset_traffic(4, 1'b1);
      core_reset_traffic(5, 1'b0);

      // A long core reset: the AXI port works and the core registers read zero
      fork
        core_reset(40);
        begin
          cycles(4);
          reg_expect(REG_EVT_SENT, 32'h0, "in core reset");
          reg_expect(REG_FRAMES_SENT, 32'h0, "in core reset");
          reg_expect(REG_STATUS, 32'h0, "in core reset");
          reg_write(REG_CONTROL, 32'h0000_000F, 4'b0011);
          reg_expect(REG_CHIP_ID, CHIP_ID_VALUE, "in core reset");
        end
      join
      traffic(6);
      cycles(200);

      // AXI reset alone in mid-traffic, force-raw falling back to off
      raw_uncertain(1'b1);
      reg_write(REG_CONTROL, 32'h0000_010F, 4'b0010);
      cycles(8);
      raw_uncertain(1'b0);
      traffic(6);
      cycles(40);
      raw_uncertain(1'b1);
      align_phase(1'b0);
      axi_reset(8);
      reg_expect(REG_CONTROL, 32'h0000_000F, "after AXI reset");
      cycles(8);
      raw_uncertain(1'b0);
      traffic(4);
      cycles(100);

      // AXI reset in every clk cycle of a write and of a read
      for (int offset = 0; offset < 8; offset++) begin
        axi_reset_in_transfer(offset, 1'b1, offset % 2);
        axi_reset_in_transfer(offset, 1'b0, 1'b1 ^ (offset % 2));
      end
      traffic(4);

      // Core reset in every clk cycle of a write and of a read
      for (int offset = 0; offset < 7; offset++) begin
        core_reset_in_transfer(offset, 1'b0, offset % 2);
        core_reset_in_transfer(offset, 1'b1, 1'b1 ^ (offset % 2));
      end
      traffic(4);
      cycles(200);

      // Both resets together at their minimum lengths, then staggered
      raw_uncertain(1'b1);
      align_phase(1'b1);
      both_resets();
      reg_expect(REG_CONTROL, 32'h0000_000F, "after both resets");
      raw_uncertain(1'b0);
      traffic(4);
      cycles(150);
      raw_uncertain(1'b1);
      fork
        axi_reset(8);
        begin
          cycles(3);
          core_reset(4);
        end
      join
      reg_expect(REG_STATUS, state.model.read_value(REG_STATUS), "after both resets");
      raw_uncertain(1'b0);
      traffic(8);
      drain(10000);
      check_counters();
    endtask

    // ========================================================================
    // Restart after a core reset
    // ========================================================================

    // Ports start after the reset with a partial event and then the events
    // from base + offset[port] on; the newest port decides the first event
    task restart_case(logic [5:0] base, int offset [PORTS], bit empty_behind, bit eoe_first);
      logic [15:0] maps[$];
      logic [5:0]  newest;
      int          most;
      wait_sources(6000);
      drain(6000);
      pause_ports('1, 1'b1);
      core_reset(4);
      most = 0;
      foreach (offset[port])
        if (offset[port] > most)
          most = offset[port];
      newest = 6'(base + most);
      for (int port = 0; port < PORTS; port++) begin
        port_tag[port] = 6'(base + offset[port] - 1);
        maps.delete();
        if (!eoe_first || port % 3 != 0)
          repeat ($urandom_range(2, 1))
            maps.push_back(random_map(3));
        push_port(port, maps, 1'b0);
        while (port_tag[port] != newest) begin
          maps.delete();
          if (!(empty_behind && offset[port] < most))
            repeat ($urandom_range(2, 1))
              maps.push_back(random_map(3));
          push_port(port, maps, 1'b0);
        end
      end
      repeat (4)
        send_random(3, 4, 20, 10);
      pause_ports('1, 1'b0);
      wait_sources(6000);
      drain(6000);
      if (!state.model.aligned || state.model.align_tag != newest)
        state.fail($sformatf("model aligned %0d on tag %0d, bench expected %0d",
                             state.model.aligned, state.model.align_tag, newest));
      reg_expect(REG_STATUS, 32'h1, "after restart");
    endtask

    task test_restart();
      logic [5:0] base;
      start(6'($urandom()));
      auto_readout = 1'b1;
      traffic(4);
      cycles(100);

      base = 6'($urandom());
      restart_case(base, '{0, 0, 0, 0, 1, 1, 1, 1}, 1'b0, 1'b0);
      restart_case(6'(base + 9), '{1, 0, 0, 0, 0, 0, 0, 0}, 1'b0, 1'b0);
      restart_case(6'(base + 20), '{0, 0, 0, 0, 0, 0, 0, 1}, 1'b0, 1'b1);
      restart_case(6'd63, '{0, 1, 0, 1, 0, 1, 0, 1}, 1'b0, 1'b0);
      restart_case(6'd62, '{1, 1, 1, 1, 0, 0, 0, 0}, 1'b1, 1'b0);
      restart_case(6'(base + 33), '{0, 0, 0, 0, 0, 0, 0, 0}, 1'b0, 1'b1);
      restart_case(6'(base + 40), '{2, 2, 2, 0, 2, 1, 2, 2}, 1'b1, 1'b1);

      // Not aligned while one port has nothing to show
      wait_sources(6000);
      drain(6000);
      pause_ports('1, 1'b1);
      core_reset(4);
      traffic(3);
      pause_ports(8'b1101_1111, 1'b0);
      cycles(60);
      reg_expect(REG_STATUS, 32'h0, "with port 5 silent");
      pause_ports('1, 1'b0);
      traffic(3);
      wait_sources(6000);
      drain(6000);
      reg_expect(REG_STATUS, 32'h1, "after port 5 resumed");

      // Records waiting on the ports through the reset
      set_gaps(30);
      stall_pct = 25;
      traffic(6);
      cycles(40);
      core_reset(6);
      traffic(8);
    endtask

    // ========================================================================
    // Readout requests
    // ========================================================================

    // One record per port for each event, requested by hand
    function void plain_events(int count);
      repeat (count)
        send_counts('{1, 1, 1, 1, 1, 1, 1, 1}, 2);
    endfunction

    task wait_closed(logic [5:0] tag, int timeout);
      int waited;
      waited = 0;
      while (state.model.closed_total == 0 ||
             state.model.lane_tags[state.model.closed_total - 1] != tag) begin
        cycles(1);
        if (++waited > timeout) begin
          state.fail($sformatf("event %0d never closed in the model", tag));
          return;
        end
      end
      cycles(12);
    endtask

    task test_requests();
      logic [5:0] head;
      int         done;
      start(6'd0);

      // Requests in the first cycles after a core reset: the first two meet
      // the synchronizer and are ignored, the third is queued
      pause_ports('1, 1'b1);
      core_reset(4);
      preamble(port_tag[0]);
      manual_request = 1'b1;
      head           = port_tag[0];
      bus.rdo_valid  = 1'b1;
      bus.rdo_tag    = head;
      cycles(1);
      bus.rdo_tag    = head;
      cycles(1);
      bus.rdo_tag    = 6'(head + 1);
      cycles(1);
      bus.rdo_valid  = 1'b0;
      manual_request = 1'b0;
      if (monitor.requests_ignored != 2)
        state.fail($sformatf("bench counted %0d ignored requests, expected 2",
                             monitor.requests_ignored));
      plain_events(3);
      pause_ports('1, 1'b0);
      wait_closed(6'(head + 2), 3000);
      request(6'(head + 2));
      drain(3000);
      check_counters();

      // Lost request, skipped tags and a request older than the head
      head = port_tag[0];
      plain_events(2);
      wait_closed(6'(head + 1), 3000);
      request(6'(head + 1));
      drain(3000);
      head = port_tag[0];
      plain_events(4);
      wait_closed(6'(head + 3), 3000);
      request(6'(head + 3));
      drain(3000);
      request(6'(head + 1));
      request(6'(head + 3));
      cycles(20);
      check_counters();

      // Distances 47 (ahead) and 48 (older) at the window's edges
      head = port_tag[0];
      request(6'(head + 47));
      plain_events(48);
      wait_sources(8000);
      drain(4000);
      head = port_tag[0];
      plain_events(1);
      wait_closed(head, 3000);
      request(6'(head + 48));
      cycles(20);
      request(head);
      drain(3000);
      check_counters();

      // Tag wrap from 63 to 0, and a skip across it
      while (port_tag[0] != 6'd60) begin
        head = port_tag[0];
        plain_events(1);
        wait_closed(head, 3000);
        request(head);
      end
      wait_sources(6000);
      drain(6000);
      plain_events(8);
      wait_closed(6'd3, 3000);
      request(6'd60);
      request(6'd61);
      request(6'd62);
      request(6'd1);
      request(6'd2);
      request(6'd3);
      drain(3000);
      check_counters();

      // Queue full: sixteen requests wait for events that are not there yet
      head = port_tag[0];
      for (int i = 0; i < 18; i++)
        request(6'(head + i));
      cycles(30);
      plain_events(18);
      wait_sources(6000);
      wait_closed(6'(head + 17), 3000);
      request(6'(head + 17));
      drain(4000);
      check_counters();

      // A request waits while one lane still holds its event open
      head = port_tag[0];
      done = parser.events_done;
      pause_ports(8'b1000_0000, 1'b1);
      plain_events(1);
      cycles(40);
      request(head);
      cycles(60);
      if (parser.events_done != done || !parser.idle())
        state.fail("event released before its last lane closed it");
      pause_ports(8'b1000_0000, 1'b0);
      drain(3000);

      // The head moves on to an event that one lane has not closed yet, in
      // every lane and at every place of the end-pointer table. Each round
      // takes nine events, so that the next round starts one place further
      // on, modulo 16.
      for (int round = 0; round < 16; round++) begin
        for (int lane = 0; lane < LANES; lane++)
          head_before_open_event(lane, (round + lane) % 2 == 1);
        head = port_tag[0];
        plain_events(1);
        wait_closed(head, 3000);
        request(head);
        drain(3000);
      end
      check_counters();
    endtask

    // Event E is closed in every lane and E+1 in every lane but one, whose
    // odd port holds its record back. A request for E+1 discards E, or E is
    // released just before, and the request must then wait until the lane
    // closes E+1 too. The request for E+1 meets the new head in the cycle
    // after the head moved, from the queue after a discard and from the
    // request register after a release.
    task head_before_open_event(int lane, bit release_first);
      logic [5:0]     head;
      bit [PORTS-1:0] held;
      int             finished;
      int             waited;
      head = port_tag[0];
      plain_events(1);
      wait_sources(3000);

      held = '0;
      held[2 * lane + 1] = 1'b1;
      pause_ports(held, 1'b1);
      plain_events(1);
      waited = 0;
      foreach (sources[port])
        while (!held[port] && !sources[port].idle() && waited < 3000) begin
          cycles(1);
          waited++;
        end
      cycles(12);

      finished = parser.finished.size();
      if (release_first)
        request(head);
      request(6'(head + 1));
      cycles(40);
      for (int i = finished; i < parser.finished.size(); i++)
        if (parser.finished[i].tag == 6'(head + 1))
          state.fail($sformatf("event %0d released before lane %0d closed it", 6'(head + 1),
                               lane));
      if (parser.current != null && parser.current.tag == 6'(head + 1))
        state.fail($sformatf("event %0d sent before lane %0d closed it", 6'(head + 1), lane));
      pause_ports(held, 1'b0);
      wait_sources(3000);
      drain(3000);
    endtask

    // ========================================================================
    // Lane enables
    // ========================================================================

    function event_data find_event(logic [5:0] tag);
      for (int i = parser.finished.size() - 1; i >= 0; i--)
        if (parser.finished[i].tag == tag)
          return parser.finished[i];
      return null;
    endfunction

    // The bench's own expectation of a header's lane mask, beside the model's
    function void expect_mask(logic [5:0] tag, logic [3:0] mask);
      event_data found;
      logic [3:0] seen;
      found = find_event(tag);
      if (found == null) begin
        state.fail($sformatf("event %0d was never sent", tag));
        return;
      end
      foreach (seen[lane])
        seen[lane] = found.enabled[lane];
      if (seen != mask)
        state.fail($sformatf("event %0d has lane mask %b, expected %b", tag, seen, mask));
    endfunction

    // Change LANE_EN while the held ports are inside an event: they send
    // one record, the write lands, then they end the event
    task mid_event_write(bit [PORTS-1:0] held, logic [3:0] lanes, output logic [5:0] tag);
      record_t     records [PORTS][$];
      logic [15:0] maps[$];
      wait_sources(6000);
      drain(6000);
      tag = port_tag[0];
      for (int port = 0; port < PORTS; port++) begin
        maps.delete();
        repeat ($urandom_range(3, 2))
          maps.push_back(random_map(3));
        build_port(port, maps, 1'b0, records[port]);
        if (held[port])
          sources[port].push(records[port].pop_front());
        else
          push_records(port, records[port]);
      end

      // The other port of a lane with one held port may wait in the merge
      foreach (sources[port])
        while (held[port] && !sources[port].idle())
          cycles(1);
      cycles(20);
      reg_write(REG_CONTROL, {28'h0, lanes}, 4'b0001);
      cycles(10);
      for (int port = 0; port < PORTS; port++)
        if (held[port])
          push_records(port, records[port]);
      send_uniform(2, 3);
      send_uniform(1, 3);
      wait_sources(6000);
      drain(6000);
    endtask

    task test_enables();
      logic [5:0] tag;
      logic [5:0] head;
      record_t    records [PORTS][$];
      logic [15:0] maps[$];
      start(6'($urandom()));
      auto_readout = 1'b1;
      send_uniform(2, 3);
      wait_sources(3000);
      drain(3000);

      // Written between events: the next event keeps the enable sampled at
      // the last close, the one after takes the new value
      tag = port_tag[0];
      reg_write(REG_CONTROL, 32'h0000_000B, 4'b0001);
      repeat (3)
        send_uniform(2, 3);
      wait_sources(3000);
      drain(3000);
      expect_mask(tag, 4'b1111);
      expect_mask(6'(tag + 1), 4'b1011);
      expect_mask(6'(tag + 2), 4'b1011);

      // Enabled in mid-event, disabled in mid-event, one port held alone
      mid_event_write(8'b0011_0000, 4'hF, tag);
      expect_mask(tag, 4'b1011);
      expect_mask(6'(tag + 1), 4'b1111);
      mid_event_write(8'b0000_1100, 4'hD, tag);
      expect_mask(tag, 4'b1111);
      expect_mask(6'(tag + 1), 4'b1101);
      mid_event_write(8'b0000_1000, 4'hF, tag);
      expect_mask(tag, 4'b1101);
      expect_mask(6'(tag + 1), 4'b1111);

      // Lane 0 disabled while it holds closed events: they still go out
      auto_readout = 1'b0;
      head = port_tag[0];
      repeat (3)
        send_uniform(3, 4);
      wait_closed(6'(head + 2), 3000);
      reg_write(REG_CONTROL, 32'h0000_000E, 4'b0001);
      repeat (2)
        send_uniform(2, 2);
      wait_closed(6'(head + 4), 3000);
      cycles(60);
      for (int i = 0; i < 5; i++)
        request(6'(head + i));
      drain(4000);
      state.model.closed_tags.delete();
      auto_readout = 1'b1;
      expect_mask(head, 4'b1111);
      expect_mask(6'(head + 3), 4'b1111);
      expect_mask(6'(head + 4), 4'b1110);

      // Every lane disabled: empty headers with a clear mask
      reg_write(REG_CONTROL, 32'h0000_0000, 4'b0001);
      repeat (3)
        send_uniform(2, 3);
      wait_sources(3000);
      drain(3000);
      reg_write(REG_CONTROL, 32'h0000_000F, 4'b0001);
      repeat (2)
        send_uniform(2, 3);
      wait_sources(3000);
      drain(3000);

      // AXI reset alone in mid-traffic: lanes 1 and 3 were off and force-raw
      // on, and both fall back to their reset values at the next boundary
      raw_uncertain(1'b1);
      reg_write(REG_CONTROL, 32'h0000_0105, 4'b0011);
      cycles(8);
      raw_uncertain(1'b0);
      repeat (2)
        send_uniform(2, 3);
      wait_sources(3000);
      drain(3000);
      tag = port_tag[0];
      for (int port = 0; port < PORTS; port++) begin
        maps.delete();
        repeat ($urandom_range(3, 2))
          maps.push_back(random_map(3));
        build_port(port, maps, 1'b0, records[port]);
        if (port / 2 == 1 || port / 2 == 3) begin
          sources[port].push(records[port].pop_front());
        end else begin
          push_records(port, records[port]);
          maps.delete();
          maps.push_back(random_map(2));
          push_port(port, maps, 1'b0);
        end
      end
      wait_sources(3000);
      cycles(20);
      raw_uncertain(1'b1);
      align_phase(1'b1);
      axi_reset(8);
      reg_expect(REG_CONTROL, 32'h0000_000F, "after AXI reset");
      cycles(8);
      raw_uncertain(1'b0);
      for (int port = 0; port < PORTS; port++)
        if (port / 2 == 1 || port / 2 == 3) begin
          push_records(port, records[port]);
          maps.delete();
          maps.push_back(random_map(2));
          push_port(port, maps, 1'b0);
        end
      repeat (2)
        send_uniform(2, 3);
      wait_sources(3000);
      drain(3000);
      expect_mask(tag, 4'b0101);
      expect_mask(6'(tag + 1), 4'b1111);
    endtask

    // ========================================================================
    // Lane clock gates
    // ========================================================================

    // Change one lane enable while the other lanes carry traffic. The lane's
    // ports are held for a while first, so that no event of the lane closes
    // near the write and its sampling is known.
    task lane_enable_write(int lane, bit on);
      bit [PORTS-1:0] held;
      logic [3:0]     lanes;
      held = '0;
      held[2 * lane]     = 1'b1;
      held[2 * lane + 1] = 1'b1;
      pause_ports(held, 1'b1);
      cycles(20);
      lanes       = state.model.lane_en;
      lanes[lane] = on;
      reg_write(REG_CONTROL, {28'h0, lanes}, 4'b0001);
      cycles(4);
      pause_ports(held, 1'b0);
    endtask

    // Each lane in turn is disabled in mid-traffic, drains, stays disabled
    // and empty for a few hundred cycles while the others work, and is then
    // enabled again
    task test_gating();
      logic [5:0] tag;
      event_data  found;
      int         idle_start;
      int         waited;
      auto_readout = 1'b1;
      stall_pct    = 10;
      set_gaps(10);
      for (int lane = 0; lane < LANES; lane++) begin
        traffic(3);
        cycles(60);
        lane_enable_write(lane, 1'b0);

        idle_start = gates.idle_cycles[lane];
        waited     = 0;
        while (gates.idle_cycles[lane] - idle_start < 300) begin
          if (sources_idle())
            traffic(1);
          cycles(1);
          if (++waited > 4000) begin
            state.fail($sformatf("lane %0d never became disabled and empty", lane));
            break;
          end
        end

        // The lane may already have sampled its next event, so the event
        // after that one is the first that must carry its records
        lane_enable_write(lane, 1'b1);
        tag = 6'(port_tag[0] + 1);
        send_uniform(2, 3);
        send_uniform(2, 3);
        traffic(2);
        wait_sources(4000);
        drain(4000);
        found = find_event(tag);
        if (found == null)
          state.fail($sformatf("event %0d after lane %0d was enabled again was never sent", tag,
                               lane));
        else if (!found.enabled[lane] || found.count[lane] != 4)
          state.fail($sformatf("lane %0d did not resume: event %0d has enable %0d and %0d records",
                               lane, tag, found.enabled[lane], found.count[lane]));
      end
      stall_pct = 0;
      set_gaps(0);
    endtask

    // ========================================================================
    // Registers
    // ========================================================================

    task same_cycle_access();
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      int          status;
      int          same;
      same = 0;
      for (int delay = 0; delay < 6; delay++) begin
        old_value = state.model.read_value(REG_CONTROL);
        new_value = {old_value[31:4], ~old_value[3:0]};
        align_phase(1'b1);
        fork
          reg_write(REG_CONTROL, new_value, 4'b0001);
          begin
            cycles(delay);
            axi.read(REG_CONTROL, data, status);
          end
        join
        if (axi.read_edge == axi.write_edge)
          same++;
        if (data !== (axi.read_edge <= axi.write_edge ? old_value : new_value))
          state.fail($sformatf("CONTROL read 0x%08h with the read at axi edge %0d and the write at %0d (before 0x%08h, after 0x%08h)",
                               data, axi.read_edge, axi.write_edge, old_value, new_value));
      end
      if (same == 0)
        state.fail("no read met a write in the same axi_clk cycle");
      reg_write(REG_CONTROL, 32'h0000_000F, 4'b0011);
    endtask

    // A frame transfer placed at each clk edge around a counter clear: the
    // clear acts at one axi_clk edge, frames up to it are cleared and later
    // ones counted
    task clear_collision();
      logic [5:0]  head;
      logic [31:0] data;
      int          status;
      int          start_edge;
      int          delay;
      int          target;
      int          frames;
      int          results[$];
      int          first_counted;
      auto_readout = 1'b0;
      manual_ready = 1'b1;
      bus.frame_ready = 1'b0;
      head = port_tag[0];
      send_uniform(6, 10);
      wait_closed(head, 3000);
      request(head);
      cycles(60);
      align_phase(1'b1);
      start_edge = state.edge_count;
      reg_write(REG_FRAMES_SENT, 32'h0, 4'h0);
      delay = axi.write_clk_edge - start_edge;
      for (int offset = -3; offset <= 4; offset++) begin
        align_phase(1'b1);
        start_edge = state.edge_count;
        target     = start_edge + delay + offset;
        frames     = monitor.frames_total;
        fork
          axi.write(REG_FRAMES_SENT, $urandom(), 4'($urandom()), status);
          begin
            while (state.edge_count < target - 1)
              @(state.falling);
            bus.frame_ready = 1'b1;
            @(state.falling);
            bus.frame_ready = 1'b0;
          end
        join
        if (axi.write_clk_edge != start_edge + delay || monitor.frames_total != frames + 1)
          state.fail($sformatf("clear collision setup: write at %0d (wanted %0d), %0d frames moved",
                               axi.write_clk_edge, start_edge + delay,
                               monitor.frames_total - frames));
        cycles(6);
        reg_read(REG_FRAMES_SENT, data);
        results.push_back(data);
        state.model.frames_sent = data;
        reg_write(REG_FRAMES_SENT, 32'h0, 4'h0);
      end
      first_counted = -99;
      foreach (results[i])
        if (first_counted == -99 && results[i] != 0)
          first_counted = i - 3;
      foreach (results[i])
        if (results[i] != ((i - 3 >= first_counted && first_counted != -99) ? 1 : 0))
          state.fail($sformatf("FRAMES_SENT after clears around a frame: %p", results));
      if (first_counted == -99 || first_counted == -3 || (delay + first_counted - 1) % 2 != 0)
        state.fail($sformatf("clear and increment in one cycle: FRAMES_SENT %p for frames at offsets -3 to 4 from the write",
                             results));
      $display("NOTE counter clear acts %0d clk edges after the write transfer",
               first_counted - 1);
      manual_ready = 1'b0;
      drain(6000);
      auto_readout = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Scripted AXI requests
    // ------------------------------------------------------------------------

    function axi_request_t write_request(logic [7:0] address, logic [31:0] data,
                                         logic [3:0] strobe, int address_wait = 0,
                                         int data_wait = 0);
      axi_request_t request;
      request.write        = 1'b1;
      request.address      = address;
      request.data         = data;
      request.strobe       = strobe;
      request.address_wait = address_wait;
      request.data_wait    = data_wait;
      return request;
    endfunction

    function axi_request_t read_request(logic [7:0] address, int address_wait = 0);
      axi_request_t request;
      request.write        = 1'b0;
      request.address      = address;
      request.data         = '0;
      request.strobe       = '0;
      request.address_wait = address_wait;
      request.data_wait    = 0;
      return request;
    endfunction

    task run_script(string what, axi_request_t requests[$], int bready_hold, int rready_hold,
                    output int write_edges[$], output int read_edges[$],
                    output logic [31:0] read_data[$]);
      int status;
      axi.run_requests(requests, bready_hold, rready_hold, write_edges, read_edges, read_data,
                       status);
      if (status != 0)
        state.fail($sformatf("%s: scripted requests ended with status %0d", what, status));
    endtask

    function void expect_spacing(string what, int edges[$], int spacing);
      for (int i = 1; i < edges.size(); i++)
        if (edges[i] - edges[i - 1] != spacing)
          state.fail($sformatf("%s: transfers at axi edges %p, expected %0d apart", what, edges,
                               spacing));
    endfunction

    function void expect_data(string what, logic [31:0] data[$], int index, logic [31:0] want);
      if (index >= data.size())
        state.fail($sformatf("%s: read %0d missing", what, index));
      else if (data[index] !== want)
        state.fail($sformatf("%s: read %0d gave 0x%08h, expected 0x%08h", what, index,
                             data[index], want));
    endfunction

    // Write CONTROL and read CHIP_ID, CONTROL and EVT_SENT from the first
    // axi_clk cycle after a reset input rises. After an AXI reset the read
    // of CONTROL meets the write at one edge, otherwise it is accepted one
    // edge ahead of it, and either way it returns the old value.
    task first_cycle_access(string what, logic [31:0] old_control, bit axi_was_reset);
      axi_request_t requests[$];
      int           write_edges[$];
      int           read_edges[$];
      logic [31:0]  data[$];
      logic [31:0]  events_sent;
      events_sent = state.model.read_value(REG_EVT_SENT);
      requests.push_back(write_request(REG_CONTROL, 32'h0000_0105, 4'b0011));
      requests.push_back(read_request(REG_CONTROL));
      requests.push_back(read_request(REG_CHIP_ID));
      requests.push_back(read_request(REG_EVT_SENT));
      run_script(what, requests, 0, 0, write_edges, read_edges, data);
      if (write_edges.size() == 1 && read_edges.size() > 0 &&
          read_edges[0] != write_edges[0] - (axi_was_reset ? 0 : 1))
        state.fail($sformatf("%s: first read at axi edge %0d, write at %0d", what,
                             read_edges[0], write_edges[0]));
      expect_data(what, data, 0, old_control);
      expect_data(what, data, 1, CHIP_ID_VALUE);
      expect_data(what, data, 2, events_sent);
      reg_expect(REG_CONTROL, 32'h0000_0105, what);
      reg_write(REG_CONTROL, 32'h0000_000F, 4'b0011);
    endtask

    task axi_directed();
      axi_request_t requests[$];
      int           write_edges[$];
      int           read_edges[$];
      logic [31:0]  data[$];
      logic [31:0]  value;
      logic [31:0]  control;
      auto_readout = 1'b1;
      wait_sources(6000);
      drain(6000);
      raw_uncertain(1'b1);

      // Each arrival order with gaps of 0 to 3 cycles
      for (int gap = 0; gap <= 3; gap++)
        for (int order = 0; order < 2; order++) begin
          value = {23'h0, 1'(order), 4'h0, 4'(gap * 2 + order)};
          requests.delete();
          requests.push_back(write_request(REG_CONTROL, value, 4'b0011, order ? gap : 0,
                                           order ? 0 : gap));
          run_script("arrival order", requests, 0, 0, write_edges, read_edges, data);
          reg_expect(REG_CONTROL, value, $sformatf("%s first, gap %0d",
                                                   order ? "data" : "address", gap));
        end

      // Back-to-back writes and reads, every second edge with the readies high
      requests.delete();
      for (int i = 0; i < 4; i++)
        requests.push_back(write_request(REG_CONTROL, 32'h0000_0100 | 32'(i + 9), 4'b0011));
      run_script("back-to-back writes", requests, 0, 0, write_edges, read_edges, data);
      expect_spacing("back-to-back writes", write_edges, 2);
      requests.delete();
      requests.push_back(read_request(REG_CONTROL));
      requests.push_back(read_request(REG_CHIP_ID));
      requests.push_back(read_request(8'h30));
      requests.push_back(read_request(REG_CONTROL));
      run_script("back-to-back reads", requests, 0, 0, write_edges, read_edges, data);
      expect_spacing("back-to-back reads", read_edges, 2);
      expect_data("back-to-back reads", data, 0, 32'h0000_010C);
      expect_data("back-to-back reads", data, 1, CHIP_ID_VALUE);
      expect_data("back-to-back reads", data, 2, 32'h0);
      expect_data("back-to-back reads", data, 3, 32'h0000_010C);

      // Responses held for several cycles while the next requests wait
      for (int hold = 1; hold <= 5; hold += 2) begin
        requests.delete();
        for (int i = 0; i < 3; i++)
          requests.push_back(write_request(REG_CONTROL, 32'(hold * 3 + i), 4'b0011));
        run_script("bready held low", requests, hold, 0, write_edges, read_edges, data);
        expect_spacing($sformatf("bready held low %0d cycles", hold), write_edges, hold + 2);
        requests.delete();
        repeat (3)
          requests.push_back(read_request(REG_CONTROL));
        run_script("rready held low", requests, 0, hold, write_edges, read_edges, data);
        expect_spacing($sformatf("rready held low %0d cycles", hold), read_edges, hold + 2);
        for (int i = 0; i < 3; i++)
          expect_data("rready held low", data, i, 32'(hold * 3 + 2) & 32'h0000_010F);
      end

      // Writes and reads in flight together; a read of CONTROL returns the
      // value of the last write accepted at an earlier edge
      for (int hold = 0; hold <= 3; hold++) begin
        control = state.model.read_value(REG_CONTROL);
        requests.delete();
        requests.push_back(write_request(REG_CONTROL, 32'h0000_0003, 4'b0011, 0, hold));
        requests.push_back(read_request(REG_CONTROL));
        requests.push_back(read_request(REG_CHIP_ID, hold));
        requests.push_back(write_request(REG_EVT_SENT, $urandom(), 4'($urandom())));
        requests.push_back(read_request(REG_CONTROL));
        requests.push_back(write_request(REG_CONTROL, 32'h0000_010A, 4'b0011, hold));
        requests.push_back(read_request(REG_CONTROL));
        requests.push_back(read_request(REG_CONTROL, 1));
        run_script("writes and reads together", requests, hold, 3 - hold, write_edges,
                   read_edges, data);
        if (write_edges.size() == 3 && read_edges.size() == 5 && data.size() == 5) begin
          for (int i = 0; i < 5; i++) begin
            if (i == 1) begin
              expect_data("writes and reads together", data, i, CHIP_ID_VALUE);
              continue;
            end
            value = control;
            if (write_edges[0] < read_edges[i])
              value = 32'h0000_0003;
            if (write_edges[2] < read_edges[i])
              value = 32'h0000_010A;
            expect_data($sformatf("writes and reads together, hold %0d", hold), data, i, value);
          end
        end
      end
      reg_expect(REG_CONTROL, 32'h0000_010A, "after writes and reads together");
      reg_write(REG_CONTROL, 32'h0000_000F, 4'b0011);
      reg_expect(REG_EVT_SENT, 32'h0, "after its clear");

      // Accesses from the first cycle after each reset, in both phases
      // An event is sent first so that the AXI reset meets a counter that is
      // not zero; after a core reset the restart discards the first event
      for (int phase = 0; phase < 2; phase++) begin
        send_uniform(1, 2);
        send_uniform(1, 2);
        wait_sources(3000);
        drain(3000);
        align_phase(1'(phase));
        axi_reset(8);
        first_cycle_access($sformatf("after AXI reset, phase %0d", phase), CONTROL_RESET, 1'b1);
        reg_write(REG_CONTROL, 32'h0000_0005, 4'b0001);
        align_phase(1'(phase));
        core_reset(4);
        first_cycle_access($sformatf("after core reset, phase %0d", phase), 32'h0000_0005, 1'b0);
        reg_write(REG_CONTROL, 32'h0000_0107, 4'b0011);
        align_phase(1'(phase));
        fork
          core_reset(4);
          axi_reset(8);
        join
        first_cycle_access($sformatf("after both resets, phase %0d", phase), CONTROL_RESET, 1'b1);
      end
      check_counters();
      raw_uncertain(1'b0);

      // Counters count again after the resets and clear by any write
      send_uniform(2, 3);
      send_uniform(1, 2);
      wait_sources(3000);
      drain(3000);
      check_counters();
      reg_write(REG_FRAMES_SENT, 32'hFFFF_FFFF, 4'hF);
      reg_write(REG_EVT_SENT, 32'h0, 4'h0);
      check_counters();
    endtask

    task test_axi();
      logic [7:0] unmapped [9] = '{8'h0C, 8'h30, 8'h34, 8'h3C, 8'h40, 8'h7C, 8'h80, 8'hC4, 8'hFC};
      start(6'($urandom()));

      // Reset values, unmapped addresses and address bits 1 and 0
      reg_expect(REG_CHIP_ID, CHIP_ID_VALUE, "CHIP_ID");
      reg_expect(REG_CONTROL, CONTROL_RESET, "CONTROL");
      reg_expect(REG_STATUS, 32'h0, "STATUS before alignment");
      for (int address = 'h10; address <= 'h2C; address += 4)
        reg_expect(8'(address), 32'h0, "counter reset value");
      foreach (unmapped[i])
        reg_expect(unmapped[i], 32'h0, "unmapped");
      reg_expect(8'h01, CHIP_ID_VALUE, "CHIP_ID at 0x01");
      reg_expect(8'h02, CHIP_ID_VALUE, "CHIP_ID at 0x02");
      reg_expect(8'h03, CHIP_ID_VALUE, "CHIP_ID at 0x03");
      reg_expect(8'h06, CONTROL_RESET, "CONTROL at 0x06");

      // Byte strobes of CONTROL
      reg_write(REG_CONTROL, 32'h0000_0105, 4'b0001);
      reg_expect(REG_CONTROL, 32'h0000_0005, "LANE_EN alone");
      reg_write(REG_CONTROL, 32'hFFFF_FFFF, 4'b0010);
      reg_expect(REG_CONTROL, 32'h0000_0105, "FORCE_RAW alone");
      reg_write(REG_CONTROL, 32'h0000_0000, 4'b1100);
      reg_expect(REG_CONTROL, 32'h0000_0105, "upper strobes");
      reg_write(REG_CONTROL, 32'h0000_0000, 4'b0000);
      reg_expect(REG_CONTROL, 32'h0000_0105, "no strobe");
      reg_write(REG_CONTROL, 32'hFFFF_FFFF, 4'b1111);
      reg_expect(REG_CONTROL, 32'h0000_010F, "unused bits");
      reg_write(8'h07, 32'h0000_0000, 4'b0010);
      reg_expect(REG_CONTROL, 32'h0000_000F, "written at 0x07");

      // Address and data valids rising apart
      for (int lead = -3; lead <= 3; lead++) begin
        axi.address_lead = lead;
        reg_write(REG_CONTROL, 32'h0000_0100 | 32'(lead & 15), 4'b0011);
        reg_expect(REG_CONTROL, 32'h0000_0100 | 32'(lead & 15), "with valids apart");
      end
      axi.address_lead = 0;
      reg_write(REG_CONTROL, 32'h0000_000F, 4'b0011);

      // Read-only and unmapped writes are ignored
      reg_write(REG_CHIP_ID, 32'h0, 4'hF);
      reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF);
      foreach (unmapped[i])
        reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF);
      reg_expect(REG_CHIP_ID, CHIP_ID_VALUE, "after a write");
      reg_expect(REG_STATUS, 32'h0, "after a write");
      reg_expect(REG_CONTROL, CONTROL_RESET, "after unmapped writes");
      foreach (unmapped[i])
        reg_expect(unmapped[i], 32'h0, "unmapped after a write");
      same_cycle_access();

      // Every counter with a distinct value, read with slow responses
      axi.response_delay_max = 3;
      auto_readout = 1'b1;
      send_counts('{257, 0, 1, 257, 130, 129, 259, 1}, 1);
      send_uniform(2, 3);
      wait_sources(6000);
      drain(8000);
      auto_readout = 1'b0;
      plain_events(3);
      wait_closed(6'(port_tag[0] - 1), 3000);
      request(6'(port_tag[0] - 2));
      request(6'(port_tag[0] - 3));
      drain(3000);
      check_counters();
      state.model.closed_tags.delete();

      // Any write clears a counter, whatever its data and strobes
      for (int address = 'h10; address <= 'h2C; address += 4) begin
        reg_write(8'(address), $urandom(), 4'(address / 4));
        check_counters();
      end
      axi.response_delay_max = 0;
      auto_readout = 1'b1;
      send_uniform(2, 3);
      wait_sources(3000);
      drain(3000);
      clear_collision();
      axi_directed();
      send_uniform(2, 3);
    endtask
  endclass

endpackage
