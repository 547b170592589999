// ============================================================================
// scan_flush_tb.sv  Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS       = 6;
  localparam real PERIOD_NS    = 50.0;
  localparam int  PATTERN_BITS = 128;
  localparam int  MAX_LENGTH   = 4096;

  logic          clk = 1'b0;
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
  logic          test_mode;
  logic          scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int            length [CHAINS];
  int            longest;
  int            shifts;
  int            errors = 0;
  logic          pattern [CHAINS][];
  logic          seen [CHAINS][];

  warrigal_enc dut (
    .clk           (clk),
    .axi_clk_en    (1'b0),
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

  // ==========================================================================
  // Shift pattern
  // ==========================================================================

  // Alternating bits, then a walking one and a walking zero at a place of
  // each chain's own, so that a chain that is short, long or swapped with
  // another misses them. The rest is a linear feedback sequence.
  function automatic void make_pattern(int chain, int bits);
    logic [15:0] state = 16'hace1 ^ 16'(chain * 16'h1357);
    pattern[chain] = new[bits];
    for (int index = 0; index < bits; index++) begin
      if (index < 32)
        pattern[chain][index] = 1'((index + chain) % 2);
      else if (index < 64)
        pattern[chain][index] = index == 36 + 3 * chain;
      else if (index < 96)
        pattern[chain][index] = index != 68 + 3 * chain;
      else begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain][index] = state[0];
      end
    end
  endfunction

  // Shifts after which the pattern's first bits come out, or -1
  function automatic int measured_length(int chain);
    for (int offset = 1; offset + PATTERN_BITS <= shifts + 1; offset++) begin
      bit match = 1;
      for (int index = 0; index < PATTERN_BITS && match; index++)
        match = seen[chain][offset + index] === pattern[chain][index];
      if (match)
        return offset;
    end
    return -1;
  endfunction

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Flush
  // ==========================================================================

  initial begin
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    col_valid = '0;
    for (int port = 0; port < 8; port++)
      col_data[port] = '0;
    rdo_valid = 1'b0;
    rdo_tag = '0;
    frame_ready = 1'b0;
    {awvalid, wvalid, bready, arvalid, rready} = '0;
    awaddr = '0;
    araddr = '0;
    wdata = '0;
    wstrb = '0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // Chain lengths from the stitching report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FLUSH: FAIL (no valid +scan_length%0d)", chain);
        $fatal(1, "chain length missing");
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    shifts = longest + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain, shifts + 1);
      seen[chain] = new[shifts + 1];
      scan_in[chain] = pattern[chain][0];
    end

    // Input changes at the falling edge, and the output after edge N is
    // read there first
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][edge_count] = scan_out[chain];
        scan_in[chain] = pattern[chain][edge_count];
      end
    end

    // After as many edges as a chain has flops, its output shows the
    // pattern from the start
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int found;
      wrong = 0;
      for (int cycle = length[chain]; cycle <= shifts; cycle++)
        if (seen[chain][cycle] !== pattern[chain][cycle - length[chain]])
          wrong++;
      found = measured_length(chain);
      if (wrong == 0)
        $display("chain %0d  length %5d  bits checked %5d  ok", chain, length[chain],
                 shifts + 1 - length[chain]);
      else if (found < 0)
        $display("chain %0d  length %5d  %0d of %0d bits wrong, pattern never seen", chain,
                 length[chain], wrong, shifts + 1 - length[chain]);
      else
        $display("chain %0d  length %5d  %0d of %0d bits wrong, pattern seen after %0d shifts",
                 chain, length[chain], wrong, shifts + 1 - length[chain], found);
      if (wrong != 0)
        errors++;
    end

    if (errors == 0) begin
      $display("SCAN FLUSH: PASS (%0d chains, %0d shifts)", CHAINS, shifts);
    end else begin
      $display("SCAN FLUSH: FAIL (%0d of %0d chains)", errors, CHAINS);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
