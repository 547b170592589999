// ============================================================================
// low_power_lockstep_run.sv  Stimulus of the released-against-patched bench
// ============================================================================

`timescale 1ns/1ps

package low_power_lockstep;

  import warrigal_model::*;
  import warrigal_tb_drivers::*;
  import warrigal_tb_checks::*;
  import warrigal_tb_env::*;
  import warrigal_tb_workload::*;

  class lockstep_run extends workload_test;
    int enable_writes;
    int raw_writes;
    int clear_writes;
    int register_sweeps;
    int core_resets;
    int axi_resets;
    int both_resets_count;
    int first_cycle_accesses;
    int first_cycle_columns;
    int queue_fills;
    int queue_refills;
    int queue_late_lanes;
    int queue_events;

    function new();
      super.new();
      enable_writes        = 0;
      raw_writes           = 0;
      clear_writes         = 0;
      register_sweeps      = 0;
      core_resets          = 0;
      axi_resets           = 0;
      both_resets_count    = 0;
      first_cycle_accesses = 0;
      first_cycle_columns  = 0;
      queue_fills          = 0;
      queue_refills        = 0;
      queue_late_lanes     = 0;
      queue_events         = 0;
    endfunction

    // The workload's phases, then random traffic and resets in mid-traffic
    task run_all(int random_events, int reset_rounds);
      start(6'($urandom()));
      auto_readout = 1'b1;
      sparse_phase();
      link_phase();
      latency_probes();
      large_phase();
      mixed_phase();
      drain(20000);
      check_counters();
      $display("NOTE lockstep workload traffic done at cycle %0d", state.edge_count);

      full_queue_phase();
      $display("NOTE lockstep request queue phase done at cycle %0d", state.edge_count);

      random_phase(random_events);
      $display("NOTE lockstep random traffic done at cycle %0d", state.edge_count);

      reset_phase(reset_rounds);
      $display("NOTE lockstep resets done at cycle %0d", state.edge_count);

      sweep_registers();
      cycles(20);
    endtask

    // ========================================================================
    // Register accesses
    // ========================================================================

    // Every register, the unused word and an unmapped address
    task sweep_registers();
      logic [31:0] data;
      for (int address = 'h00; address <= 'h34; address += 4)
        reg_read(8'(address), data);
      reg_read(8'hFC, data);
      register_sweeps++;
    endtask

    // Force-raw may reach records already in the encoder, so the events in
    // flight accept either code meanwhile
    task write_force_raw(bit on);
      raw_uncertain(1'b1);
      reg_write(REG_CONTROL, {23'h0, on, 8'h00}, 4'b0010);
      cycles(8);
      raw_uncertain(1'b0);
      raw_writes++;
    endtask

    // The lane's ports are held and their presented records taken first, so
    // that no close of the lane comes near the write and the model knows
    // which event takes the new enable
    task write_lane_enable(int lane, bit on);
      bit [PORTS-1:0] held;
      logic [3:0]     lanes;
      int             waited;
      held = '0;
      held[2 * lane]     = 1'b1;
      held[2 * lane + 1] = 1'b1;
      pause_ports(held, 1'b1);
      waited = 0;
      while ((sources[2 * lane].presenting || sources[2 * lane + 1].presenting) && waited < 400) begin
        cycles(1);
        waited++;
      end
      cycles(12);
      if (!sources[2 * lane].presenting && !sources[2 * lane + 1].presenting) begin
        lanes       = state.model.lane_en;
        lanes[lane] = on;
        reg_write(REG_CONTROL, {28'h0, lanes}, 4'b0001);
        enable_writes++;
        cycles(4);
      end
      pause_ports(held, 1'b0);
    endtask

    task all_lanes_on();
      for (int lane = 0; lane < LANES; lane++)
        if (!state.model.lane_en[lane])
          write_lane_enable(lane, 1'b1);
    endtask

    // A clear acts two clk edges after its write, while the model clears at
    // the write and counts events at the ports' close, so a clear in traffic
    // leaves the model's count uncertain until every counter is cleared in a
    // quiet cycle at the end of the phase
    task clear_one_counter();
      reg_write(8'(8'h10 + 4 * $urandom_range(7)), $urandom(), 4'($urandom()));
      clear_writes++;
    endtask

    // ========================================================================
    // Request queue held full
    // ========================================================================

    // The ports of one lane start a while after the others in half of the
    // events, so that the head is closed in three lanes only for that time
    task send_queue_event();
      logic [15:0] maps[$];
      int          late;
      late = ($urandom_range(1) == 0) ? $urandom_range(LANES - 1) : -1;
      for (int port = 0; port < PORTS; port++) begin
        if (port / 2 == late)
          continue;
        maps.delete();
        repeat ($urandom_range(3))
          maps.push_back(random_map(6));
        push_port(port, maps, $urandom_range(9) == 0);
      end
      if (late >= 0) begin
        cycles($urandom_range(40, 10));
        for (int port = 2 * late; port < 2 * late + 2; port++) begin
          maps.delete();
          repeat ($urandom_range(3))
            maps.push_back(random_map(6));
          push_port(port, maps, 1'b0);
        end
        queue_late_lanes++;
      end
      queue_events++;
    endtask

    // Requests are taken two edges after the bench drives them
    task send_queue_request(logic [5:0] tag);
      request(tag);
      while (request_queue.size() > 0)
        cycles(1);
      cycles(3);
    endtask

    // Requests for events not yet sent fill the queue to 16. Each release
    // then leaves 15, and the next request goes into the place just behind
    // the oldest one. Sixteen refills write every place in that state, so
    // each even place is written while the odd place of its pair holds the
    // oldest request, wherever the queue stood at the start.
    task full_queue_phase();
      logic [5:0] head;
      int         released;
      int         waited;
      auto_readout = 1'b0;
      stall_pct    = $urandom_range(20);
      set_gaps($urandom_range(20));
      if (state.model.held_events() != 0 || state.model.requests.size() != 0)
        state.fail($sformatf("request queue phase starts with %0d events held and %0d requests queued",
                             state.model.held_events(), state.model.requests.size()));
      head     = port_tag[0];
      released = parser.events_done;

      // Fill
      for (int i = 0; i < REQUEST_QUEUE; i++)
        send_queue_request(6'(head + i));
      if (state.model.requests.size() != REQUEST_QUEUE)
        state.fail($sformatf("%0d requests queued after the fill, expected %0d",
                             state.model.requests.size(), REQUEST_QUEUE));
      queue_fills++;

      // One event out, one request in
      for (int i = 0; i < REQUEST_QUEUE; i++) begin
        send_queue_event();
        waited = 0;
        while (parser.events_done < released + i + 1 && waited < 2000) begin
          cycles(1);
          waited++;
        end
        if (parser.events_done < released + i + 1) begin
          state.fail($sformatf("event %0d not released with the request queue full",
                               6'(head + i)));
          break;
        end
        if (state.model.requests.size() != REQUEST_QUEUE - 1)
          state.fail($sformatf("%0d requests queued after the release of event %0d, expected %0d",
                               state.model.requests.size(), 6'(head + i), REQUEST_QUEUE - 1));
        send_queue_request(6'(head + REQUEST_QUEUE + i));
        queue_refills++;
      end

      // The last 16 events behind the queued requests
      repeat (REQUEST_QUEUE)
        send_queue_event();
      wait_sources(4000);
      drain(6000);

      // Every event released once, in tag order
      if (parser.events_done != released + 2 * REQUEST_QUEUE)
        state.fail($sformatf("%0d events sent out for %0d requests", parser.events_done - released,
                             2 * REQUEST_QUEUE));
      else
        for (int i = 0; i < 2 * REQUEST_QUEUE; i++)
          if (parser.finished[parser.finished.size() - 2 * REQUEST_QUEUE + i].tag != 6'(head + i))
            state.fail($sformatf("event %0d of the request queue phase has tag %0d, expected %0d", i,
                                 parser.finished[parser.finished.size() - 2 * REQUEST_QUEUE + i].tag,
                                 6'(head + i)));
      stall_pct = 0;
      set_gaps(0);
      state.model.closed_tags.delete();
      auto_readout = 1'b1;
      check_counters();
    endtask

    // ========================================================================
    // Random traffic
    // ========================================================================

    task random_phase(int events);
      auto_readout = 1'b1;
      auto_gap_pct = $urandom_range(50);
      stall_pct    = $urandom_range(10, 50);
      axi.response_delay_max = 3;
      for (int i = 0; i < events; i++) begin
        address_mode = $urandom_range(3);
        set_gaps($urandom_range(70));
        if ($urandom_range(19) == 0)
          stall_pct = $urandom_range(80);
        case ($urandom_range(9))
          0:       send_counts('{0, 0, 0, 0, 0, 0, 0, 0}, 1);
          1:       send_uniform($urandom_range(12, 4), 2);
          2:       send_random(2, 16, 30, 30);
          default: send_random(5, 6, 25, 15);
        endcase
        case ($urandom_range(7))
          0:       sweep_registers();
          1:       write_force_raw(1'($urandom()));
          2:       write_lane_enable($urandom_range(LANES - 1), $urandom_range(3) != 0);
          3:       clear_one_counter();
          default: cycles($urandom_range(40));
        endcase
        if ($urandom_range(9) == 0)
          wait_sources(6000);
      end
      all_lanes_on();
      write_force_raw(1'b0);
      stall_pct = 0;
      set_gaps(0);
      drain(20000);
      clear_counters();
      check_counters();
    endtask

    // ========================================================================
    // Resets in mid-traffic
    // ========================================================================

    // Valid on every kind of port in the first cycle after a reset input
    // rises: the ports present records, a readout request, an AXI write and
    // an AXI read. The call comes in the falling-edge step that released
    // the reset, before the inputs are applied.
    task first_cycle_access();
      bit          write_done;
      bit          read_done;
      bit          response_done;
      bit          data_done;
      bit          raw;
      int          waited;
      axi_sample_t sample;
      logic [7:0]  read_address;
      int          accepted_before [PORTS];
      manual_request = 1'b1;
      bus.rdo_valid  = 1'b1;
      bus.rdo_tag    = (state.model.closed_tags.size() > 0) ? state.model.closed_tags.pop_front()
                                                            : 6'($urandom());
      raw = 1'($urandom());
      raw_uncertain(1'b1);
      if ($urandom_range(1) == 0) begin
        bus.awaddr = REG_CONTROL;
        bus.wdata  = {23'h0, raw, 8'h0F};
        bus.wstrb  = 4'b0011;
      end else begin
        bus.awaddr = 8'(8'h10 + 4 * $urandom_range(7));
        bus.wdata  = $urandom();
        bus.wstrb  = 4'($urandom());
      end
      read_address = 8'(4 * $urandom_range(13));
      bus.awvalid  = 1'b1;
      bus.wvalid   = 1'b1;
      bus.arvalid  = 1'b1;
      bus.araddr   = read_address;
      first_cycle_accesses++;
      foreach (sources[port])
        accepted_before[port] = sources[port].accepted_count;

      // The read can be accepted at the first edge, so every axi_clk edge
      // from there on is judged, the first one included
      @(state.falling);
      bus.rdo_valid  = 1'b0;
      manual_request = 1'b0;
      foreach (sources[port])
        if (sources[port].accepted_count != accepted_before[port])
          first_cycle_columns++;

      write_done    = 1'b0;
      read_done     = 1'b0;
      response_done = 1'b0;
      data_done     = 1'b0;
      waited        = 0;
      while (!(response_done && data_done)) begin
        if (state.axi_edge_now) begin
          sample = state.axi_sample;
          if (!write_done && sample.awvalid && sample.awready && sample.wvalid && sample.wready) begin
            write_done  = 1'b1;
            bus.awvalid = 1'b0;
            bus.wvalid  = 1'b0;
            bus.bready  = 1'b1;
          end else if (write_done && sample.bvalid && sample.bready) begin
            response_done = 1'b1;
            bus.bready    = 1'b0;
          end
          if (!read_done && sample.arvalid && sample.arready) begin
            read_done   = 1'b1;
            bus.arvalid = 1'b0;
            bus.rready  = 1'b1;
          end else if (read_done && sample.rvalid && sample.rready) begin
            data_done  = 1'b1;
            bus.rready = 1'b0;
          end
          if (++waited > 64) begin
            state.fail($sformatf("first-cycle AXI access not finished: write %0d response %0d read %0d data %0d",
                                 write_done, response_done, read_done, data_done));
            axi.idle_write();
            axi.idle_read();
            break;
          end
        end
        if (!(response_done && data_done))
          @(state.falling);
      end
      cycles(8);
      raw_uncertain(1'b0);
    endtask

    task reset_phase(int rounds);
      int kind;
      int length;
      auto_readout = 1'b1;
      axi.response_delay_max = 2;
      for (int round = 0; round < rounds; round++) begin
        kind = round % 3;

        // The AXI reset sets every lane enable, which the model takes only
        // away from an event close
        if (kind != 0)
          all_lanes_on();
        if ($urandom_range(1) == 0)
          write_force_raw(1'b1);
        stall_pct = $urandom_range(30);
        set_gaps($urandom_range(20));
        repeat ($urandom_range(8, 4))
          send_random(5, 5, 20, 10);
        cycles($urandom_range(120, 30));

        // Every port with records left presents one in the first cycle
        set_gaps(0);
        align_phase(1'($urandom()));
        raw_uncertain(1'b1);
        case (kind)
          0: begin
            length = $urandom_range(9, 4);
            core_reset(length);
            core_resets++;
          end
          1: begin
            length = $urandom_range(16, 8);
            axi_reset(length);
            axi_resets++;
          end
          default: begin
            length = $urandom_range(16, 8);
            fork
              core_reset(length - $urandom_range(4));
              axi_reset(length);
            join
            both_resets_count++;
          end
        endcase
        first_cycle_access();
        set_gaps($urandom_range(20));
        repeat (4)
          send_random(4, 5, 20, 10);
        cycles($urandom_range(150, 60));
        if ($urandom_range(2) == 0)
          sweep_registers();
      end
      write_force_raw(1'b0);
      stall_pct = 0;
      set_gaps(0);
      wait_sources(8000);
      drain(20000);
      check_counters();
    endtask

    function void report();
      $display("NOTE lockstep register writes: %0d lane enable, %0d force-raw, %0d counter clears; %0d register sweeps",
               enable_writes, raw_writes, clear_writes, register_sweeps);
      $display("NOTE lockstep resets by the sequence: %0d core alone, %0d AXI alone, %0d both; %0d first cycles after them with a request, an AXI write and an AXI read, and %0d column transfers in them",
               core_resets, axi_resets, both_resets_count, first_cycle_accesses, first_cycle_columns);
      $display("NOTE lockstep request queue: %0d fills to %0d, %0d refills from %0d, %0d events (%0d with one lane late)",
               queue_fills, REQUEST_QUEUE, queue_refills, REQUEST_QUEUE - 1, queue_events,
               queue_late_lanes);
    endfunction
  endclass

endpackage
