// ============================================================================
// warrigal_enc_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module warrigal_enc_tb;

  import warrigal_tb_drivers::*;
  import warrigal_tb_checks::*;
  import warrigal_tb_env::*;
  import warrigal_tb_tests::*;
  import warrigal_tb_control::*;
  import warrigal_tb_workload::*;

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
  // Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Bench drives and samples
  // ==========================================================================

  // The AXI phase toggles at every falling edge and never stops. The bench
  // classes act on the falling edge, their values reach the inputs a
  // quarter period later, and the outputs are read an eighth of a period
  // before the rising edge. Outputs are never read at the rising edge,
  // because the simulator was seen to hand a process woken there a value
  // from the cycle before, after an asynchronous clear.
  always @(negedge clk) begin
    axi_clk_en <= ~axi_clk_en;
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
  // Watchdog
  // ==========================================================================

  initial begin
    int limit;
    limit = 40000;
    void'($value$plusargs("max_cycles=%d", limit));
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge clk);
      if (state != null && state.total_errors() > state.max_errors) begin
        $display("NOTE stopped after %0d errors", state.total_errors());
        $display("BENCH FAIL");
        $finish;
        cycle = limit;
      end
    end
    if (state == null || state.total_errors() <= state.max_errors) begin
      $display("ERROR watchdog: run still going after %0d cycles", limit);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    string           test;
    int              seed;
    data_tests       data;
    control_tests    control;
    workload_test    workload;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("NOTE test %s seed %0d period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload": begin
        workload = new();
        workload.run();
      end
      "empty", "merge", "codes", "truncate", "random": begin
        data = new();
        data.run(test);
      end
      "resets", "restart", "requests", "enables", "gating", "axi": begin
        control = new();
        control.run(test);
      end
      default: begin
        $display("ERROR unknown test %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
