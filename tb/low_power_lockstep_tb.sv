// ============================================================================
// low_power_lockstep_tb.sv  Released and clock-gated RTL side by side
// ============================================================================

`timescale 1ns/1ps

module low_power_lockstep_tb;

  import warrigal_tb_drivers::*;
  import warrigal_tb_checks::*;
  import low_power_lockstep::*;

  logic          clk = 1'b0;
  logic          axi_clk_en = 1'b0;
  logic          rst_n;
  logic          s_axi_aresetn;
  logic [7:0]    col_valid;
  logic [99:0]   col_data [8];
  logic          rdo_valid;
  logic [5:0]    rdo_tag;
  logic          frame_ready;
  logic          awvalid;
  logic [7:0]    awaddr;
  logic          wvalid;
  logic [31:0]   wdata;
  logic [3:0]    wstrb;
  logic          bready;
  logic          arvalid;
  logic [7:0]    araddr;
  logic          rready;
  logic          test_mode;
  logic          scan_en;
  logic [5:0]    scan_in;

  // Outputs of the clock-gated design (patched) and of the released one
  wire  [7:0]    patched_col_ready;
  wire           patched_frame_valid;
  wire  [63:0]   patched_frame_data;
  wire  [1:0]    patched_frame_type;
  wire           patched_awready;
  wire           patched_wready;
  wire           patched_bvalid;
  wire  [1:0]    patched_bresp;
  wire           patched_arready;
  wire           patched_rvalid;
  wire  [31:0]   patched_rdata;
  wire  [1:0]    patched_rresp;
  wire  [5:0]    patched_scan_out;

  wire  [7:0]    released_col_ready;
  wire           released_frame_valid;
  wire  [63:0]   released_frame_data;
  wire  [1:0]    released_frame_type;
  wire           released_awready;
  wire           released_wready;
  wire           released_bvalid;
  wire  [1:0]    released_bresp;
  wire           released_arready;
  wire           released_rvalid;
  wire  [31:0]   released_rdata;
  wire  [1:0]    released_rresp;
  wire  [5:0]    released_scan_out;

  real period_ns = 7.5;

  // ==========================================================================
  // Designs
  // ==========================================================================

  warrigal_enc dut (
    .clk           (clk),
    .axi_clk_en    (axi_clk_en),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .col0_valid    (col_valid[0]),
    .col0_ready    (patched_col_ready[0]),
    .col0_data     (col_data[0]),
    .col1_valid    (col_valid[1]),
    .col1_ready    (patched_col_ready[1]),
    .col1_data     (col_data[1]),
    .col2_valid    (col_valid[2]),
    .col2_ready    (patched_col_ready[2]),
    .col2_data     (col_data[2]),
    .col3_valid    (col_valid[3]),
    .col3_ready    (patched_col_ready[3]),
    .col3_data     (col_data[3]),
    .col4_valid    (col_valid[4]),
    .col4_ready    (patched_col_ready[4]),
    .col4_data     (col_data[4]),
    .col5_valid    (col_valid[5]),
    .col5_ready    (patched_col_ready[5]),
    .col5_data     (col_data[5]),
    .col6_valid    (col_valid[6]),
    .col6_ready    (patched_col_ready[6]),
    .col6_data     (col_data[6]),
    .col7_valid    (col_valid[7]),
    .col7_ready    (patched_col_ready[7]),
    .col7_data     (col_data[7]),
    .rdo_valid     (rdo_valid),
    .rdo_tag       (rdo_tag),
    .frame_valid   (patched_frame_valid),
    .frame_ready   (frame_ready),
    .frame_data    (patched_frame_data),
    .frame_type    (patched_frame_type),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (patched_awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (patched_wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (patched_bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (patched_bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (patched_arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (patched_rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (patched_rdata),
    .s_axi_rresp   (patched_rresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (patched_scan_out)
  );

  warrigal_enc_released released (
    .clk           (clk),
    .axi_clk_en    (axi_clk_en),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .col0_valid    (col_valid[0]),
    .col0_ready    (released_col_ready[0]),
    .col0_data     (col_data[0]),
    .col1_valid    (col_valid[1]),
    .col1_ready    (released_col_ready[1]),
    .col1_data     (col_data[1]),
    .col2_valid    (col_valid[2]),
    .col2_ready    (released_col_ready[2]),
    .col2_data     (col_data[2]),
    .col3_valid    (col_valid[3]),
    .col3_ready    (released_col_ready[3]),
    .col3_data     (col_data[3]),
    .col4_valid    (col_valid[4]),
    .col4_ready    (released_col_ready[4]),
    .col4_data     (col_data[4]),
    .col5_valid    (col_valid[5]),
    .col5_ready    (released_col_ready[5]),
    .col5_data     (col_data[5]),
    .col6_valid    (col_valid[6]),
    .col6_ready    (released_col_ready[6]),
    .col6_data     (col_data[6]),
    .col7_valid    (col_valid[7]),
    .col7_ready    (released_col_ready[7]),
    .col7_data     (col_data[7]),
    .rdo_valid     (rdo_valid),
    .rdo_tag       (rdo_tag),
    .frame_valid   (released_frame_valid),
    .frame_ready   (frame_ready),
    .frame_data    (released_frame_data),
    .frame_type    (released_frame_type),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (released_awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (released_wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (released_bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (released_bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (released_arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (released_rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (released_rdata),
    .s_axi_rresp   (released_rresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (released_scan_out)
  );

  // ==========================================================================
  // Clocks, drives and samples
  // ==========================================================================

  initial
    forever
      #(period_ns / 2.0) clk = ~clk;

  // Same timing as the locked top: drive a quarter period after the falling
  // edge, sample and compare an eighth of a period before the rising edge
  always @(negedge clk) begin
    axi_clk_en <= ~axi_clk_en;
    if (state != null)
      -> state.falling;
    #(period_ns / 4.0);
    if (pins != null)
      apply_inputs();
    #(period_ns / 8.0);
    if (pins != null) begin
      sample_ports();
      compare_outputs();
      count_transfers();
    end
  end

  always @(posedge clk)
    if (pins != null && monitor_instance != null)
      monitor_instance.sample_edge();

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

  // The model and the monitor follow the clock-gated design
  function automatic void sample_ports();
    pins.axi_clk_en  = axi_clk_en;
    pins.col_ready   = patched_col_ready;
    pins.frame_valid = patched_frame_valid;
    pins.frame_data  = patched_frame_data;
    pins.frame_type  = patched_frame_type;
    pins.awready     = patched_awready;
    pins.wready      = patched_wready;
    pins.bvalid      = patched_bvalid;
    pins.bresp       = patched_bresp;
    pins.arready     = patched_arready;
    pins.rvalid      = patched_rvalid;
    pins.rdata       = patched_rdata;
    pins.rresp       = patched_rresp;
    pins.scan_out    = patched_scan_out;
  endfunction

  // ==========================================================================
  // Comparison
  // ==========================================================================

  bit          comparing = 1'b0;
  int          compared  = 0;
  int          column_transfers [8];
  int          requests_seen;
  int          frames_seen;
  int          writes_seen;
  int          reads_seen;
  int          core_reset_inputs;
  int          axi_reset_inputs;
  int          core_alone;
  int          axi_alone;
  logic        rst_n_before = 1'bx;
  logic        aresetn_before = 1'bx;
  bit          axi_low_in_core_reset;
  bit          core_low_in_axi_reset;
  lockstep_run run;

  function automatic string differing_port();
    for (int port = 0; port < 8; port++)
      if (patched_col_ready[port] !== released_col_ready[port])
        return $sformatf("col%0d_ready: patched %b, released %b", port, patched_col_ready[port],
                         released_col_ready[port]);
    if (patched_frame_valid !== released_frame_valid)
      return $sformatf("frame_valid: patched %b, released %b", patched_frame_valid,
                       released_frame_valid);
    if (patched_frame_data !== released_frame_data)
      return $sformatf("frame_data: patched 0x%016h, released 0x%016h", patched_frame_data,
                       released_frame_data);
    if (patched_frame_type !== released_frame_type)
      return $sformatf("frame_type: patched %0d, released %0d", patched_frame_type,
                       released_frame_type);
    if (patched_awready !== released_awready)
      return $sformatf("s_axi_awready: patched %b, released %b", patched_awready, released_awready);
    if (patched_wready !== released_wready)
      return $sformatf("s_axi_wready: patched %b, released %b", patched_wready, released_wready);
    if (patched_bvalid !== released_bvalid)
      return $sformatf("s_axi_bvalid: patched %b, released %b", patched_bvalid, released_bvalid);
    if (patched_bresp !== released_bresp)
      return $sformatf("s_axi_bresp: patched %b, released %b", patched_bresp, released_bresp);
    if (patched_arready !== released_arready)
      return $sformatf("s_axi_arready: patched %b, released %b", patched_arready, released_arready);
    if (patched_rvalid !== released_rvalid)
      return $sformatf("s_axi_rvalid: patched %b, released %b", patched_rvalid, released_rvalid);
    if (patched_rdata !== released_rdata)
      return $sformatf("s_axi_rdata: patched 0x%08h, released 0x%08h", patched_rdata,
                       released_rdata);
    if (patched_rresp !== released_rresp)
      return $sformatf("s_axi_rresp: patched %b, released %b", patched_rresp, released_rresp);
    if (patched_scan_out !== released_scan_out)
      return $sformatf("scan_out: patched %b, released %b", patched_scan_out, released_scan_out);
    return "";
  endfunction

  // Cycles are numbered by the clk edge that ends them, as in the monitor's
  // messages. Comparison starts once both internal resets have asserted,
  // because the random start leaves every register unknown until then.
  function automatic void compare_outputs();
    string difference;
    if (state.checks_on && monitor_instance.axi_checks_on)
      comparing = 1'b1;
    if (!comparing)
      return;
    difference = differing_port();
    compared++;
    if (difference == "")
      return;
    summary();
    $error("LOCKSTEP mismatch at cycle %0d on %s", state.edge_count + 1, difference);
    $display("LOCKSTEP FAIL");
    $finish;
  endfunction

  function automatic void count_transfers();
    if (!comparing)
      return;
    for (int port = 0; port < 8; port++)
      if (col_valid[port] === 1'b1 && patched_col_ready[port] === 1'b1)
        column_transfers[port]++;
    if (rdo_valid === 1'b1)
      requests_seen++;
    if (patched_frame_valid === 1'b1 && frame_ready === 1'b1)
      frames_seen++;
    if (axi_clk_en === 1'b1) begin
      if (awvalid === 1'b1 && wvalid === 1'b1 && patched_awready === 1'b1)
        writes_seen++;
      if (arvalid === 1'b1 && patched_arready === 1'b1)
        reads_seen++;
    end

    // Reset inputs, and whether the other one stayed high throughout
    if (rst_n === 1'b0 && rst_n_before === 1'b1) begin
      core_reset_inputs++;
      axi_low_in_core_reset = 1'b0;
    end
    if (s_axi_aresetn === 1'b0 && aresetn_before === 1'b1) begin
      axi_reset_inputs++;
      core_low_in_axi_reset = 1'b0;
    end
    if (rst_n === 1'b0 && s_axi_aresetn === 1'b0) begin
      axi_low_in_core_reset = 1'b1;
      core_low_in_axi_reset = 1'b1;
    end
    if (rst_n === 1'b1 && rst_n_before === 1'b0 && core_reset_inputs > 0 && !axi_low_in_core_reset)
      core_alone++;
    if (s_axi_aresetn === 1'b1 && aresetn_before === 1'b0 && axi_reset_inputs > 0 &&
        !core_low_in_axi_reset)
      axi_alone++;
    rst_n_before   = rst_n;
    aresetn_before = s_axi_aresetn;
  endfunction

  function automatic void summary();
    int columns;
    columns = 0;
    foreach (column_transfers[port])
      columns += column_transfers[port];
    $display("NOTE lockstep cycles compared %0d (from the first reset)", compared);
    $display("NOTE lockstep transfers: %0d column records (%0d %0d %0d %0d %0d %0d %0d %0d by port), %0d readout requests, %0d frames, %0d AXI writes, %0d AXI reads",
             columns, column_transfers[0], column_transfers[1], column_transfers[2],
             column_transfers[3], column_transfers[4], column_transfers[5], column_transfers[6],
             column_transfers[7], requests_seen, frames_seen, writes_seen, reads_seen);
    $display("NOTE lockstep reset inputs: rst_n %0d (%0d alone), s_axi_aresetn %0d (%0d alone)",
             core_reset_inputs, core_alone, axi_reset_inputs, axi_alone);
    if (run != null)
      run.report();
    if (state != null)
      $display("NOTE lockstep bench events %0d, fields %0d, bench errors %0d",
               run == null ? 0 : run.parser.events_done, run == null ? 0 : run.parser.fields_done,
               state.total_errors());
  endfunction

  // ==========================================================================
  // Run and verdict
  // ==========================================================================

  initial begin
    int limit;
    limit = 200000;
    void'($value$plusargs("max_cycles=%d", limit));
    repeat (limit)
      @(posedge clk);
    summary();
    $error("LOCKSTEP watchdog: run still going after %0d cycles", limit);
    $display("LOCKSTEP FAIL");
    $finish;
  end

  initial begin
    int seed;
    int random_events;
    int reset_rounds;
    seed          = 1;
    random_events = 300;
    reset_rounds  = 18;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("random_events=%d", random_events));
    void'($value$plusargs("reset_rounds=%d", reset_rounds));
    void'($urandom(seed));
    $display("NOTE lockstep seed %0d, %0d random events, %0d reset rounds", seed, random_events,
             reset_rounds);
    run = new();
    run.run_all(random_events, reset_rounds);
    summary();
    if (state.total_errors() != 0) begin
      $error("LOCKSTEP bench found %0d errors on the clock-gated design", state.total_errors());
      $display("LOCKSTEP FAIL");
    end else if (compared == 0) begin
      $error("LOCKSTEP compared no cycle");
      $display("LOCKSTEP FAIL");
    end else begin
      $display("LOCKSTEP PASS");
    end
    $finish;
  end

endmodule
