// ============================================================================
// xcheck_tb.sv  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS = 7.5;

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
  logic          awvalid, awready, wvalid, wready, bvalid, bready;
  logic          arvalid, arready, rvalid, rready;
  logic [7:0]    awaddr, araddr;
  logic [31:0]   wdata, rdata;
  logic [3:0]    wstrb;
  logic [1:0]    bresp, rresp;
  logic          test_mode, scan_en;
  logic [5:0]    scan_in, scan_out;
  int            errors = 0;

  warrigal_enc dut (
    .clk           (clk),
    .axi_clk_en    (axi_clk_en),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .col0_valid (col_valid[0]), .col0_ready (col_ready[0]), .col0_data (col_data[0]),
    .col1_valid (col_valid[1]), .col1_ready (col_ready[1]), .col1_data (col_data[1]),
    .col2_valid (col_valid[2]), .col2_ready (col_ready[2]), .col2_data (col_data[2]),
    .col3_valid (col_valid[3]), .col3_ready (col_ready[3]), .col3_data (col_data[3]),
    .col4_valid (col_valid[4]), .col4_ready (col_ready[4]), .col4_data (col_data[4]),
    .col5_valid (col_valid[5]), .col5_ready (col_ready[5]), .col5_data (col_data[5]),
    .col6_valid (col_valid[6]), .col6_ready (col_ready[6]), .col6_data (col_data[6]),
    .col7_valid (col_valid[7]), .col7_ready (col_ready[7]), .col7_data (col_data[7]),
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

`ifdef XCHECK_GATES
  // Every clock gate's enables and gated clock, by a checker bound to the
  // gate cell, in the RTL and in the netlist alike
  int            gates_bound = 0;
  int            gate_errors = 0;
  bit            gates_checked = 1'b0;

  bind sg13g2_slgcp_1 xcheck_gate u_xcheck_gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
`endif

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // AXI phase, high in one cycle of two
  always @(posedge clk) axi_clk_en <= ~axi_clk_en;

  // Handshake outputs, every bit must be 0 or 1. scan_out is left out,
  // because in functional mode it shows the last flop of a chain, which may
  // be a data register that no reset clears.
  function automatic logic [13:0] control_outputs();
    return {col_ready, frame_valid, awready, wready, bvalid, arready, rvalid};
  endfunction

  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    col_valid = '0;
    for (int port = 0; port < 8; port++)
      col_data[port] = '0;
    rdo_valid = 1'b0;
    rdo_tag = '0;
    frame_ready = 1'b1;
    {awvalid, wvalid, bready, arvalid, rready} = '0;
    awaddr = '0;
    araddr = '0;
    wdata = '0;
    wstrb = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

`ifdef XCHECK_NO_RESET
    // Bad input for the check itself: resets never asserted
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
`endif

    // Resets held for 12 core cycles
    repeat (12) @(posedge clk);
    #1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // Outputs after the synchronizers release
    repeat (6) @(posedge clk);
`ifdef XCHECK_GATES
    gates_checked = 1'b1;
`endif
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge clk);
      if ($isunknown(control_outputs())) begin
        $display("XCHECK unknown control output at cycle %0d: %b", cycle, control_outputs());
        errors++;
      end
    end

`ifdef XCHECK_GATES
    if (gates_bound != `XCHECK_GATES) begin
      $display("XCHECK clock gates found %0d, expected %0d", gates_bound, `XCHECK_GATES);
      errors++;
    end
    if (gate_errors != 0) begin
      $display("XCHECK unknown clock gate pins in %0d cases", gate_errors);
      errors++;
    end
    $display("XCHECK clock gates checked: %0d", gates_bound);
`endif
    if (errors == 0) begin
      $display("XCHECK: PASS (%0d control outputs known for 40 cycles)", $bits(control_outputs()));
    end else begin
      $display("XCHECK: FAIL (unknown control outputs in %0d cycles)", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
