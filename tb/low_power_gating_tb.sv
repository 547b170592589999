// ============================================================================
// low_power_gating_tb.sv  Bank clock gates against their allowed cycles
// ============================================================================

`timescale 1ns/1ps

module low_power_gating_tb;

  import warrigal_tb_drivers::*;
  import warrigal_tb_checks::*;
  import low_power_gating::*;

  logic          clk = 1'b0;
  logic          axi_clk_en = 1'b0;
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

  real period_ns = 7.5;

  // ==========================================================================
  // Design
  // ==========================================================================

  warrigal_enc dut (
    .clk           (clk),
    .axi_clk_en    (axi_clk_en),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .col0_valid    (col_valid[0]),
    .col0_ready    (col_ready[0]),
    .col0_data     (col_data[0]),
    .col1_valid    (col_valid[1]),
    .col1_ready    (col_ready[1]),
    .col1_data     (col_data[1]),
    .col2_valid    (col_valid[2]),
    .col2_ready    (col_ready[2]),
    .col2_data     (col_data[2]),
    .col3_valid    (col_valid[3]),
    .col3_ready    (col_ready[3]),
    .col3_data     (col_data[3]),
    .col4_valid    (col_valid[4]),
    .col4_ready    (col_ready[4]),
    .col4_data     (col_data[4]),
    .col5_valid    (col_valid[5]),
    .col5_ready    (col_ready[5]),
    .col5_data     (col_data[5]),
    .col6_valid    (col_valid[6]),
    .col6_ready    (col_ready[6]),
    .col6_data     (col_data[6]),
    .col7_valid    (col_valid[7]),
    .col7_ready    (col_ready[7]),
    .col7_data     (col_data[7]),
    .rdo_valid     (rdo_valid),
    .rdo_tag       (rdo_tag),
    .frame_valid   (frame_valid),
    .frame_ready   (frame_ready),
    .frame_data    (frame_data),
    .frame_type    (frame_type),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Gate probes
  // ==========================================================================

  // The gated clocks have no port, so these probes name each bank gate's
  // output inside the design. Nothing else is read from inside: the allowed
  // cycles come from the ports and the model.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_probe
    for (genvar entry = 0; entry < 16; entry++) begin : g_table_probe
      always @(posedge dut.g_lane[lane].u_lane.u_event_buffer.g_entry[entry].u_entry_gate.gated_clk)
        if (watch != null)
          watch.opened(TABLE, 16 * lane + entry);
    end

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot_probe
      always @(posedge dut.g_lane[lane].u_lane.u_lane_packer.g_slot[slot].u_slot_gate.gated_clk)
        if (watch != null)
          watch.opened(SLOT, 4 * lane + slot);
    end

    always @(posedge dut.u_frame_merger.g_field[lane].u_field_gate.gated_clk)
      if (watch != null)
        watch.opened(FIELD, lane);
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_queue_probe
    always @(posedge dut.u_readout_ctrl.g_queue[pair].u_queue_gate.gated_clk)
      if (watch != null)
        watch.opened(QUEUE, pair);
  end

  for (genvar entry = 0; entry < FIFO_ENTRIES; entry++) begin : g_fifo_probe
    always @(posedge dut.u_frame_fifo.g_entry[entry].u_entry_gate.gated_clk)
      if (watch != null)
        watch.opened(FIFO, entry);
  end

  for (genvar counter = 0; counter < 8; counter++) begin : g_counter_probe
    always @(posedge dut.u_axi_regs.g_counter[counter].u_counter_gate.gated_clk)
      if (watch != null)
        watch.opened(COUNTER, counter);
  end

  always @(posedge dut.u_axi_regs.u_read_gate.gated_clk)
    if (watch != null)
      watch.opened(READ, 0);

  // ==========================================================================
  // Clocks, drives and samples
  // ==========================================================================

  initial
    forever
      #(period_ns / 2.0) clk = ~clk;

  // Same timing as the locked top. The gates that opened at a rising edge
  // are judged at the next falling edge, when every gated clock has risen.
  always @(negedge clk) begin
    axi_clk_en <= ~axi_clk_en;
    if (watch != null)
      watch.judge();
    if (state != null)
      -> state.falling;
    #(period_ns / 4.0);
    if (pins != null)
      apply_inputs();
    #(period_ns / 8.0);
    if (pins != null)
      sample_ports();
  end

  always @(posedge clk)
    if (pins != null && monitor_instance != null) begin
      if (watch != null)
        watch.before_edge();
      monitor_instance.sample_edge();
      if (watch != null)
        watch.after_edge();
    end

  function automatic void apply_inputs();
    rst_n         = pins.rst_n;
    s_axi_aresetn = pins.s_axi_aresetn;
    col_valid     = pins.col_valid;
    col_data      = pins.col_data;
    rdo_valid     = pins.rdo_valid;
    rdo_tag       = pins.rdo_tag;
    frame_ready   = pins.frame_ready;
    awvalid       = pins.awvalid;
    awaddr        = pins.awaddr;
    wvalid        = pins.wvalid;
    wdata         = pins.wdata;
    wstrb         = pins.wstrb;
    bready        = pins.bready;
    arvalid       = pins.arvalid;
    araddr        = pins.araddr;
    rready        = pins.rready;
    test_mode     = pins.test_mode;
    scan_en       = pins.scan_en;
    scan_in       = pins.scan_in;
  endfunction

  function automatic void sample_ports();
    pins.axi_clk_en  = axi_clk_en;
    pins.col_ready   = col_ready;
    pins.frame_valid = frame_valid;
    pins.frame_data  = frame_data;
    pins.frame_type  = frame_type;
    pins.awready     = awready;
    pins.wready      = wready;
    pins.bvalid      = bvalid;
    pins.bresp       = bresp;
    pins.arready     = arready;
    pins.rvalid      = rvalid;
    pins.rdata       = rdata;
    pins.rresp       = rresp;
    pins.scan_out    = scan_out;
  endfunction

  // ==========================================================================
  // Run and verdict
  // ==========================================================================

  initial begin
    int limit;
    limit = 60000;
    void'($value$plusargs("max_cycles=%d", limit));
    repeat (limit)
      @(posedge clk);
    $error("GATING watchdog: run still going after %0d cycles", limit);
    if (watch != null)
      watch.report();
    $display("GATING BANKS FAIL");
    $finish;
  end

  initial begin
    gating_run run;
    int        seed;
    int        idle_cycles;
    seed        = 1;
    idle_cycles = 4000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($urandom(seed));
    $display("NOTE gating seed %0d, idle window of %0d cycles", seed, idle_cycles);
    run = new();
    run.run_all(idle_cycles);
    watch.judge_totals();
    watch.report();
    $display("NOTE gating bench events %0d, fields %0d, frames %0d, bench errors %0d",
             run.parser.events_done, run.parser.fields_done, run.monitor.frames_total,
             state.total_errors());
    if (state.total_errors() != 0)
      $error("GATING bench found %0d errors on the clock-gated design", state.total_errors());
    if (watch.total_faults() == 0 && state.total_errors() == 0)
      $display("GATING BANKS PASS");
    else
      $display("GATING BANKS FAIL");
    $finish;
  end

endmodule
