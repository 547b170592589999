// ============================================================================
// tb_checks.sv  Frame parser and port monitor
// ============================================================================

`timescale 1ns/1ps

package warrigal_tb_checks;

  import warrigal_model::*;
  import warrigal_tb_drivers::*;

  // ==========================================================================
  // Frame parser
  // ==========================================================================

  // Takes every transferred frame, matches headers with the events the model
  // released and decodes the data stream field by field
  class frame_checker;
    event_data  current;
    bit         bits[$];
    int         consumed;
    int         data_frames;
    int         field_lane[$];
    int         field_index[$];
    int         next_field;
    bit         corrupt;
    int         last_flag [LANES];
    int         flag_changes [LANES];
    event_data  finished[$];
    int         events_done;
    int         fields_done;

    function new();
      reset();
      events_done = 0;
      fields_done = 0;
    endfunction

    function void reset();
      current = null;
      bits.delete();
      field_lane.delete();
      field_index.delete();
      corrupt = 1'b0;
    endfunction

    function bit idle();
      return current == null;
    endfunction

    function string header_text(logic [63:0] data);
      return $sformatf("tag %0d mask %b trunc %b counts %0d %0d %0d %0d top 0x%h",
                       data[5:0], data[9:6], data[13:10], data[22:14], data[31:23],
                       data[40:32], data[49:41], data[63:50]);
    endfunction

    function void on_frame(logic [1:0] kind, logic [63:0] data, int edge_index);
      if (current != null && (kind == FRAME_HEADER || kind == FRAME_EMPTY)) begin
        state.fail($sformatf("header frame while event %0d still has fields to send",
                             current.tag));
        current = null;
      end
      if (current == null) begin
        start_event(kind, data, edge_index);
        return;
      end
      for (int i = 0; i < 64; i++)
        bits.push_back(data[i]);
      data_frames++;
      while (!corrupt && next_field < field_lane.size() &&
             (bits.size() >= 94 || kind == FRAME_LAST))
        decode_field();
      if (kind == FRAME_LAST)
        end_event(edge_index);
    endfunction

    function void start_event(logic [1:0] kind, logic [63:0] data, int edge_index);
      logic [1:0]  want_kind;
      logic [63:0] want;
      int          rounds;
      if (kind != FRAME_HEADER && kind != FRAME_EMPTY) begin
        state.fail($sformatf("data frame of type %0d outside an event: 0x%016h", kind, data));
        return;
      end
      if (state.model.expected.size() == 0) begin
        state.fail($sformatf("header with no released event: %s", header_text(data)));
        return;
      end
      current     = state.model.expected.pop_front();
      current.header_edge = edge_index;
      want        = current.header_data();
      want_kind   = (current.total_count() == 0) ? FRAME_EMPTY : FRAME_HEADER;
      if (kind != want_kind || data != want)
        state.fail($sformatf("header type %0d %s, expected type %0d %s", kind,
                             header_text(data), want_kind, header_text(want)));
      bits.delete();
      field_lane.delete();
      field_index.delete();
      consumed    = 0;
      data_frames = 0;
      next_field  = 0;
      corrupt     = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        last_flag[lane]    = -1;
        flag_changes[lane] = 0;
      end
      rounds = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (current.count[lane] > rounds)
          rounds = current.count[lane];
      for (int round = 0; round < rounds; round++)
        for (int lane = 0; lane < LANES; lane++)
          if (current.count[lane] > round) begin
            field_lane.push_back(lane);
            field_index.push_back(round);
          end
      if (kind == FRAME_EMPTY || current.total_count() == 0)
        end_event(edge_index);
    endfunction

    function void end_event(int edge_index);
      int padding;
      if (!corrupt && current.total_count() > 0) begin
        if (next_field < field_lane.size())
          state.fail($sformatf("event %0d ends after %0d of %0d fields", current.tag,
                               next_field, field_lane.size()));
        else if (data_frames != (consumed + 63) / 64)
          state.fail($sformatf("event %0d has %0d data frames for %0d stream bits",
                               current.tag, data_frames, consumed));
        padding = 0;
        foreach (bits[i])
          padding = padding | bits[i];
        if (padding != 0)
          state.fail($sformatf("event %0d last frame is not zero padded", current.tag));
      end
      current.done_edge = edge_index;
      finished.push_back(current);
      if (finished.size() > 64)
        void'(finished.pop_front());
      events_done++;
      current = null;
    endfunction

    function logic [31:0] take(int width);
      logic [31:0] value;
      value = '0;
      for (int i = 0; i < width; i++) begin
        if (bits.size() == 0)
          return 'x;
        value[i] = bits.pop_front();
      end
      consumed = consumed + width;
      return value;
    endfunction

    // Tree code, level by level; returns 0 on a malformed code
    function bit decode_tree(output logic [15:0] map, output int length);
      int          base[$];
      int          width[$];
      int          next_base[$];
      int          next_width[$];
      logic [31:0] pair;
      map    = '0;
      length = 0;
      base.push_back(0);
      width.push_back(16);
      while (base.size() > 0) begin
        next_base.delete();
        next_width.delete();
        foreach (base[i]) begin
          pair   = take(2);
          length = length + 2;
          if ($isunknown(pair[1:0]) || pair[1:0] == 2'b00)
            return 1'b0;
          if (width[i] == 2) begin
            map[base[i]]     = pair[0];
            map[base[i] + 1] = pair[1];
          end else begin
            if (pair[0]) begin
              next_base.push_back(base[i]);
              next_width.push_back(width[i] / 2);
            end
            if (pair[1]) begin
              next_base.push_back(base[i] + width[i] / 2);
              next_width.push_back(width[i] / 2);
            end
          end
        end
        base  = next_base;
        width = next_width;
      end
      return 1'b1;
    endfunction

    function void decode_field();
      int          lane;
      int          index;
      record_t     want;
      logic [31:0] address;
      logic [31:0] flag;
      logic [15:0] map;
      logic [31:0] nibble;
      int          length;
      bit          well_formed;
      string       where;
      lane  = field_lane[next_field];
      index = field_index[next_field];
      want  = current.records[lane][index];
      where = $sformatf("event %0d lane %0d field %0d", current.tag, lane, index);
      address = take(13);
      flag    = take(1);
      if (flag[0] === 1'b1) begin
        map         = 16'(take(16));
        well_formed = !$isunknown(map);
        length      = 16;
      end else begin
        well_formed = decode_tree(map, length);
      end
      if (!well_formed || $isunknown(address) || address[12:0] != want.address ||
          map != want.map) begin
        state.fail($sformatf("%s: got address 0x%04h flag %0d map 0x%04h%s, expected %s", where,
                             address[12:0], flag[0], map, well_formed ? "" : " (bad code)",
                             record_text(want)));
        corrupt = 1'b1;
        return;
      end
      check_flag(lane, where, flag[0], want.map);
      for (int pixel = 0; pixel < 16; pixel++)
        if (map[pixel]) begin
          nibble = take(4);
          if (nibble[3:0] !== tot_of(want.tot, pixel)) begin
            state.fail($sformatf("%s: pixel %0d ToT %h, expected %h", where, pixel, nibble[3:0],
                                 tot_of(want.tot, pixel)));
            corrupt = 1'b1;
            return;
          end
        end
      next_field++;
      fields_done++;
    endfunction

    // A tree of 16 bits or more is never kept. While force-raw changes under
    // an event, each lane may switch code once, and once more for each later
    // change of force-raw since the release, since its order is kept. The
    // first switch covers a write that reaches the encoder after the release.
    function void check_flag(int lane, string where, bit flag, logic [15:0] map);
      bit want_raw;
      want_raw = raw_chosen(map, current.force_raw);
      if (!current.raw_either) begin
        if (flag != want_raw)
          state.fail($sformatf("%s: %s code for map 0x%04h (tree %0d bits, force-raw %0d)",
                               where, flag ? "raw" : "tree", map, tree_length(map),
                               current.force_raw));
        return;
      end
      if (tree_length(map) >= 16) begin
        if (!flag)
          state.fail($sformatf("%s: tree of %0d bits kept", where, tree_length(map)));
        return;
      end
      if (last_flag[lane] >= 0 && last_flag[lane] != int'(flag))
        flag_changes[lane]++;
      last_flag[lane] = flag;
      if (flag_changes[lane] > 1 + state.model.raw_toggles - current.raw_toggles_at_release)
        state.fail($sformatf("%s: code choice changed %0d times while force-raw changed %0d times",
                             where, flag_changes[lane],
                             state.model.raw_toggles - current.raw_toggles_at_release));
    endfunction
  endclass

  // ==========================================================================
  // Lane clock gates
  // ==========================================================================

  // A lane's gated clock must not tick while the lane is disabled and holds
  // no records. The lane counts as disabled when CONTROL.LANE_EN[k] is clear
  // and its current event was sampled disabled, and as empty when no closed,
  // released or partly sent event has records of it. Only after DRAIN cycles
  // in that state are edges counted, to cover the read-to-frame pipeline of
  // 7 cycles, a discard acting some cycles after its request and the gate's
  // own latch. The gated clocks have no port, so their edges come only from
  // the probe testbench; the main testbench keeps the state alone.
  class gate_watch;
    localparam int DRAIN = 16;

    frame_checker parser;
    bit           probed;
    int           quiet_cycles [LANES];
    int           idle_cycles  [LANES];
    int           idle_edges   [LANES];
    int           all_edges    [LANES];

    function new(frame_checker parser);
      this.parser = parser;
      probed = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        quiet_cycles[lane] = 0;
        idle_cycles[lane]  = 0;
        idle_edges[lane]   = 0;
        all_edges[lane]    = 0;
      end
    endfunction

    function bit enabled_or_holding(int lane);
      if (state.model.lane_en[lane])
        return 1'b1;
      if (state.model.aligned && state.model.next_enable[lane])
        return 1'b1;
      foreach (state.model.closed[lane][i])
        if (state.model.closed[lane][i].count > 0)
          return 1'b1;
      foreach (state.model.expected[i])
        if (state.model.expected[i].count[lane] > 0)
          return 1'b1;
      if (parser.current != null && parser.current.count[lane] > 0)
        return 1'b1;
      return 1'b0;
    endfunction

    // Called at every clk edge by the monitor
    function void update();
      for (int lane = 0; lane < LANES; lane++) begin
        if (!state.checks_on || enabled_or_holding(lane))
          quiet_cycles[lane] = 0;
        else
          quiet_cycles[lane]++;
        if (idle(lane))
          idle_cycles[lane]++;
      end
    endfunction

    function bit idle(int lane);
      return quiet_cycles[lane] > DRAIN;
    endfunction

    // Called at every rising edge of a lane's gated clock
    function void gated_edge(int lane);
      probed = 1'b1;
      all_edges[lane]++;
      if (!idle(lane))
        return;
      if (idle_edges[lane] == 0)
        state.fail($sformatf("lane %0d gated clock ticks while the lane is disabled and empty (%0d cycles)",
                             lane, quiet_cycles[lane]));
      idle_edges[lane]++;
    endfunction

    // Verdict of the probe testbench. A lane that was never disabled and
    // empty, or whose gated clock never ticked, leaves the rule untested.
    function void report();
      string faults;
      int    least;
      if (!probed)
        return;
      faults = "";
      least  = idle_cycles[0];
      for (int lane = 0; lane < LANES; lane++) begin
        $display("NOTE lane %0d gated clock: %0d edges, %0d cycles disabled and empty, %0d edges in them",
                 lane, all_edges[lane], idle_cycles[lane], idle_edges[lane]);
        if (idle_cycles[lane] < least)
          least = idle_cycles[lane];
        if (idle_edges[lane] > 0)
          faults = {faults, faults == "" ? "" : ", ",
                    $sformatf("lane %0d ticked %0d times while disabled and empty", lane,
                              idle_edges[lane])};
        else if (idle_cycles[lane] == 0)
          faults = {faults, faults == "" ? "" : ", ",
                    $sformatf("lane %0d never disabled and empty", lane)};
        else if (all_edges[lane] == 0)
          faults = {faults, faults == "" ? "" : ", ",
                    $sformatf("lane %0d gated clock never ticked", lane)};
      end
      if (faults == "" && state.total_errors() == 0)
        $display("GATE RULE: PASS (no gated edge in %0d or more cycles disabled and empty per lane)",
                 least);
      else if (faults == "")
        $display("GATE RULE: FAIL (%0d bench errors)", state.total_errors());
      else
        $display("GATE RULE: FAIL (%s)", faults);
    endfunction
  endclass

  gate_watch gates;

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  // Called by the top at every rising clk edge with the ports as they were
  // before the edge. It feeds the model and the parser, and checks the
  // handshake contracts and the ports' reset behaviour.
  class bench_monitor;
    bench_pins bus;
    column_source sources [PORTS];
    frame_checker parser;

    bit          previous_transfer [PORTS];
    bit          frame_waiting;
    logic [63:0] frame_data_held;
    logic [1:0]  frame_type_held;
    axi_sample_t axi_previous;
    axi_sample_t axi_held;
    bit          axi_previous_edge;
    bit          axi_checks_on;
    bit          write_handshake;
    bit          read_handshake;
    bit          axi_reset_edge;
    bit          expect_write_ready;
    bit          expect_bvalid;
    bit          expect_arready;
    bit          expect_rvalid;
    bit          expect_rdata_known;
    logic [31:0] expect_rdata;
    bit          read_expected_known;
    logic [31:0] read_expected;

    // Logs for the figures
    bit          logging;
    int          lane_accepts [LANES][$];
    int          frame_edges[$];
    int          frames_total;
    int          requests_taken;
    int          requests_ignored;

    function new(bench_pins bus, column_source sources [PORTS], frame_checker parser);
      this.bus     = bus;
      this.sources = sources;
      this.parser = parser;
      frame_waiting     = 1'b0;
      axi_previous_edge = 1'b0;
      axi_checks_on     = 1'b0;
      write_handshake   = 1'b0;
      read_handshake    = 1'b0;
      axi_reset_edge    = 1'b0;
      expect_write_ready = 1'b0;
      expect_bvalid      = 1'b0;
      expect_arready     = 1'b0;
      expect_rvalid      = 1'b0;
      expect_rdata_known = 1'b0;
      logging           = 1'b0;
      frames_total      = 0;
      requests_taken    = 0;
      requests_ignored  = 0;
      foreach (previous_transfer[port])
        previous_transfer[port] = 1'b0;
    endfunction

    function void clear_logs();
      foreach (lane_accepts[lane])
        lane_accepts[lane].delete();
      frame_edges.delete();
    endfunction

    function void sample_edge();
      bit in_reset;
      state.edge_count++;
      if (state.edge_count <= state.trace_cycles)
        $display("TRACE %0d t=%0.2f rst %b/%b aen %b reset %b/%b col v %b r %b rdo %b %0d frame v %b r %b t %0d aw %b%b w %b%b b %b%b ar %b%b r %b%b",
                 state.edge_count, $realtime, bus.rst_n, bus.s_axi_aresetn, bus.axi_clk_en,
                 !state.core_sync[1], !state.axi_sync[1], bus.col_valid, bus.col_ready,
                 bus.rdo_valid, bus.rdo_tag, bus.frame_valid, bus.frame_ready, bus.frame_type,
                 bus.awvalid, bus.awready, bus.wvalid, bus.wready, bus.bvalid, bus.bready,
                 bus.arvalid, bus.arready, bus.rvalid, bus.rready);
      state.model.now = state.edge_count;
      in_reset = !state.core_sync[1];
      check_axi_outputs();
      column_ports(in_reset);
      requests(in_reset);
      frame_port(in_reset);
      if (bus.axi_clk_en)
        axi_edge();
      else
        state.axi_edge_now = 1'b0;
      core_sync();
      if (gates != null)
        gates.update();
    endfunction

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    function void column_ports(bit in_reset);
      bit      transfer;
      record_t record;
      for (int port = 0; port < PORTS; port++) begin
        if (state.checks_on) begin
          if (in_reset && bus.col_ready[port] !== 1'b0)
            state.fail($sformatf("col%0d_ready is %b in core reset", port, bus.col_ready[port]));
          else if (previous_transfer[port] && bus.col_ready[port] !== 1'b0)
            state.fail($sformatf("col%0d_ready high in the cycle after a transfer", port));
          else if ($isunknown(bus.col_ready[port]))
            state.fail($sformatf("col%0d_ready is unknown", port));
        end
        transfer = bus.col_valid[port] === 1'b1 && bus.col_ready[port] === 1'b1;
        previous_transfer[port] = transfer;
        if (!transfer)
          continue;
        if (sources[port].presenting)
          sources[port].accepted();
        if (state.checks_on && !in_reset) begin
          record = bus.col_data[port];
          state.model.port_accept(port, record);
          if (logging)
            lane_accepts[port / 2].push_back(state.edge_count);
        end
      end
    endfunction

    function void requests(bit in_reset);
      if (bus.rdo_valid !== 1'b1 || !state.checks_on)
        return;
      if (in_reset) begin
        requests_ignored++;
        return;
      end
      requests_taken++;
      state.model.request(bus.rdo_tag);
    endfunction

    function void frame_port(bit in_reset);
      bit transfer;
      if (!state.checks_on)
        return;
      if (in_reset) begin
        if (bus.frame_valid !== 1'b0)
          state.fail($sformatf("frame_valid is %b in core reset", bus.frame_valid));
        frame_waiting = 1'b0;
        return;
      end
      if ($isunknown(bus.frame_valid))
        state.fail("frame_valid is unknown");
      if (frame_waiting && (bus.frame_valid !== 1'b1 || bus.frame_data !== frame_data_held ||
                            bus.frame_type !== frame_type_held))
        state.fail($sformatf("frame changed before it was taken: valid %b type %0d data 0x%016h, held type %0d data 0x%016h",
                             bus.frame_valid, bus.frame_type, bus.frame_data, frame_type_held,
                             frame_data_held));
      transfer        = bus.frame_valid === 1'b1 && bus.frame_ready === 1'b1;
      frame_waiting   = bus.frame_valid === 1'b1 && bus.frame_ready !== 1'b1;
      frame_data_held = bus.frame_data;
      frame_type_held = bus.frame_type;
      if (!transfer)
        return;
      frames_total++;
      state.model.frame_sent();
      if (logging)
        frame_edges.push_back(state.edge_count);
      parser.on_frame(bus.frame_type, bus.frame_data, state.edge_count);
    endfunction

    // The synchronizer asserts and releases at the second edge; transfers at
    // the asserting edge still count
    function void core_sync();
      bit was_reset;
      bit now_reset;
      was_reset = !state.core_sync[1];
      state.core_sync[1] = state.core_sync[0];
      state.core_sync[0] = bus.rst_n === 1'b1;
      now_reset = !state.core_sync[1];
      state.core_reset_active = now_reset;
      if (now_reset && !was_reset) begin
        state.model.core_reset();
        parser.reset();
        state.checks_on = 1'b1;
        state.core_reset_count++;
        frame_waiting = 1'b0;
      end
      if (!now_reset && was_reset)
        state.core_release_edge = state.edge_count;
    endfunction

    // ------------------------------------------------------------------------
    // AXI domain
    // ------------------------------------------------------------------------

    function axi_sample_t read_axi();
      axi_sample_t sample;
      sample.awvalid = bus.awvalid;
      sample.awready = bus.awready;
      sample.awaddr  = bus.awaddr;
      sample.wvalid  = bus.wvalid;
      sample.wready  = bus.wready;
      sample.wdata   = bus.wdata;
      sample.wstrb   = bus.wstrb;
      sample.bvalid  = bus.bvalid;
      sample.bready  = bus.bready;
      sample.bresp   = bus.bresp;
      sample.arvalid = bus.arvalid;
      sample.arready = bus.arready;
      sample.araddr  = bus.araddr;
      sample.rvalid  = bus.rvalid;
      sample.rready  = bus.rready;
      sample.rdata   = bus.rdata;
      sample.rresp   = bus.rresp;
      return sample;
    endfunction

    // Every AXI output is a register on axi_clk, so none may change at a clk
    // edge that is not an axi_clk edge
    function void check_axi_outputs();
      axi_sample_t sample;
      sample = read_axi();
      if (axi_checks_on && !axi_previous_edge &&
          {sample.awready, sample.wready, sample.bvalid, sample.bresp, sample.arready,
           sample.rvalid, sample.rdata, sample.rresp} !==
          {axi_previous.awready, axi_previous.wready, axi_previous.bvalid, axi_previous.bresp,
           axi_previous.arready, axi_previous.rvalid, axi_previous.rdata, axi_previous.rresp})
        state.fail($sformatf("an AXI output changed at a clk edge that is not an axi_clk edge: awready %b wready %b bvalid %b arready %b rvalid %b rdata 0x%08h",
                             sample.awready, sample.wready, sample.bvalid, sample.arready,
                             sample.rvalid, sample.rdata));
      axi_previous      = sample;
      axi_previous_edge = bus.axi_clk_en === 1'b1;
    endfunction

    // Read data that the monitor can predict at the transfer edge
    function bit read_known(logic [7:0] address);
      case ({address[7:2], 2'b00})
        REG_CHIP_ID, REG_CONTROL : return 1'b1;
        REG_STATUS               : return 1'b0;
        default                  : return address[7:2] > 6'h0B || address[7:2] == 6'h03;
      endcase
    endfunction

    function void axi_edge();
      axi_sample_t sample;
      bit          in_reset;
      bit          now_reset;
      sample   = read_axi();
      in_reset = !state.axi_sync[1];
      state.axi_edge_now = 1'b1;
      state.axi_edge_count++;
      state.axi_sample = sample;
      if (axi_checks_on)
        axi_contract(sample);
      write_handshake = axi_checks_on && !in_reset && sample.awvalid && sample.awready &&
                        sample.wvalid && sample.wready;
      read_handshake  = axi_checks_on && !in_reset && sample.arvalid && sample.arready;

      // A read at the edge of a write returns the value before it
      if (read_handshake) begin
        read_expected_known = read_known(sample.araddr);
        read_expected       = state.model.read_value(sample.araddr);
      end
      if (write_handshake)
        state.model.write_register(sample.awaddr, sample.wdata, sample.wstrb);
      axi_next(sample);
      axi_held = sample;

      state.axi_sync[1] = state.axi_sync[0];
      state.axi_sync[0] = bus.s_axi_aresetn === 1'b1;
      now_reset = !state.axi_sync[1];
      axi_reset_edge = now_reset && !in_reset;
      state.axi_reset_active = now_reset;

      // The internal reset clears every AXI register while it is asserted and
      // at the edge that releases it
      if (now_reset || in_reset) begin
        expect_write_ready = 1'b0;
        expect_bvalid      = 1'b0;
        expect_arready     = 1'b0;
        expect_rvalid      = 1'b0;
      end
      if (axi_reset_edge) begin
        state.model.set_control(CONTROL_RESET[3:0], CONTROL_RESET[8]);
        state.axi_reset_count++;
        axi_checks_on = 1'b1;
        write_handshake = 1'b0;
        read_handshake  = 1'b0;
      end
      if (!now_reset && in_reset)
        state.axi_release_edge = state.axi_edge_count;
    endfunction

    // Outputs after this edge from the outputs and inputs before it
    function void axi_next(axi_sample_t sample);
      bit write_transfer;
      bit read_transfer;
      write_transfer = sample.awvalid && sample.wvalid && expect_write_ready;
      read_transfer  = sample.arvalid && expect_arready;
      expect_write_ready = sample.awvalid && sample.wvalid && !expect_write_ready &&
                           (!expect_bvalid || sample.bready);
      expect_bvalid      = write_transfer || (expect_bvalid && !sample.bready);
      if (read_transfer) begin
        expect_rdata_known = read_expected_known;
        expect_rdata       = read_expected;
      end else if (expect_rvalid && !sample.rready) begin
        expect_rdata_known = 1'b1;
        expect_rdata       = sample.rdata;
      end
      expect_rvalid  = read_transfer || (expect_rvalid && !sample.rready);
      expect_arready = !expect_rvalid;
    endfunction

    function void axi_contract(axi_sample_t sample);
      string text;
      text = $sformatf("axi edge %0d: aw %b%b w %b%b b %b%b ar %b%b r %b%b", state.axi_edge_count,
                       sample.awvalid, sample.awready, sample.wvalid, sample.wready,
                       sample.bvalid, sample.bready, sample.arvalid, sample.arready,
                       sample.rvalid, sample.rready);
      if (sample.awready !== expect_write_ready || sample.wready !== expect_write_ready)
        state.fail($sformatf("awready %b wready %b, expected %b (%s)", sample.awready,
                             sample.wready, expect_write_ready, text));
      if (sample.bvalid !== expect_bvalid)
        state.fail($sformatf("bvalid %b, expected %b (%s)", sample.bvalid, expect_bvalid, text));
      if (sample.arready !== expect_arready)
        state.fail($sformatf("arready %b, expected %b (%s)", sample.arready, expect_arready,
                             text));
      if (sample.rvalid !== expect_rvalid)
        state.fail($sformatf("rvalid %b, expected %b (%s)", sample.rvalid, expect_rvalid, text));
      if (sample.bresp !== 2'b00 || sample.rresp !== 2'b00)
        state.fail($sformatf("bresp %b rresp %b, expected OKAY", sample.bresp, sample.rresp));
      if (expect_rvalid && expect_rdata_known && sample.rdata !== expect_rdata)
        state.fail($sformatf("rdata 0x%08h, expected 0x%08h (%s)", sample.rdata, expect_rdata,
                             text));

      // The bench's own master keeps each valid and payload until accepted
      if (state.axi_reset_active)
        return;
      if (axi_held.awvalid && !axi_held.awready &&
          (sample.awvalid !== 1'b1 || sample.awaddr !== axi_held.awaddr))
        state.fail("bench withdrew or changed the write address before it was accepted");
      if (axi_held.wvalid && !axi_held.wready &&
          (sample.wvalid !== 1'b1 || {sample.wdata, sample.wstrb} !== {axi_held.wdata, axi_held.wstrb}))
        state.fail("bench withdrew or changed the write data before it was accepted");
      if (axi_held.arvalid && !axi_held.arready &&
          (sample.arvalid !== 1'b1 || sample.araddr !== axi_held.araddr))
        state.fail("bench withdrew or changed the read address before it was accepted");
    endfunction
  endclass

  bench_monitor monitor_instance;

endpackage
