// ============================================================================
// warrigal_model.sv  Event-level reference model of the encoder
// ============================================================================

package warrigal_model;

  // ==========================================================================
  // Sizes, registers and frame types
  // ==========================================================================

  localparam int LANES          = 4;
  localparam int PORTS          = 8;
  localparam int BUFFER_RECORDS = 256;
  localparam int REQUEST_QUEUE  = 16;
  localparam int DISCARD_WINDOW = 47;
  localparam int COUNTER_MAX    = 65535;

  localparam logic [7:0] REG_CHIP_ID       = 8'h00;
  localparam logic [7:0] REG_CONTROL       = 8'h04;
  localparam logic [7:0] REG_STATUS        = 8'h08;
  localparam logic [7:0] REG_EVT_SENT      = 8'h10;
  localparam logic [7:0] REG_FRAMES_SENT   = 8'h14;
  localparam logic [7:0] REG_REQ_DROPPED   = 8'h18;
  localparam logic [7:0] REG_EVT_DISCARDED = 8'h1C;
  localparam logic [7:0] REG_TRUNC_L0      = 8'h20;
  localparam logic [7:0] REG_TRUNC_L3      = 8'h2C;

  localparam logic [31:0] CHIP_ID_VALUE = 32'h5745_4E43;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_000F;

  localparam logic [1:0] FRAME_HEADER = 2'd0;
  localparam logic [1:0] FRAME_DATA   = 2'd1;
  localparam logic [1:0] FRAME_LAST   = 2'd2;
  localparam logic [1:0] FRAME_EMPTY  = 2'd3;

  typedef struct packed {
    logic [5:0]  tag;
    logic [12:0] address;
    logic [15:0] map;
    logic [63:0] tot;
    logic        eoe;
  } record_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [63:0] data;
  } frame_t;

  // ==========================================================================
  // Codes
  // ==========================================================================

  function automatic bit any_hit(logic [15:0] map, int base, int width);
    int unsigned window;
    window = (32'(map) >> base) & ((32'd1 << width) - 1);
    return window != 0;
  endfunction

  function automatic int tree_length(logic [15:0] map);
    int length;
    length = 0;
    for (int width = 16; width >= 2; width = width / 2)
      for (int base = 0; base < 16; base = base + width)
        if (any_hit(map, base, width))
          length = length + 2;
    return length;
  endfunction

  // Bit i of the result is the i-th bit sent
  function automatic logic [29:0] tree_code(logic [15:0] map);
    logic [29:0] code;
    int          position;
    code     = '0;
    position = 0;
    for (int width = 16; width >= 2; width = width / 2)
      for (int base = 0; base < 16; base = base + width)
        if (any_hit(map, base, width)) begin
          code[position]     = any_hit(map, base, width / 2);
          code[position + 1] = any_hit(map, base + width / 2, width / 2);
          position = position + 2;
        end
    return code;
  endfunction

  function automatic bit raw_chosen(logic [15:0] map, bit force_raw);
    return force_raw || tree_length(map) >= 16;
  endfunction

  function automatic int field_length(logic [15:0] map, bit force_raw);
    int code_bits;
    code_bits = raw_chosen(map, force_raw) ? 16 : tree_length(map);
    return 14 + code_bits + 4 * $countones(map);
  endfunction

  function automatic logic [3:0] tot_of(logic [63:0] tot, int pixel);
    return 4'((tot >> (4 * pixel)) & 64'hF);
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("tag %0d address 0x%04h map 0x%04h tot 0x%016h eoe %0b",
                     record.tag, record.address, record.map, record.tot, record.eoe);
  endfunction

  // ==========================================================================
  // Lane entry and released event
  // ==========================================================================

  class lane_entry;
    logic [5:0] tag;
    bit         enabled;
    bit         truncated;
    int         count;
    int         lost;
    record_t    records[$];
  endclass

  class event_data;
    logic [5:0] tag;
    bit         enabled   [LANES];
    bit         truncated [LANES];
    int         count     [LANES];
    record_t    records   [LANES][$];
    bit         force_raw;
    int         serial;
    int         request_edge;
    bit         probe;

    // Force-raw changed while the event may be in the encoder, so each
    // field may carry either code where the tree would be kept
    bit         raw_either;
    int         raw_toggles_at_release;

    // Edges of the header and of the last frame at the frame port
    int         header_edge;
    int         done_edge;

    // Data stream and the field that owns each part of it
    bit         stream[$];
    int         field_start[$];
    int         field_lane[$];
    int         field_index[$];
    frame_t     frames[$];

    function logic [63:0] header_data();
      logic [63:0] data;
      data        = '0;
      data[5:0]   = tag;
      for (int lane = 0; lane < LANES; lane++) begin
        data[6 + lane]  = enabled[lane];
        data[10 + lane] = truncated[lane];
      end
      data[22:14] = 9'(count[0]);
      data[31:23] = 9'(count[1]);
      data[40:32] = 9'(count[2]);
      data[49:41] = 9'(count[3]);
      return data;
    endfunction

    function int total_count();
      return count[0] + count[1] + count[2] + count[3];
    endfunction

    function void append_field(record_t record, int lane, int index);
      bit          raw;
      logic [29:0] code;
      field_start.push_back(stream.size());
      field_lane.push_back(lane);
      field_index.push_back(index);
      raw = raw_chosen(record.map, force_raw);
      for (int i = 0; i < 13; i++)
        stream.push_back(record.address[i]);
      stream.push_back(raw);
      if (raw) begin
        for (int i = 0; i < 16; i++)
          stream.push_back(record.map[i]);
      end else begin
        code = tree_code(record.map);
        for (int i = 0; i < tree_length(record.map); i++)
          stream.push_back(code[i]);
      end
      for (int pixel = 0; pixel < 16; pixel++)
        if (record.map[pixel])
          for (int i = 0; i < 4; i++)
            stream.push_back(record.tot[4 * pixel + i]);
    endfunction

    // Header, then the rounds cut into frames
    function void build();
      frame_t frame;
      int     rounds;
      stream.delete();
      field_start.delete();
      field_lane.delete();
      field_index.delete();
      frames.delete();
      frame.kind = (total_count() == 0) ? FRAME_EMPTY : FRAME_HEADER;
      frame.data = header_data();
      frames.push_back(frame);
      rounds = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (count[lane] > rounds)
          rounds = count[lane];
      for (int round = 0; round < rounds; round++)
        for (int lane = 0; lane < LANES; lane++)
          if (count[lane] > round)
            append_field(records[lane][round], lane, round);
      for (int start = 0; start < stream.size(); start = start + 64) begin
        frame.data = '0;
        for (int i = 0; i < 64 && start + i < stream.size(); i++)
          frame.data[i] = stream[start + i];
        frame.kind = (start + 64 >= stream.size()) ? FRAME_LAST : FRAME_DATA;
        frames.push_back(frame);
      end
    endfunction

    // Field holding stream bit position
    function int field_at(int position);
      int found;
      found = 0;
      for (int i = 0; i < field_start.size(); i++)
        if (field_start[i] <= position)
          found = i;
      return found;
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class port_event;
    logic [5:0] tag;
    record_t    records[$];
  endclass

  class scoreboard;
    // Control register as the core sees it
    bit [3:0]   lane_en;
    bit         force_raw;

    // Restart state per port: 0 skips to the first end-of-event, 1 waits
    // for alignment, 2 merges
    int         phase      [PORTS];
    bit         synced     [PORTS];
    record_t    pending    [PORTS][$];
    record_t    open_event [PORTS][$];
    port_event  port_done  [PORTS][$];
    bit         aligned;
    logic [5:0] align_tag;

    // Lanes and readout
    bit         next_enable [LANES];
    lane_entry  closed      [LANES][$];
    int         lane_closed_total [LANES];
    logic [5:0] requests[$];
    event_data  expected[$];
    int         closed_total;
    logic [5:0] closed_tags[$];
    logic [5:0] lane_tags[$];
    int         serial;

    // Edge of the monitor and a window in which force-raw may change
    int         now;
    bit         raw_uncertain;
    int         raw_toggles;

    // A lane enable changed near an event close may be sampled on either
    // side of it, so such a test cannot be judged. The lane closes an event
    // some cycles after the model does, so a change must come at least
    // ENABLE_MARGIN cycles after a close and ENABLE_LEAD cycles before one.
    localparam int ENABLE_MARGIN = 8;
    localparam int ENABLE_LEAD   = 2;
    int         enable_edge [LANES];
    int         close_edge  [LANES];

    // Status counters
    int         evt_sent;
    int         frames_sent;
    int         req_dropped;
    int         evt_discarded;
    int         trunc [LANES];

    int         errors;

    function new();
      lane_en   = 4'hF;
      force_raw = 1'b0;
      serial    = 0;
      errors    = 0;
      now       = 0;
      raw_uncertain = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        enable_edge[lane] = -1000;
        close_edge[lane]  = -1000;
      end
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR model at cycle %0d: %s", now, text);
    endfunction

    function int bump(int value);
      return (value < COUNTER_MAX) ? value + 1 : value;
    endfunction

    // Internal core reset asserted
    function void core_reset();
      for (int port = 0; port < PORTS; port++) begin
        phase[port]  = 0;
        synced[port] = 1'b0;
        pending[port].delete();
        open_event[port].delete();
        port_done[port].delete();
      end
      for (int lane = 0; lane < LANES; lane++) begin
        next_enable[lane] = 1'b0;
        closed[lane].delete();
        lane_closed_total[lane] = 0;
        trunc[lane] = 0;
      end
      aligned       = 1'b0;
      align_tag     = '0;
      requests.delete();
      expected.delete();
      closed_total  = 0;
      closed_tags.delete();
      lane_tags.delete();
      evt_sent      = 0;
      frames_sent   = 0;
      req_dropped   = 0;
      evt_discarded = 0;
    endfunction

    function void set_control(bit [3:0] enables, bit raw);
      for (int lane = 0; lane < LANES; lane++)
        if (enables[lane] != lane_en[lane]) begin
          enable_edge[lane] = now;
          if (now - close_edge[lane] < ENABLE_MARGIN)
            fail($sformatf("bench changed lane %0d enable %0d cycles after an event close",
                           lane, now - close_edge[lane]));
        end
      if (raw != force_raw)
        raw_toggles++;
      lane_en   = enables;
      force_raw = raw;
    endfunction

    // ------------------------------------------------------------------------
    // Column ports
    // ------------------------------------------------------------------------

    function void port_accept(int port, record_t record);
      case (phase[port])
        0: begin
          if (record.eoe)
            phase[port] = 1;
        end
        1: begin
          pending[port].push_back(record);
          try_align();
        end
        default: feed(port, record);
      endcase
    endfunction

    // Newest held tag, taken relative to port 0 as a signed distance
    function void try_align();
      int distance;
      int newest;
      for (int port = 0; port < PORTS; port++)
        if (pending[port].size() == 0)
          return;
      newest = 0;
      for (int port = 1; port < PORTS; port++) begin
        distance = int'($signed(6'(pending[port][0].tag - pending[0][0].tag)));
        if (distance > newest)
          newest = distance;
      end
      align_tag = 6'(pending[0][0].tag + newest);
      aligned   = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (now - enable_edge[lane] < ENABLE_LEAD)
          fail($sformatf("bench aligned lane %0d %0d cycles after its enable changed", lane,
                         now - enable_edge[lane]));
        close_edge[lane]  = now;
        next_enable[lane] = lane_en[lane];
      end
      for (int port = 0; port < PORTS; port++) begin
        phase[port] = 2;
        while (pending[port].size() > 0)
          feed(port, pending[port].pop_front());
      end
    endfunction

    function void feed(int port, record_t record);
      port_event done;
      if (!synced[port]) begin
        if (record.tag != align_tag) begin
          if ($signed(6'(record.tag - align_tag)) > 0)
            fail($sformatf("port %0d passed the alignment tag %0d: %s", port, align_tag,
                           record_text(record)));
          return;
        end
        synced[port] = 1'b1;
      end
      open_event[port].push_back(record);
      if (record.eoe) begin
        done = new();
        done.tag = record.tag;
        done.records = open_event[port];
        open_event[port].delete();
        port_done[port].push_back(done);
        try_close(port / 2);
      end
    endfunction

    // Both ports done: merge by address, even port first on ties
    function void try_close(int lane);
      port_event even;
      port_event odd;
      lane_entry entry;
      record_t   merged[$];
      int        i;
      int        j;
      while (port_done[2 * lane].size() > 0 && port_done[2 * lane + 1].size() > 0) begin
        even = port_done[2 * lane].pop_front();
        odd  = port_done[2 * lane + 1].pop_front();
        if (even.tag != odd.tag)
          fail($sformatf("lane %0d ports end events %0d and %0d together", lane, even.tag,
                         odd.tag));
        merged.delete();
        i = 0;
        j = 0;
        while (i < even.records.size() || j < odd.records.size()) begin
          if (j >= odd.records.size() ||
              (i < even.records.size() && even.records[i].address <= odd.records[j].address)) begin
            if (even.records[i].map != 0)
              merged.push_back(even.records[i]);
            i++;
          end else begin
            if (odd.records[j].map != 0)
              merged.push_back(odd.records[j]);
            j++;
          end
        end
        entry = new();
        entry.tag       = even.tag;
        entry.enabled   = next_enable[lane];
        entry.truncated = 1'b0;
        entry.lost      = 0;
        if (entry.enabled) begin
          entry.records = merged;
          if (merged.size() > BUFFER_RECORDS) begin
            entry.truncated = 1'b1;
            entry.lost      = merged.size() - BUFFER_RECORDS;
            while (entry.records.size() > BUFFER_RECORDS)
              void'(entry.records.pop_back());
            for (int k = 0; k < entry.lost; k++)
              trunc[lane] = bump(trunc[lane]);
          end
        end
        entry.count = entry.records.size();
        if (now - enable_edge[lane] < ENABLE_LEAD)
          fail($sformatf("bench closed a lane %0d event %0d cycles after its enable changed",
                         lane, now - enable_edge[lane]));
        close_edge[lane]  = now;
        next_enable[lane] = lane_en[lane];
        closed[lane].push_back(entry);
        if (lane == 0)
          lane_tags.push_back(entry.tag);
        lane_closed_total[lane]++;
        update_closed();
      end
    endfunction

    function void update_closed();
      int lowest;
      lowest = lane_closed_total[0];
      for (int lane = 1; lane < LANES; lane++)
        if (lane_closed_total[lane] < lowest)
          lowest = lane_closed_total[lane];
      while (closed_total < lowest) begin
        closed_tags.push_back(lane_tags[closed_total]);
        closed_total++;
      end
      process_requests();
    endfunction

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------

    function void request(logic [5:0] tag);
      if (requests.size() >= REQUEST_QUEUE)
        req_dropped = bump(req_dropped);
      else
        requests.push_back(tag);
      process_requests();
    endfunction

    function bit head_ready();
      for (int lane = 0; lane < LANES; lane++)
        if (closed[lane].size() == 0)
          return 1'b0;
      return 1'b1;
    endfunction

    function void process_requests();
      int         distance;
      logic [5:0] head_tag;
      event_data  released;
      while (requests.size() > 0 && head_ready()) begin
        head_tag = closed[0][0].tag;
        for (int lane = 1; lane < LANES; lane++)
          if (closed[lane][0].tag != head_tag)
            fail($sformatf("head tags differ: lane 0 has %0d, lane %0d has %0d", head_tag, lane,
                           closed[lane][0].tag));
        distance = int'(6'(requests[0] - head_tag));
        if (distance == 0) begin
          released = new();
          released.tag       = head_tag;
          released.force_raw = force_raw;
          released.serial    = serial++;
          released.probe     = 1'b0;
          released.raw_either   = raw_uncertain;
          released.raw_toggles_at_release = raw_toggles;
          released.request_edge = now;
          released.header_edge  = -1;
          released.done_edge    = -1;
          for (int lane = 0; lane < LANES; lane++) begin
            released.enabled[lane]   = closed[lane][0].enabled;
            released.truncated[lane] = closed[lane][0].truncated;
            released.count[lane]     = closed[lane][0].count;
            released.records[lane]   = closed[lane][0].records;
            void'(closed[lane].pop_front());
          end
          released.build();
          expected.push_back(released);
          void'(requests.pop_front());
          evt_sent = bump(evt_sent);
        end else if (distance <= DISCARD_WINDOW) begin
          for (int lane = 0; lane < LANES; lane++)
            void'(closed[lane].pop_front());
          evt_discarded = bump(evt_discarded);
        end else begin
          void'(requests.pop_front());
          req_dropped = bump(req_dropped);
        end
      end
    endfunction

    function void frame_sent();
      frames_sent = bump(frames_sent);
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function logic [31:0] counter(logic [7:0] address);
      case ({address[7:2], 2'b00})
        REG_EVT_SENT      : return 32'(evt_sent);
        REG_FRAMES_SENT   : return 32'(frames_sent);
        REG_REQ_DROPPED   : return 32'(req_dropped);
        REG_EVT_DISCARDED : return 32'(evt_discarded);
        8'h20             : return 32'(trunc[0]);
        8'h24             : return 32'(trunc[1]);
        8'h28             : return 32'(trunc[2]);
        8'h2C             : return 32'(trunc[3]);
        default           : return 32'h0;
      endcase
    endfunction

    function void clear_counter(logic [7:0] address);
      case ({address[7:2], 2'b00})
        REG_EVT_SENT      : evt_sent = 0;
        REG_FRAMES_SENT   : frames_sent = 0;
        REG_REQ_DROPPED   : req_dropped = 0;
        REG_EVT_DISCARDED : evt_discarded = 0;
        8'h20             : trunc[0] = 0;
        8'h24             : trunc[1] = 0;
        8'h28             : trunc[2] = 0;
        8'h2C             : trunc[3] = 0;
        default           : ;
      endcase
    endfunction

    // Register read value as the AXI port returns it
    function logic [31:0] read_value(logic [7:0] address);
      case ({address[7:2], 2'b00})
        REG_CHIP_ID : return CHIP_ID_VALUE;
        REG_CONTROL : return {23'h0, force_raw, 4'h0, lane_en};
        REG_STATUS  : return {31'h0, aligned};
        default     : return counter(address);
      endcase
    endfunction

    // Register write: CONTROL by byte lanes, counters cleared by any write
    function void write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
      case ({address[7:2], 2'b00})
        REG_CONTROL :
          set_control(strobe[0] ? data[3:0] : lane_en, strobe[1] ? data[8] : force_raw);
        REG_CHIP_ID, REG_STATUS : ;
        default : clear_counter(address);
      endcase
    endfunction

    // Events closed in every lane and not yet released or discarded
    function int held_events();
      int lowest;
      lowest = closed[0].size();
      for (int lane = 1; lane < LANES; lane++)
        if (closed[lane].size() < lowest)
          lowest = closed[lane].size();
      return lowest;
    endfunction
  endclass

endpackage
