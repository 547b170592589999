// ============================================================================
// tb_drivers.sv  Port signals, shared state and port drivers
// ============================================================================

`timescale 1ns/1ps


package warrigal_tb_drivers;

  import warrigal_model::*;

  // ==========================================================================
  // Shared state
  // ==========================================================================

  // AXI outputs and the bench's own AXI drives, as seen before an edge
  typedef struct packed {
    logic        awvalid;
    logic        awready;
    logic [7:0]  awaddr;
    logic        wvalid;
    logic        wready;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        bvalid;
    logic        bready;
    logic [1:0]  bresp;
    logic        arvalid;
    logic        arready;
    logic [7:0]  araddr;
    logic        rvalid;
    logic        rready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
  } axi_sample_t;

  // One request of a scripted AXI sequence. The waits count axi_clk cycles
  // from the acceptance of the channel's previous request, or from the start.
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_wait;
    int          data_wait;
  } axi_request_t;

  // Values the bench drives onto the inputs and the values the top samples
  // before each rising clk edge. The top copies them to and from the ports,
  // because the simulator mis-schedules writes through a virtual interface.
  class bench_pins;
    logic          axi_clk_en;
    logic          rst_n;
    logic          s_axi_aresetn;
    logic [7:0]    col_valid;
    logic [7:0]    col_ready;
    logic [99:0]   col_data [8];
    logic          rdo_valid;
    logic [5:0]    rdo_tag;
    logic          frame_valid;
    logic          frame_ready;
    logic [63:0]   frame_data;
    logic [1:0]    frame_type;
    logic          awvalid;
    logic          awready;
    logic [7:0]    awaddr;
    logic          wvalid;
    logic          wready;
    logic [31:0]   wdata;
    logic [3:0]    wstrb;
    logic          bvalid;
    logic          bready;
    logic [1:0]    bresp;
    logic          arvalid;
    logic          arready;
    logic [7:0]    araddr;
    logic          rvalid;
    logic          rready;
    logic [31:0]   rdata;
    logic [1:0]    rresp;
    logic          test_mode;
    logic          scan_en;
    logic [5:0]    scan_in;
    logic [5:0]    scan_out;
  endclass

  class bench_state;
    event        falling;
    int          edge_count;
    bit          axi_edge_now;
    int          axi_edge_count;
    axi_sample_t axi_sample;

    // Synchronizers as the bench expects them
    bit          core_sync [2];
    bit          axi_sync  [2];
    bit          core_reset_active;
    bit          axi_reset_active;
    int          core_reset_count;
    int          axi_reset_count;
    int          core_release_edge;
    int          axi_release_edge;

    // Checks start with the first core reset
    bit          checks_on;
    int          errors;
    int          max_errors;
    int          trace_cycles;
    scoreboard   model;

    function new();
      edge_count        = 0;
      axi_edge_now      = 1'b0;
      axi_edge_count    = 0;
      core_sync         = '{1'b1, 1'b1};
      axi_sync          = '{1'b1, 1'b1};
      core_reset_active = 1'b0;
      axi_reset_active  = 1'b0;
      core_reset_count  = 0;
      axi_reset_count   = 0;
      core_release_edge = 0;
      axi_release_edge  = 0;
      checks_on         = 1'b0;
      errors            = 0;
      max_errors        = 25;
      trace_cycles      = 0;
      void'($value$plusargs("trace=%d", trace_cycles));
      model             = new();
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR cycle %0d: %s", edge_count, text);
    endfunction

    function int total_errors();
      return errors + model.errors;
    endfunction
  endclass

  bench_state state;
  bench_pins  pins;

  function automatic record_t make_record(logic [5:0] tag, logic [12:0] address,
                                          logic [15:0] map, bit eoe);
    record_t record;
    record.tag     = tag;
    record.address = address;
    record.map     = map;
    record.tot     = {$urandom(), $urandom()};
    record.eoe     = eoe;
    return record;
  endfunction

  // ==========================================================================
  // Column source
  // ==========================================================================

  // One end-of-column stream: it holds each record until it is accepted and
  // leaves random gaps between records when asked to
  class column_source;
    bench_pins bus;
    int          port;
    record_t     queue[$];
    int          gap_pct;
    bit          paused;
    bit          presenting;
    record_t     current;
    int          accepted_count;

    function new(bench_pins bus, int port);
      this.bus       = bus;
      this.port      = port;
      gap_pct        = 0;
      paused         = 1'b0;
      presenting     = 1'b0;
      accepted_count = 0;
    endfunction

    function void push(record_t record);
      queue.push_back(record);
    endfunction

    function bit idle();
      return !presenting && queue.size() == 0;
    endfunction

    // Called at the negative edge
    function void step();
      if (presenting)
        return;
      if (!paused && queue.size() > 0 && $urandom_range(99) >= gap_pct) begin
        current    = queue.pop_front();
        presenting = 1'b1;
        bus.col_valid[port] = 1'b1;
        bus.col_data[port]  = current;
      end else begin
        bus.col_valid[port] = 1'b0;
        bus.col_data[port]  = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
    endfunction

    // Called by the monitor at the transfer edge
    function void accepted();
      presenting = 1'b0;
      accepted_count++;
    endfunction

    function void junk();
      bus.col_valid[port] = 1'($urandom());
      bus.col_data[port]  = {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    // Records not yet accepted, the one on the port included
    function int pending();
      return queue.size() + (presenting ? 1 : 0);
    endfunction
  endclass

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Acts on axi_clk edges only: it changes its outputs in the clk cycle
  // that follows an edge and judges a handshake by the values before an edge.
  // The write address may lead the write data by some axi_clk cycles, or
  // trail it when the lead is negative.
  class axi_master;
    bench_pins bus;
    int          response_delay_max;
    int          address_lead;
    int          timeout;
    int          write_edge;
    int          read_edge;
    int          write_clk_edge;

    function new(bench_pins bus);
      this.bus           = bus;
      response_delay_max = 0;
      address_lead       = 0;
      timeout            = 64;
    endfunction

    function void idle_write();
      bus.awvalid = 1'b0;
      bus.wvalid  = 1'b0;
      bus.bready  = 1'b0;
      bus.awaddr  = 8'($urandom());
      bus.wdata   = $urandom();
      bus.wstrb   = 4'($urandom());
    endfunction

    function void idle_read();
      bus.arvalid = 1'b0;
      bus.rready  = 1'b0;
      bus.araddr  = 8'($urandom());
    endfunction

    function void junk();
      bus.awvalid = 1'($urandom());
      bus.wvalid  = 1'($urandom());
      bus.bready  = 1'($urandom());
      bus.arvalid = 1'($urandom());
      bus.rready  = 1'($urandom());
      bus.awaddr  = 8'($urandom());
      bus.araddr  = 8'($urandom());
      bus.wdata   = $urandom();
      bus.wstrb   = 4'($urandom());
    endfunction

    // Wait for the clk cycle that follows the next axi_clk edge
    task next_edge();
      do
        @(state.falling);
      while (!state.axi_edge_now);
    endtask

    // Status: 0 done, 1 lost in an AXI reset, 2 timed out. Each channel
    // keeps its valid and payload until its own handshake, and readiness is
    // only judged from the values seen before an edge.
    task write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
               output int status);
      int          waited;
      int          delay;
      bit          address_done;
      bit          data_done;
      axi_sample_t sample;
      next_edge();
      bus.awaddr   = address;
      bus.wdata    = data;
      bus.wstrb    = strobe;
      bus.awvalid  = address_lead >= 0;
      bus.wvalid   = address_lead <= 0;
      address_done = 1'b0;
      data_done    = 1'b0;
      waited       = 0;
      while (!(address_done && data_done)) begin
        next_edge();
        sample = state.axi_sample;
        if (state.axi_reset_active) begin
          idle_write();
          status = 1;
          return;
        end
        if (sample.awvalid && sample.awready) begin
          address_done = 1'b1;
          bus.awvalid  = 1'b0;
          bus.awaddr   = 8'($urandom());
        end
        if (sample.wvalid && sample.wready) begin
          data_done = 1'b1;
          bus.wvalid = 1'b0;
          bus.wdata  = $urandom();
        end
        if (address_done && data_done) begin
          write_edge     = state.axi_edge_count;
          write_clk_edge = state.edge_count;
        end else if (++waited > timeout) begin
          state.fail($sformatf("AXI write to 0x%02h never accepted", address));
          idle_write();
          status = 2;
          return;
        end
        if (waited >= -address_lead && !address_done)
          bus.awvalid = 1'b1;
        if (waited >= address_lead && !data_done)
          bus.wvalid = 1'b1;
      end
      delay  = $urandom_range(response_delay_max);
      waited = 0;
      forever begin
        if (delay == 0)
          bus.bready = 1'b1;
        next_edge();
        sample = state.axi_sample;
        if (state.axi_reset_active) begin
          idle_write();
          status = 1;
          return;
        end
        if (sample.bvalid && sample.bready) begin
          bus.bready = 1'b0;
          status = 0;
          return;
        end
        if (sample.bvalid && delay > 0)
          delay--;
        if (++waited > timeout) begin
          state.fail($sformatf("AXI write to 0x%02h never answered", address));
          idle_write();
          status = 2;
          return;
        end
      end
    endtask

    task read(input logic [7:0] address, output logic [31:0] data, output int status);
      int          waited;
      int          delay;
      bit          accepted;
      axi_sample_t sample;
      next_edge();
      bus.arvalid = 1'b1;
      bus.araddr  = address;
      accepted    = 1'b0;
      waited      = 0;
      data        = 'x;
      while (!accepted) begin
        next_edge();
        sample = state.axi_sample;
        if (state.axi_reset_active) begin
          idle_read();
          status = 1;
          return;
        end
        if (sample.arvalid && sample.arready) begin
          accepted  = 1'b1;
          read_edge = state.axi_edge_count;
        end else if (++waited > timeout) begin
          state.fail($sformatf("AXI read of 0x%02h never accepted", address));
          idle_read();
          status = 2;
          return;
        end
      end
      bus.arvalid = 1'b0;
      bus.araddr  = 8'($urandom());
      delay       = $urandom_range(response_delay_max);
      waited      = 0;
      forever begin
        if (delay == 0)
          bus.rready = 1'b1;
        next_edge();
        sample = state.axi_sample;
        if (state.axi_reset_active) begin
          idle_read();
          status = 1;
          return;
        end
        if (sample.rvalid && sample.rready) begin
          bus.rready = 1'b0;
          data   = sample.rdata;
          status = 0;
          return;
        end
        if (sample.rvalid && delay > 0)
          delay--;
        if (++waited > timeout) begin
          state.fail($sformatf("AXI read of 0x%02h never answered", address));
          idle_read();
          status = 2;
          return;
        end
      end
    endtask

    // ------------------------------------------------------------------------
    // Scripted requests on all channels at once
    // ------------------------------------------------------------------------

    // Writes go out on AW and W and reads on AR, each channel in list order
    // and independent of the others, so requests of both kinds are in flight
    // together. A response waits hold cycles with its ready low before the
    // ready rises. Gives the axi_clk edge of each write and read transfer and
    // the data of each read; status as for write and read.
    task run_requests(input axi_request_t requests[$], input int bready_hold,
                      input int rready_hold, output int write_edges[$],
                      output int read_edges[$], output logic [31:0] read_data[$],
                      output int status);
      axi_request_t writes[$];
      axi_request_t reads[$];
      int          address_next;
      int          data_next;
      int          read_next;
      int          address_wait;
      int          data_wait;
      int          read_wait;
      int          responses;
      int          b_held;
      int          r_held;
      int          waited;
      axi_sample_t sample;
      foreach (requests[i])
        if (requests[i].write)
          writes.push_back(requests[i]);
        else
          reads.push_back(requests[i]);
      write_edges.delete();
      read_edges.delete();
      read_data.delete();
      address_next = 0;
      data_next    = 0;
      read_next    = 0;
      address_wait = writes.size() > 0 ? writes[0].address_wait : 0;
      data_wait    = writes.size() > 0 ? writes[0].data_wait : 0;
      read_wait    = reads.size() > 0 ? reads[0].address_wait : 0;
      responses    = 0;
      b_held       = 0;
      r_held       = 0;
      waited       = 0;
      next_edge();
      forever begin

        // Drive for the coming cycle
        if (!bus.awvalid && address_next < writes.size()) begin
          if (address_wait <= 0) begin
            bus.awvalid = 1'b1;
            bus.awaddr  = writes[address_next].address;
          end else
            address_wait--;
        end
        if (!bus.wvalid && data_next < writes.size()) begin
          if (data_wait <= 0) begin
            bus.wvalid = 1'b1;
            bus.wdata  = writes[data_next].data;
            bus.wstrb  = writes[data_next].strobe;
          end else
            data_wait--;
        end
        if (!bus.arvalid && read_next < reads.size()) begin
          if (read_wait <= 0) begin
            bus.arvalid = 1'b1;
            bus.araddr  = reads[read_next].address;
          end else
            read_wait--;
        end
        bus.bready = b_held >= bready_hold;
        bus.rready = r_held >= rready_hold;

        next_edge();
        sample = state.axi_sample;
        if (state.axi_reset_active) begin
          idle_write();
          idle_read();
          status = 1;
          return;
        end

        // Handshakes at the edge just passed
        if (sample.awvalid && sample.awready) begin
          bus.awvalid = 1'b0;
          bus.awaddr  = 8'($urandom());
          write_edges.push_back(state.axi_edge_count);
          if (++address_next < writes.size())
            address_wait = writes[address_next].address_wait;
        end
        if (sample.wvalid && sample.wready) begin
          bus.wvalid = 1'b0;
          bus.wdata  = $urandom();
          if (++data_next < writes.size())
            data_wait = writes[data_next].data_wait;
        end
        if (sample.arvalid && sample.arready) begin
          bus.arvalid = 1'b0;
          bus.araddr  = 8'($urandom());
          read_edges.push_back(state.axi_edge_count);
          if (++read_next < reads.size())
            read_wait = reads[read_next].address_wait;
        end
        if (sample.bvalid && sample.bready) begin
          responses++;
          b_held = 0;
        end else if (sample.bvalid)
          b_held++;
        if (sample.rvalid && sample.rready) begin
          read_data.push_back(sample.rdata);
          r_held = 0;
        end else if (sample.rvalid)
          r_held++;

        if (responses == writes.size() && read_data.size() == reads.size()) begin
          bus.bready = 1'b0;
          bus.rready = 1'b0;
          status = 0;
          return;
        end
        if (++waited > timeout * (requests.size() + 1)) begin
          state.fail($sformatf("scripted AXI requests stuck: %0d of %0d writes and %0d of %0d reads accepted, %0d and %0d answered",
                               write_edges.size(), writes.size(), read_edges.size(),
                               reads.size(), responses, read_data.size()));
          idle_write();
          idle_read();
          status = 2;
          return;
        end
      end
    endtask
  endclass

endpackage
