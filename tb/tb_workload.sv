// ============================================================================
// tb_workload.sv  Sustained workload with throughput and latency figures
// ============================================================================

`timescale 1ns/1ps

package warrigal_tb_workload;

  import warrigal_model::*;
  import warrigal_tb_drivers::*;
  import warrigal_tb_checks::*;
  import warrigal_tb_env::*;

  class workload_test extends bench_env;
    int record_rate;
    int record_rate_large;
    int link_rate;
    int record_rate_dense;
    int latency;
    int latency_two_frames;
    int latency_first;

    function new();
      super.new();
      latency            = 0;
      latency_two_frames = 0;
      latency_first      = 0;
    endfunction

    task run();
      start(6'($urandom()));
      auto_readout = 1'b1;
      sparse_phase();
      link_phase();
      latency_probes();
      large_phase();
      mixed_phase();
      settle();
      full_map_probes();
      dense_phase();
      $display("NOTE record_rate_pct of the sparse window %0d, of one lane with full maps %0d",
               record_rate, record_rate_dense);
      if (record_rate_dense < record_rate)
        record_rate = record_rate_dense;
      $display("FIGURE record_rate_pct %0d", record_rate);
      $display("FIGURE link_rate_pct %0d", link_rate);
      $display("FIGURE read_to_frame_cycles %0d", latency);
      $display("NOTE record_rate_large_pct %0d", record_rate_large);
      $display("NOTE read_to_frame_cycles of a record over two frames %0d", latency_two_frames);
      finish();
    endtask

    // ========================================================================
    // Measurements
    // ========================================================================

    // Percent of one record every two cycles between the first and the last
    // acceptance of the window, for the slowest lane
    function int lowest_lane_rate();
      int lowest;
      int rate;
      int span;
      lowest = 1000;
      for (int lane = 0; lane < LANES; lane++) begin
        rate = 0;
        if (monitor.lane_accepts[lane].size() > 1) begin
          span = monitor.lane_accepts[lane][$] - monitor.lane_accepts[lane][0];
          rate = (200 * (monitor.lane_accepts[lane].size() - 1) + span / 2) / span;
        end
        $display("NOTE lane %0d accepted %0d records from cycle %0d to %0d: %0d%%", lane,
                 monitor.lane_accepts[lane].size(), monitor.lane_accepts[lane][0],
                 monitor.lane_accepts[lane][$], rate);
        if (rate < lowest)
          lowest = rate;
      end
      return lowest;
    endfunction

    task measure_records(int warmup, int window, output int rate);
      cycles(warmup);
      monitor.clear_logs();
      monitor.logging = 1'b1;
      cycles(window);
      monitor.logging = 1'b0;
      rate = lowest_lane_rate();
    endtask

    // ========================================================================
    // Sparse records with the link ready
    // ========================================================================

    task sparse_phase();
      stall_pct = 0;
      set_gaps(0);
      repeat (64)
        send_uniform(4, 1);
      measure_records(200, 700, record_rate);
      wait_sources(4000);
      drain(4000);
    endtask

    // ========================================================================
    // Back-to-back events whose data the lanes hold
    // ========================================================================

    task link_phase();
      logic [5:0] head;
      int         first;
      int         last;
      string      gaps;
      auto_readout = 1'b0;
      head = port_tag[0];
      repeat (15)
        send_counts('{1, 0, 1, 0, 0, 1, 0, 1}, 1);
      wait_sources(3000);
      while (state.model.held_events() < 15)
        cycles(1);
      cycles(40);
      monitor.clear_logs();
      monitor.logging = 1'b1;
      for (int i = 0; i < 15; i++)
        request(6'(head + i));
      drain(3000);
      monitor.logging = 1'b0;
      link_rate = 0;
      if (monitor.frame_edges.size() != 45) begin
        state.fail($sformatf("%0d frames for 15 events of four 26-bit records",
                             monitor.frame_edges.size()));
      end else begin
        gaps = "";
        for (int i = 1; i < 45; i++)
          gaps = {gaps, $sformatf(" %0d", monitor.frame_edges[i] - monitor.frame_edges[i - 1])};
        $display("NOTE link burst cycles between frames:%s", gaps);
        first     = monitor.frame_edges[9];
        last      = monitor.frame_edges[35];
        link_rate = (100 * (35 - 9) + (last - first) / 2) / (last - first);
      end
      state.model.closed_tags.delete();
      auto_readout = 1'b1;
    endtask

    // ========================================================================
    // Read-to-frame latency
    // ========================================================================

    // One event into an idle block, released by one request; the latency
    // is taken from the read of the event's last round
    task probe(int counts [PORTS], int hits, output int cycles_taken, input bit full_maps = 1'b0);
      logic [5:0]  head;
      logic [15:0] maps[$];
      event_data   found;
      int          rounds;
      drain(3000);
      head = port_tag[0];
      if (full_maps) begin
        for (int port = 0; port < PORTS; port++) begin
          maps.delete();
          repeat (counts[port])
            maps.push_back(16'hffff);
          push_port(port, maps, 1'b0);
        end
      end else begin
        send_counts(counts, hits);
      end
      wait_sources(2000);
      while (state.model.closed_total == 0 ||
             state.model.lane_tags[state.model.closed_total - 1] != head)
        cycles(1);
      cycles(30);
      request(head);
      drain(3000);
      found = parser.finished[parser.finished.size() - 1];
      rounds = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (found.count[lane] > rounds)
          rounds = found.count[lane];
      cycles_taken = found.done_edge - (found.request_edge + 3 + 2 * (rounds - 1));
      $display("NOTE probe with %0d %0d %0d %0d %0d %0d %0d %0d records: request at %0d, header at %0d, last frame at %0d, latency %0d",
               counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6],
               counts[7], found.request_edge, found.header_edge, found.done_edge, cycles_taken);
      if (found.tag != head || rounds == 0)
        state.fail($sformatf("latency probe of event %0d found event %0d with %0d rounds", head,
                             found.tag, rounds));
    endtask

    // Every probe whose fields end in one frame gives the pipeline's own
    // latency, at most 7 cycles, so a probe that differs from the first is a
    // fault even under the limit of 8
    function void check_pipeline(int taken);
      if (latency_first == 0)
        latency_first = taken;
      if (taken != latency_first || taken > 7)
        state.fail($sformatf("idle-block latency %0d cycles, the first probe gave %0d and the pipeline gives at most 7",
                             taken, latency_first));
      take_latency(taken);
    endfunction

    // The figure is the longest latency of any probe
    function void take_latency(int taken);
      if (taken > latency)
        latency = taken;
    endfunction

    task latency_probes();
      int counts [PORTS];
      int taken;
      auto_readout = 1'b0;
      stall_pct    = 0;

      // Single records of one to six hits, one data frame
      for (int port = 0; port < PORTS; port++) begin
        counts = '{default: 0};
        counts[port] = 1;
        probe(counts, (port % 3) * 2 + 1, taken);
        check_pipeline(taken);
      end

      // Sparse events of several records in one frame
      probe('{1, 1, 0, 0, 0, 0, 0, 0}, 1, taken);
      check_pipeline(taken);
      probe('{0, 0, 1, 0, 0, 1, 0, 0}, 1, taken);
      check_pipeline(taken);
      probe('{0, 0, 0, 0, 0, 0, 1, 1}, 1, taken);
      check_pipeline(taken);

      // Up to 16 hits give a field over one or two frames
      probe('{0, 0, 0, 1, 0, 0, 0, 0}, 16, latency_two_frames);
      take_latency(latency_two_frames);
      state.model.closed_tags.delete();
      auto_readout = 1'b1;
    endtask

    // ========================================================================
    // Large events and mixed traffic
    // ========================================================================

    task large_phase();
      repeat (6)
        send_uniform(50, 1);
      measure_records(200, 800, record_rate_large);
      wait_sources(6000);
      drain(6000);
    endtask

    task mixed_phase();
      stall_pct = 10;
      set_gaps(10);
      axi.response_delay_max = 2;
      for (int i = 0; i < 40; i++) begin
        address_mode = $urandom_range(3);
        send_random(6, 8, 15, 10);
      end
    endtask

    // The traffic up to here gives the power figures, so it ends as the
    // run's own finish does, and the phases after it add no activity to them
    task settle();
      drain(20000);
      check_counters();
      cycles(4);
      $display("FIGURE power_end_ns %0.1f", $realtime);
    endtask

    // ========================================================================
    // Fields over two and three frames
    // ========================================================================

    // A full map gives a 94-bit field. One alone ends in the second frame,
    // and the third of three in one lane starts at bit 60 and ends in the
    // third frame after it.
    task full_map_probes();
      int counts [PORTS];
      int taken;
      wait_sources(4000);
      drain(4000);
      auto_readout = 1'b0;
      stall_pct    = 0;
      address_mode = 0;
      set_gaps(0);
      for (int records = 1; records <= 3; records++) begin
        counts = '{default: 0};
        counts[$urandom_range(PORTS - 1)] = records;
        probe(counts, 16, taken, 1'b1);
        take_latency(taken);
      end
      state.model.closed_tags.delete();
      auto_readout = 1'b1;
    endtask

    // ========================================================================
    // One lane alone with full maps
    // ========================================================================

    // 94-bit fields at one record every two cycles are 47 bits a cycle, which
    // the link carries alone. Events of 16 records less than the buffer are
    // read while the next one is written, so once the buffer is full the
    // lane's ports take records as fast as the lane reads them. The rate is
    // taken over the third of four events, which finds the buffer full.
    task dense_phase();
      logic [15:0] maps[$];
      int          lane;
      int          per_lane;
      int          first;
      int          last;
      int          span;
      lane         = $urandom_range(LANES - 1);
      per_lane     = BUFFER_RECORDS - 16;
      stall_pct    = 0;
      address_mode = 0;
      set_gaps(0);
      monitor.clear_logs();
      monitor.logging = 1'b1;
      repeat (4) begin
        for (int port = 0; port < PORTS; port++) begin
          maps.delete();
          if (port / 2 == lane)
            repeat (per_lane / 2)
              maps.push_back(16'hffff);
          push_port(port, maps, 1'b0);
        end
      end
      wait_sources(20 * BUFFER_RECORDS);
      monitor.logging = 1'b0;
      record_rate_dense = 0;
      first = 2 * per_lane;
      last  = 3 * per_lane - 1;
      if (monitor.lane_accepts[lane].size() > last) begin
        span = monitor.lane_accepts[lane][last] - monitor.lane_accepts[lane][first];
        record_rate_dense = (200 * (last - first) + span / 2) / span;
        $display("NOTE lane %0d alone with full maps accepted its third event from cycle %0d to %0d: %0d%%",
                 lane, monitor.lane_accepts[lane][first], monitor.lane_accepts[lane][last],
                 record_rate_dense);
      end else begin
        state.fail($sformatf("lane %0d alone with full maps accepted %0d records, expected %0d",
                             lane, monitor.lane_accepts[lane].size(), 4 * per_lane));
      end
      drain(20 * BUFFER_RECORDS);
    endtask
  endclass

endpackage
