// ============================================================================
// tb_env.sv  Bench environment, stimulus and common steps
// ============================================================================

`timescale 1ns/1ps

package warrigal_tb_env;

  import warrigal_model::*;
  import warrigal_tb_drivers::*;
  import warrigal_tb_checks::*;

  class bench_env;
    bench_pins    bus;
    column_source sources [PORTS];
    axi_master    axi;
    frame_checker parser;
    bench_monitor monitor;

    // Stimulus knobs
    int          stall_pct;
    bit          manual_ready;
    bit          manual_request;
    bit          auto_readout;
    int          auto_gap_pct;
    int          auto_limit;
    logic [5:0]  request_queue[$];
    logic [5:0]  port_tag [PORTS];
    int          address_mode;

    // Auto readout bookkeeping, restarted by every core reset
    int          auto_issued;
    int          auto_done_base;
    int          auto_reset_seen;

    function new();
      state    = new();
      pins     = new();
      this.bus = pins;
      for (int port = 0; port < PORTS; port++)
        sources[port] = new(bus, port);
      axi      = new(bus);
      parser   = new();
      monitor  = new(bus, sources, parser);
      monitor_instance = monitor;
      if (gates == null)
        gates = new(parser);
      stall_pct      = 0;
      manual_ready   = 1'b0;
      manual_request = 1'b0;
      auto_readout   = 1'b0;
      auto_gap_pct   = 0;
      auto_limit     = 8;
      address_mode   = 0;
      auto_issued    = 0;
      auto_done_base = 0;
      auto_reset_seen = 0;
    endfunction

    // ========================================================================
    // Processes and pins
    // ========================================================================

    function void idle_pins();
      bus.test_mode     = 1'b0;
      bus.scan_en       = 1'b0;
      bus.scan_in       = '0;
      bus.rdo_valid     = 1'b0;
      bus.rdo_tag       = '0;
      bus.frame_ready   = 1'b1;
      bus.col_valid     = '0;
      foreach (bus.col_data[port])
        bus.col_data[port] = '0;
      axi.idle_write();
      axi.idle_read();
    endfunction

    // Random values on every functional input before the first reset, with
    // both resets released so that the start state is whatever they leave
    task random_start(int cycles);
      bus.rst_n         = 1'b1;
      bus.s_axi_aresetn = 1'b1;
      repeat (cycles) begin
        @(state.falling);
        foreach (sources[port])
          sources[port].junk();
        axi.junk();
        bus.rdo_valid   = 1'($urandom());
        bus.rdo_tag     = 6'($urandom());
        bus.frame_ready = 1'($urandom());
      end
      bus.rdo_valid = 1'b0;
      axi.idle_write();
      axi.idle_read();
    endtask

    task start_processes();
      fork
        drive_loop();
      join_none
    endtask

    // Everything the bench drives at the falling edge, except resets and AXI
    task drive_loop();
      forever begin
        @(state.falling);
        foreach (sources[port])
          sources[port].step();
        if (!manual_ready)
          bus.frame_ready = $urandom_range(99) >= stall_pct;
        if (!manual_request)
          drive_request();
      end
    endtask

    function int auto_outstanding();
      if (auto_reset_seen != state.core_reset_count) begin
        auto_reset_seen = state.core_reset_count;
        auto_issued     = 0;
        auto_done_base  = parser.events_done;
      end
      return auto_issued - (parser.events_done - auto_done_base);
    endfunction

    function void drive_request();
      bus.rdo_valid = 1'b0;
      bus.rdo_tag   = 6'($urandom());
      if (request_queue.size() > 0) begin
        bus.rdo_valid = 1'b1;
        bus.rdo_tag   = request_queue.pop_front();
      end else if (auto_readout && state.model.closed_tags.size() > 0 &&
                   auto_outstanding() < auto_limit && $urandom_range(99) >= auto_gap_pct) begin
        bus.rdo_valid = 1'b1;
        bus.rdo_tag   = state.model.closed_tags.pop_front();
        auto_issued++;
      end
    endfunction

    task cycles(int count);
      repeat (count)
        @(state.falling);
    endtask

    // Falling edge that follows an axi_clk edge (phase 1) or precedes one
    task align_phase(bit phase);
      do
        @(state.falling);
      while (state.axi_edge_now != phase);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task core_reset(int length);
      bus.rst_n = 1'b0;
      cycles(length);
      bus.rst_n = 1'b1;
    endtask

    task axi_reset(int length);
      bus.s_axi_aresetn = 1'b0;
      cycles(length);
      bus.s_axi_aresetn = 1'b1;
    endtask

    // Both resets at their minimum lengths, rst_n 4 and s_axi_aresetn 8 cycles
    task both_resets();
      fork
        core_reset(4);
        axi_reset(8);
      join
      cycles(4);
    endtask

    // Random start, both resets, then a partial event on every port so that
    // the restart has something to discard
    task start(logic [5:0] first_tag);
      idle_pins();
      random_start(6);
      idle_pins();
      start_processes();
      both_resets();
      preamble(first_tag);
    endtask

    function void preamble(logic [5:0] first_tag);
      logic [15:0] maps[$];
      for (int port = 0; port < PORTS; port++) begin
        port_tag[port] = 6'(first_tag - 1);
        maps.delete();
        repeat ($urandom_range(2))
          maps.push_back(random_map(4));
        push_port(port, maps, 1'b0);
      end
    endfunction

    // ========================================================================
    // Stimulus
    // ========================================================================

    function logic [15:0] random_map(int max_hits);
      logic [15:0] map;
      int          hits;
      hits = $urandom_range(max_hits < 1 ? 1 : max_hits, 1);
      map  = '0;
      while ($countones(map) < hits)
        map[$urandom_range(15)] = 1'b1;
      return map;
    endfunction

    // Ascending addresses by mode: 0 spread, 1 narrow (ties across ports),
    // 2 even port below odd port, 3 odd port below even port
    function void make_addresses(int port, int count, output logic [12:0] addresses[$]);
      int address;
      int step;
      addresses.delete();
      case (address_mode)
        1:       begin address = $urandom_range(3);   step = 2;  end
        2:       begin address = (port % 2 == 0) ? $urandom_range(100) : 4096;  step = 12; end
        3:       begin address = (port % 2 == 1) ? $urandom_range(100) : 4096;  step = 12; end
        default: begin address = $urandom_range(200); step = 24; end
      endcase
      if (count > 0 && step * count > 4000)
        step = 4000 / count;
      if (step < 1)
        step = 1;
      for (int i = 0; i < count; i++) begin
        addresses.push_back(13'(address));
        address = address + 1 + $urandom_range(step - 1);
      end
    endfunction

    // One port's part of the next event: the maps in ascending address, the
    // last with end-of-event, or a zero-map end-of-event record after them
    function void build_port(int port, logic [15:0] maps[$], bit zero_end,
                             output record_t records[$]);
      logic [12:0] addresses[$];
      bit          separate_end;
      records.delete();
      separate_end = zero_end || maps.size() == 0 || maps[maps.size() - 1] == 0;
      make_addresses(port, maps.size() + 1, addresses);
      for (int i = 0; i < maps.size(); i++)
        records.push_back(make_record(port_tag[port], addresses[i], maps[i],
                                      !separate_end && i == maps.size() - 1));
      if (separate_end)
        records.push_back(make_record(port_tag[port], addresses[maps.size()], 16'h0, 1'b1));
      port_tag[port] = 6'(port_tag[port] + 1);
    endfunction

    function void push_port(int port, logic [15:0] maps[$], bit zero_end);
      record_t records[$];
      build_port(port, maps, zero_end, records);
      foreach (records[i])
        sources[port].push(records[i]);
    endfunction

    function void push_records(int port, record_t records[$]);
      foreach (records[i])
        sources[port].push(records[i]);
    endfunction

    // Force-raw may change under the events in flight, so their fields may
    // carry either code
    function void raw_uncertain(bit on);
      state.model.raw_uncertain = on;
      if (!on)
        return;
      foreach (state.model.expected[i])
        state.model.expected[i].raw_either = 1'b1;
      if (parser.current != null)
        parser.current.raw_either = 1'b1;
    endfunction

    // Every port with the given number of records with hits
    function void send_counts(int counts [PORTS], int max_hits, int zero_pct = 0);
      logic [15:0] maps[$];
      for (int port = 0; port < PORTS; port++) begin
        maps.delete();
        for (int i = 0; i < counts[port]; i++) begin
          if ($urandom_range(99) < zero_pct)
            maps.push_back(16'h0);
          maps.push_back(random_map(max_hits));
        end
        push_port(port, maps, $urandom_range(99) < zero_pct);
      end
    endfunction

    function void send_random(int max_records, int max_hits, int empty_pct, int zero_pct);
      int counts [PORTS];
      foreach (counts[port])
        counts[port] = ($urandom_range(99) < empty_pct) ? 0 : $urandom_range(max_records, 1);
      send_counts(counts, max_hits, zero_pct);
    endfunction

    function void send_uniform(int count, int max_hits);
      int counts [PORTS];
      foreach (counts[port])
        counts[port] = count;
      send_counts(counts, max_hits);
    endfunction

    function void set_gaps(int gap_pct);
      foreach (sources[port])
        sources[port].gap_pct = gap_pct;
    endfunction

    function void pause_ports(bit [PORTS-1:0] mask, bit paused);
      foreach (sources[port])
        if (mask[port])
          sources[port].paused = paused;
    endfunction

    function bit sources_idle();
      foreach (sources[port])
        if (!sources[port].idle())
          return 1'b0;
      return 1'b1;
    endfunction

    // ========================================================================
    // Readout and waits
    // ========================================================================

    function void request(logic [5:0] tag);
      request_queue.push_back(tag);
    endfunction

    // Wait until the given condition holds, failing after the timeout
    task wait_sources(int timeout);
      int waited;
      waited = 0;
      while (!sources_idle()) begin
        cycles(1);
        if (++waited > timeout) begin
          state.fail($sformatf("column sources did not drain: %0d %0d %0d %0d %0d %0d %0d %0d records left, ready %b, %0d events held, %0d queued requests",
                               sources[0].pending(), sources[1].pending(), sources[2].pending(),
                               sources[3].pending(), sources[4].pending(), sources[5].pending(),
                               sources[6].pending(), sources[7].pending(), bus.col_ready,
                               state.model.held_events(), state.model.requests.size()));
          return;
        end
      end
    endtask

    // Everything sent has been taken, released and parsed, and the frame
    // port has been quiet for a while
    task drain(int timeout);
      int waited;
      int quiet;
      waited = 0;
      quiet  = 0;
      while (quiet < 16) begin
        cycles(1);
        if (sources_idle() && request_queue.size() == 0 && state.model.expected.size() == 0 &&
            parser.idle() && (!auto_readout || state.model.closed_tags.size() == 0) &&
            bus.frame_valid !== 1'b1)
          quiet++;
        else
          quiet = 0;
        if (++waited > timeout) begin
          state.fail($sformatf("no drain: sources idle %0d, expected events %0d, closed not requested %0d, parser idle %0d, model requests %0d",
                               sources_idle(), state.model.expected.size(),
                               state.model.closed_tags.size(), parser.idle(),
                               state.model.requests.size()));
          return;
        end
      end
    endtask

    // ========================================================================
    // Registers
    // ========================================================================

    task reg_read(logic [7:0] address, output logic [31:0] data);
      int status;
      axi.read(address, data, status);
      if (status != 0)
        state.fail($sformatf("read of 0x%02h ended with status %0d", address, status));
    endtask

    task reg_expect(logic [7:0] address, logic [31:0] want, string what = "");
      logic [31:0] data;
      reg_read(address, data);
      if (data !== want)
        state.fail($sformatf("register 0x%02h %s reads 0x%08h, expected 0x%08h", address, what,
                             data, want));
    endtask

    task reg_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      int status;
      axi.write(address, data, strobe, status);
      if (status != 0)
        state.fail($sformatf("write of 0x%02h ended with status %0d", address, status));
    endtask

    task check_counters();
      for (int address = 'h10; address <= 'h2C; address += 4)
        reg_expect(8'(address), state.model.read_value(8'(address)), "counter");
      reg_expect(REG_STATUS, state.model.read_value(REG_STATUS), "STATUS");
      reg_expect(REG_CONTROL, state.model.read_value(REG_CONTROL), "CONTROL");
    endtask

    task clear_counters();
      for (int address = 'h10; address <= 'h2C; address += 4)
        reg_write(8'(address), 32'h0, 4'h0);
    endtask

    // ========================================================================
    // End of a run
    // ========================================================================

    task finish();
      drain(20000);
      check_counters();
      cycles(4);
      gates.report();
      $display("NOTE cycles %0d, frames %0d, events %0d, fields %0d, requests %0d (%0d ignored in reset)",
               state.edge_count, monitor.frames_total, parser.events_done, parser.fields_done,
               monitor.requests_taken, monitor.requests_ignored);
      if (state.total_errors() == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("NOTE %0d errors", state.total_errors());
        $display("BENCH FAIL");
      end
      $finish;
    endtask
  endclass

endpackage
