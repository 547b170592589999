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
    int latency;
    int latency_two_frames;

    function new();
      super.new();
      latency            = 0;
      latency_two_frames = 0;
    endfunction

    task run();
      start(6'($urandom()));
      auto_readout = 1'b1;
      sparse_phase();
      link_phase();
      latency_probes();
      large_phase();
      mixed_phase();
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
    task probe(int counts [PORTS], int hits, output int cycles_taken);
      logic [5:0] head;
      event_data  found;
      int         rounds;
      drain(3000);
      head = port_tag[0];
      send_counts(counts, hits);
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
        if (taken > latency)
          latency = taken;
      end

      // Sparse events of several records in one frame
      probe('{1, 1, 0, 0, 0, 0, 0, 0}, 1, taken);
      if (taken > latency)
        latency = taken;
      probe('{0, 0, 1, 0, 0, 1, 0, 0}, 1, taken);
      if (taken > latency)
        latency = taken;
      probe('{0, 0, 0, 0, 0, 0, 1, 1}, 1, taken);
      if (taken > latency)
        latency = taken;

      // A full map gives a field over two frames, the second one a cycle later
      probe('{0, 0, 0, 1, 0, 0, 0, 0}, 16, latency_two_frames);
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
  endclass

endpackage
