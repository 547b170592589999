// ============================================================================
// low_power_gating_rules.sv  Cycles in which each register bank may clock
// ============================================================================

`timescale 1ns/1ps

package low_power_gating;

  import warrigal_model::*;
  import warrigal_tb_drivers::*;
  import warrigal_tb_checks::*;
  import warrigal_tb_env::*;
  import warrigal_tb_workload::*;

  // Bank classes and their gates
  localparam int TABLE   = 0;
  localparam int SLOT    = 1;
  localparam int FIELD   = 2;
  localparam int QUEUE   = 3;
  localparam int FIFO    = 4;
  localparam int COUNTER = 5;
  localparam int READ    = 6;
  localparam int CLASSES = 7;

  // FRAME_FIFO_DEPTH of the production setting
  localparam int FIFO_ENTRIES = 2;
  localparam int MOST_GATES   = 64;
  localparam int SHOWN_FAULTS = 4;

  localparam int GATES [CLASSES] = '{64, 16, 4, 8, FIFO_ENTRIES, 8, 1};
  localparam string CLASS_NAME [CLASSES] = '{"table", "slot", "field", "queue", "fifo", "counter",
                                             "read"};

  // Windows of the run
  localparam int OUTSIDE  = 0;
  localparam int WORKLOAD = 1;
  localparam int IDLE     = 2;

  localparam string COUNTER_NAME [8] = '{"EVT_SENT", "FRAMES_SENT", "REQ_DROPPED", "EVT_DISCARDED",
                                         "TRUNC_L0", "TRUNC_L1", "TRUNC_L2", "TRUNC_L3"};

  // ==========================================================================
  // Bank watch
  // ==========================================================================

  class bank_watch;
    frame_checker parser;
    int           window;
    bit           open_now           [CLASSES][MOST_GATES];
    int           opens              [3][CLASSES][MOST_GATES];
    int           window_cycles      [3];
    int           window_axi         [3];
    int           faults             [CLASSES];
    int           edge_index;
    bit           checking;
    bit           axi_checking;
    bit           judged;

    // Port samples before the edge being judged
    bit           sample_axi_edge;
    bit           read_handshake;
    bit           write_handshake;
    logic [7:0]   write_address;
    bit           axi_in_reset;
    bit           frame_valid_high;
    bit           frame_transfer;
    bit           request_before;
    bit           request_now;

    // Table entries: closes at the ports and closes known complete
    int           port_closes        [LANES];
    int           closes_before      [LANES];
    int           known_closes       [LANES];
    int           merged_ends        [PORTS];
    int           last_accept_edge   [PORTS];
    int           last_ready_edge    [PORTS];
    bit           latest_end         [PORTS];
    int           ends_before_latest [PORTS];
    bit           latest_merged_end  [PORTS];
    int           close_edges        [LANES][$];
    bit           restart_pending;
    bit           in_flight_before;
    int           widest_spread;
    int           longest_lag;
    int           lags_over_limit;
    int           core_resets_seen;

    // Packer slots: fields per lane in the segment since the last core reset
    int           slot_opens_segment [LANES];
    int           fields_segment     [LANES];
    int           fields_expected    [LANES][4];
    int           events_seen;
    bit           slot_counts_unknown;

    // Merger field registers: lanes with a released event still in flight
    bit           field_window       [LANES];

    // Counters: clears on their way, clears done and counted increments
    int           clear_edges        [8][$];
    int           clears_acted       [8];
    int           increments         [8];
    int           frames_counted;

    function new(frame_checker parser);
      this.parser         = parser;
      window              = OUTSIDE;
      checking            = 1'b0;
      axi_checking        = 1'b0;
      judged              = 1'b1;
      request_before      = 1'b0;
      restart_pending     = 1'b0;
      in_flight_before    = 1'b0;
      widest_spread       = 0;
      longest_lag         = 0;
      lags_over_limit     = 0;
      core_resets_seen    = 0;
      events_seen         = 0;
      slot_counts_unknown = 1'b0;
      frames_counted      = 0;
      foreach (faults[kind])
        faults[kind] = 0;
      foreach (window_cycles[w]) begin
        window_cycles[w] = 0;
        window_axi[w]    = 0;
      end
      foreach (opens[w, kind, gate])
        opens[w][kind][gate] = 0;
      foreach (open_now[kind, gate])
        open_now[kind][gate] = 1'b0;
      for (int counter = 0; counter < 8; counter++) begin
        clears_acted[counter] = 0;
        increments[counter]   = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        fields_segment[lane] = 0;
        for (int slot = 0; slot < 4; slot++)
          fields_expected[lane][slot] = 0;
      end
      restart();
    endfunction

    // Internal core reset: the close index, slot order and field counts
    // start again
    function void restart();
      for (int lane = 0; lane < LANES; lane++) begin
        port_closes[lane]   = 0;
        closes_before[lane] = 0;
        known_closes[lane]  = 0;
        close_edges[lane].delete();
        for (int slot = 0; slot < 4; slot++)
          fields_expected[lane][slot] += (fields_segment[lane] + 3 - slot) / 4;
        fields_segment[lane]     = 0;
        slot_opens_segment[lane] = 0;
      end
      for (int port = 0; port < PORTS; port++) begin
        merged_ends[port]        = 0;
        last_accept_edge[port]   = -1;
        last_ready_edge[port]    = -1;
        latest_end[port]         = 1'b0;
        ends_before_latest[port] = 0;
        latest_merged_end[port]  = 1'b0;
      end
    endfunction

    function void fault(int kind, string text);
      faults[kind]++;
      if (faults[kind] <= SHOWN_FAULTS)
        $error("GATING %s: %s", CLASS_NAME[kind], text);
    endfunction

    // Called by a probe at a rising edge of a gated clock
    function void opened(int kind, int gate);
      open_now[kind][gate] = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Samples around the monitor at each clk edge
    // ------------------------------------------------------------------------

    // Merged-event end-of-event records accepted on a port: those of closed
    // events and of the port's events that wait for the other port
    function int merged_end_count(int port);
      return state.model.lane_closed_total[port / 2] + state.model.port_done[port].size();
    endfunction

    function void update_windows();
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (state.model.expected[i])
          if (state.model.expected[i].count[lane] > 0)
            field_window[lane] = 1'b1;
        if (parser.current != null && parser.current.count[lane] > 0)
          field_window[lane] = 1'b1;
      end
    endfunction

    // Before the monitor takes the edge: the pins hold the ports as they
    // were in the cycle that the edge ends
    function void before_edge();
      int taken;
      if (!judged)
        judge();
      judged       = 1'b0;
      edge_index   = state.edge_count + 1;
      checking     = state.checks_on;
      axi_checking = monitor_instance.axi_checks_on;

      sample_axi_edge  = pins.axi_clk_en === 1'b1;
      read_handshake   = sample_axi_edge && pins.arvalid === 1'b1 && pins.arready === 1'b1;
      write_handshake  = sample_axi_edge && pins.awvalid === 1'b1 && pins.awready === 1'b1 &&
                         pins.wvalid === 1'b1 && pins.wready === 1'b1;
      write_address    = pins.awaddr;
      axi_in_reset     = state.axi_reset_active;
      frame_valid_high = pins.frame_valid === 1'b1;
      frame_transfer   = frame_valid_high && pins.frame_ready === 1'b1;
      request_now      = pins.rdo_valid === 1'b1;

      // Closes known complete: a port's ready is high only while its slot is
      // empty, so its last accepted record has left the slot
      for (int port = 0; port < PORTS; port++)
        if (pins.col_ready[port] === 1'b1)
          last_ready_edge[port] = edge_index;
      for (int lane = 0; lane < LANES; lane++) begin
        closes_before[lane] = port_closes[lane];
        known_closes[lane]  = port_closes[lane];
        for (int side = 0; side < 2; side++) begin
          taken = merged_ends[2 * lane + side];
          if (latest_merged_end[2 * lane + side] &&
              last_ready_edge[2 * lane + side] <= last_accept_edge[2 * lane + side])
            taken--;
          if (taken < known_closes[lane])
            known_closes[lane] = taken;
        end
      end

      in_flight_before = state.model.expected.size() > 0 || parser.current != null;
      foreach (field_window[lane])
        field_window[lane] = 1'b0;
      update_windows();
    endfunction

    function void after_edge();
      int        ends;
      bit        accepted;
      event_data finished;

      // The gates still follow the old state at the edge at which the
      // internal core reset asserts, so the watch restarts after judging it
      if (state.core_reset_count != core_resets_seen) begin
        core_resets_seen = state.core_reset_count;
        if (in_flight_before)
          slot_counts_unknown = 1'b1;
        restart_pending = 1'b1;
      end

      // Port accepts of this edge, and the closes the model made at it. The
      // model may take a port's records into events only when the restart
      // aligns, some edges after they were accepted, so the last accepted
      // record is a merged end-of-event if it ends an event and the merged
      // count grew at its edge or later.
      for (int port = 0; port < PORTS; port++) begin
        ends     = merged_end_count(port);
        accepted = state.checks_on && pins.col_valid[port] === 1'b1 && pins.col_ready[port] === 1'b1;
        if (accepted) begin
          last_accept_edge[port]   = edge_index;
          latest_end[port]         = pins.col_data[port][0] === 1'b1;
          ends_before_latest[port] = merged_ends[port];
        end
        latest_merged_end[port] = latest_end[port] && ends > ends_before_latest[port];
        merged_ends[port]       = ends;
      end
      for (int lane = 0; lane < LANES; lane++)
        while (port_closes[lane] < state.model.lane_closed_total[lane]) begin
          port_closes[lane]++;
          close_edges[lane].push_back(edge_index);
        end

      // Fields of the events finished at this edge
      while (events_seen < parser.events_done) begin
        finished = parser.finished[parser.finished.size() - (parser.events_done - events_seen)];
        events_seen++;
        for (int lane = 0; lane < LANES; lane++) begin
          fields_segment[lane] += finished.count[lane];
          if (finished.count[lane] > 0)
            field_window[lane] = 1'b1;
        end
      end
      update_windows();

      // A counter clear acts at the axi_clk edge after its write
      if (write_handshake && axi_checking && !axi_in_reset && write_address[7:2] >= 6'h04 &&
          write_address[7:2] <= 6'h0B)
        clear_edges[write_address[7:2] - 6'h04].push_back(edge_index + 2);
    endfunction

    // ------------------------------------------------------------------------
    // Rules, judged at the falling edge after the rising edge
    // ------------------------------------------------------------------------

    function void judge();
      judged = 1'b1;
      if (checking) begin
        window_cycles[window]++;
        if (sample_axi_edge)
          window_axi[window]++;
        for (int kind = 0; kind < CLASSES; kind++)
          for (int gate = 0; gate < GATES[kind]; gate++)
            if (open_now[kind][gate])
              opens[window][kind][gate]++;
        judge_table();
        judge_slots();
        judge_fields();
        judge_queue();
        judge_fifo();
        judge_counters();
      end
      if (axi_checking)
        judge_read();
      request_before = request_now;
      foreach (open_now[kind, gate])
        open_now[kind][gate] = 1'b0;
      if (restart_pending) begin
        restart_pending = 1'b0;
        restart();
      end
    endfunction

    // Entry c mod 16 is open from the close of event c - 1 to the close of
    // event c, and the close of an event lies between its ports' close and
    // the cycle in which both its end-of-event records are known to have
    // left their slots
    function void judge_table();
      int  spread;
      int  found;
      bit  allowed;
      for (int lane = 0; lane < LANES; lane++) begin
        spread = closes_before[lane] - known_closes[lane];
        if (spread > widest_spread)
          widest_spread = spread;
        while (close_edges[lane].size() > port_closes[lane] - known_closes[lane]) begin
          if (edge_index - close_edges[lane][0] > longest_lag)
            longest_lag = edge_index - close_edges[lane][0];
          if (edge_index - close_edges[lane][0] >= 8)
            lags_over_limit++;
          void'(close_edges[lane].pop_front());
        end
        found = 0;
        for (int entry = 0; entry < 16; entry++) begin
          if (!open_now[TABLE][16 * lane + entry])
            continue;
          found++;
          allowed = spread >= 15;
          for (int count = known_closes[lane]; count <= closes_before[lane]; count++)
            if (count % 16 == entry)
              allowed = 1'b1;
          if (!allowed)
            fault(TABLE, $sformatf("lane %0d entry %0d opened at cycle %0d, allowed entries %0d to %0d (closed events %0d to %0d modulo 16)",
                                   lane, entry, edge_index, known_closes[lane] % 16,
                                   closes_before[lane] % 16, known_closes[lane],
                                   closes_before[lane]));
        end
        if (found > 1)
          fault(TABLE, $sformatf("lane %0d has %0d entries open at cycle %0d", lane, found,
                                 edge_index));
      end
    endfunction

    function void judge_slots();
      int found;
      int slot;
      for (int lane = 0; lane < LANES; lane++) begin
        found = 0;
        for (int s = 0; s < 4; s++)
          if (open_now[SLOT][4 * lane + s]) begin
            found++;
            slot = s;
          end
        if (found == 0)
          continue;
        if (found > 1)
          fault(SLOT, $sformatf("lane %0d has %0d slots open at cycle %0d", lane, found,
                                edge_index));
        else if (slot != slot_opens_segment[lane] % 4)
          fault(SLOT, $sformatf("lane %0d slot %0d opened at cycle %0d, field %0d since the core reset goes to slot %0d",
                                lane, slot, edge_index, slot_opens_segment[lane],
                                slot_opens_segment[lane] % 4));
        if (window == IDLE)
          fault(SLOT, $sformatf("lane %0d slot %0d opened at cycle %0d in the idle window", lane,
                                slot, edge_index));
        slot_opens_segment[lane] += found;
      end
    endfunction

    function void judge_fields();
      for (int lane = 0; lane < LANES; lane++)
        if (open_now[FIELD][lane] && (!field_window[lane] || window == IDLE))
          fault(FIELD, $sformatf("lane %0d field register opened at cycle %0d with no released event of the lane short of its last frame%s",
                                 lane, edge_index, window == IDLE ? " (idle window)" : ""));
    endfunction

    function void judge_queue();
      int found;
      found = 0;
      for (int pair = 0; pair < 8; pair++)
        if (open_now[QUEUE][pair]) begin
          found++;
          if (!request_before || window == IDLE)
            fault(QUEUE, $sformatf("pair %0d opened at cycle %0d, rdo_valid low at cycle %0d%s",
                                   pair, edge_index, edge_index - 1,
                                   window == IDLE ? " (idle window)" : ""));
        end
      if (found > 1)
        fault(QUEUE, $sformatf("%0d pairs open at cycle %0d", found, edge_index));
    endfunction

    function void judge_fifo();
      int found;
      found = 0;
      for (int entry = 0; entry < FIFO_ENTRIES; entry++)
        if (open_now[FIFO][entry]) begin
          found++;
          if (!frame_valid_high || window == IDLE)
            fault(FIFO, $sformatf("entry %0d opened at cycle %0d with frame_valid low%s", entry,
                                  edge_index, window == IDLE ? " (idle window)" : ""));
        end
      if (found > 1)
        fault(FIFO, $sformatf("%0d entries open at cycle %0d", found, edge_index));
    endfunction

    function void judge_counters();
      bit clear_acts [8];
      for (int counter = 0; counter < 8; counter++) begin
        clear_acts[counter] = 1'b0;
        while (clear_edges[counter].size() > 0 && clear_edges[counter][0] <= edge_index) begin
          if (clear_edges[counter][0] == edge_index)
            clear_acts[counter] = 1'b1;
          void'(clear_edges[counter].pop_front());
        end
        if (clear_acts[counter])
          clears_acted[counter]++;
        if (window == IDLE && open_now[COUNTER][counter])
          fault(COUNTER, $sformatf("%s opened at cycle %0d in the idle window",
                                   COUNTER_NAME[counter], edge_index));
      end
      if (frame_transfer)
        frames_counted++;
      if (open_now[COUNTER][1] != (frame_transfer || clear_acts[1]))
        fault(COUNTER, $sformatf("FRAMES_SENT %s at cycle %0d with %s",
                                 open_now[COUNTER][1] ? "opened" : "stayed closed", edge_index,
                                 frame_transfer ? "a frame transfer" :
                                 clear_acts[1] ? "its clear acting" : "neither a transfer nor a clear"));
    endfunction

    function void judge_read();
      if (open_now[READ][0] != read_handshake)
        fault(READ, $sformatf("read data gate %s at cycle %0d%s with %s", open_now[READ][0] ?
                              "opened" : "stayed closed", edge_index,
                              sample_axi_edge ? " (axi_clk edge)" : " (no axi_clk edge)",
                              read_handshake ? "an AR handshake" : "no AR handshake"));
    endfunction

    // ------------------------------------------------------------------------
    // Totals and report
    // ------------------------------------------------------------------------

    function void add_increments(int counter, logic [31:0] value);
      increments[counter] += int'(value[15:0]);
    endfunction

    function int total_opens(int kind, int gate);
      return opens[OUTSIDE][kind][gate] + opens[WORKLOAD][kind][gate] + opens[IDLE][kind][gate];
    endfunction

    function void judge_totals();
      int want;
      if (slot_counts_unknown)
        fault(SLOT, "a core reset came while an event was in flight, so the field counts are unknown");
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < 4; slot++) begin
          want = fields_expected[lane][slot] + (fields_segment[lane] + 3 - slot) / 4;
          if (total_opens(SLOT, 4 * lane + slot) != want)
            fault(SLOT, $sformatf("lane %0d slot %0d opened %0d times for %0d fields", lane, slot,
                                  total_opens(SLOT, 4 * lane + slot), want));
        end
      if (frames_counted >= COUNTER_MAX)
        fault(COUNTER, "FRAMES_SENT may have saturated, so its cycles cannot be judged");
      for (int counter = 0; counter < 8; counter++) begin
        want = increments[counter] + clears_acted[counter];
        if (total_opens(COUNTER, counter) != want)
          fault(COUNTER, $sformatf("%s opened %0d times for %0d increments and %0d clears",
                                   COUNTER_NAME[counter], total_opens(COUNTER, counter),
                                   increments[counter], clears_acted[counter]));
      end

      // A class that never opened in the workload leaves its rule untried
      for (int kind = 0; kind < CLASSES; kind++) begin
        want = 0;
        for (int gate = 0; gate < GATES[kind]; gate++)
          want += opens[WORKLOAD][kind][gate];
        if (want == 0)
          fault(kind, "no gate of the class opened in the workload");
      end
      if (window_cycles[IDLE] == 0)
        fault(TABLE, "the idle window was never run");
    endfunction

    function string gate_name(int kind, int gate);
      case (kind)
        TABLE:   return $sformatf("lane %0d entry %0d", gate / 16, gate % 16);
        SLOT:    return $sformatf("lane %0d slot %0d", gate / 4, gate % 4);
        FIELD:   return $sformatf("lane %0d", gate);
        QUEUE:   return $sformatf("places %0d and %0d", 2 * gate, 2 * gate + 1);
        FIFO:    return $sformatf("entry %0d", gate);
        COUNTER: return COUNTER_NAME[gate];
        default: return "s_axi_rdata";
      endcase
    endfunction

    function real share(int count, int cycles);
      return cycles == 0 ? 0.0 : 100.0 * count / cycles;
    endfunction

    function string pad(string text, int width);
      string padded;
      padded = text;
      while (padded.len() < width)
        padded = {padded, " "};
      return padded;
    endfunction

    function void table_row(string bank, string gate, int workload_opens, real workload_share,
                            int idle_opens, real idle_share);
      $display("NOTE %s %s %10d %9.2f %10d %9.2f", pad(bank, 8), pad(gate, 22), workload_opens,
               workload_share, idle_opens, idle_share);
    endfunction

    // Read data counts axi_clk cycles, every other bank clk cycles
    function void report();
      int   workload_sum;
      int   idle_sum;
      int   workload_base;
      int   idle_base;
      $display("NOTE gating windows: workload %0d clk cycles (%0d axi_clk), idle %0d clk cycles (%0d axi_clk)",
               window_cycles[WORKLOAD], window_axi[WORKLOAD], window_cycles[IDLE],
               window_axi[IDLE]);
      $display("NOTE gating table entries: closes known complete lag the ports' close by at most %0d cycles (%0d closes at 8 or more), at most %0d closes apart",
               longest_lag, lags_over_limit, widest_spread);
      $display("NOTE gating open cycles and open share in percent, per gate and per bank class");
      $display("NOTE %s %s %10s %9s %10s %9s", pad("bank", 8), pad("gate", 22), "workload", "share",
               "idle", "share");
      for (int kind = 0; kind < CLASSES; kind++) begin
        workload_base = kind == READ ? window_axi[WORKLOAD] : window_cycles[WORKLOAD];
        idle_base     = kind == READ ? window_axi[IDLE] : window_cycles[IDLE];
        workload_sum  = 0;
        idle_sum      = 0;
        for (int gate = 0; gate < GATES[kind]; gate++) begin
          workload_sum += opens[WORKLOAD][kind][gate];
          idle_sum     += opens[IDLE][kind][gate];
          table_row(CLASS_NAME[kind], gate_name(kind, gate), opens[WORKLOAD][kind][gate],
                    share(opens[WORKLOAD][kind][gate], workload_base), opens[IDLE][kind][gate],
                    share(opens[IDLE][kind][gate], idle_base));
        end
        table_row(CLASS_NAME[kind], "mean of the gates", workload_sum,
                  share(workload_sum, workload_base * GATES[kind]), idle_sum,
                  share(idle_sum, idle_base * GATES[kind]));
      end
      for (int kind = 0; kind < CLASSES; kind++)
        $display("NOTE gating %s %3d gates, %0d faults", pad(CLASS_NAME[kind], 8), GATES[kind],
                 faults[kind]);
    endfunction

    function int total_faults();
      int total;
      total = 0;
      foreach (faults[kind])
        total += faults[kind];
      return total;
    endfunction
  endclass

  bank_watch watch;

  // ==========================================================================
  // Run
  // ==========================================================================

  class gating_run extends workload_test;

    function new();
      super.new();
      watch = new(parser);
    endfunction

    // At a quiet moment nothing counts until the next clear or reset, so a
    // counter's value then gives its increments. They are taken from the
    // model, which counts at the ports, because a counter clocked in every
    // cycle would also count every cycle and match its own opens. The value
    // read back must agree.
    task read_counters();
      logic [31:0] data;
      logic [31:0] counted;
      for (int counter = 0; counter < 8; counter++) begin
        reg_read(8'(8'h10 + 4 * counter), data);
        counted = state.model.counter(8'(8'h10 + 4 * counter));
        if (data !== counted)
          watch.fault(COUNTER, $sformatf("%s reads back %0d where the model counted %0d",
                                         COUNTER_NAME[counter], data, counted));
        watch.add_increments(counter, counted);
      end
    endtask

    // Counts of the counters that the workload leaves at zero: truncation
    // in every lane, then a discard and a dropped request. The link stalls
    // meanwhile, so that frames also go through the FIFO entries.
    task rare_counts();
      logic [5:0] head;
      int         waited;
      stall_pct = 40;
      send_counts('{257, 0, 1, 257, 130, 129, 259, 1}, 1);
      wait_sources(6000);
      drain(8000);
      stall_pct = 0;

      auto_readout = 1'b0;
      head = port_tag[0];
      repeat (3)
        send_counts('{1, 1, 1, 1, 1, 1, 1, 1}, 2);
      waited = 0;
      while ((state.model.closed_total == 0 ||
              state.model.lane_tags[state.model.closed_total - 1] != 6'(head + 2)) && waited < 3000) begin
        cycles(1);
        waited++;
      end
      cycles(12);
      request(6'(head + 1));
      request(head);
      request(6'(head + 2));
      drain(4000);
      state.model.closed_tags.delete();
      auto_readout = 1'b1;
    endtask

    task run_all(int idle_cycles);
      watch.window = WORKLOAD;
      start(6'($urandom()));
      auto_readout = 1'b1;
      sparse_phase();
      link_phase();
      latency_probes();
      large_phase();
      mixed_phase();
      stall_pct = 0;
      set_gaps(0);
      drain(20000);
      rare_counts();
      check_counters();
      read_counters();
      clear_counters();
      check_counters();
      cycles(8);

      // Idle window: both resets, then the link ready and no traffic
      watch.window = OUTSIDE;
      both_resets();
      watch.window = IDLE;
      cycles(idle_cycles);
      watch.window = OUTSIDE;
      read_counters();
      cycles(8);
    endtask
  endclass

endpackage
