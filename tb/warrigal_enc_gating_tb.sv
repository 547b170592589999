// ============================================================================
// warrigal_enc_gating_tb.sv  Testbench with probes on the lane clock gates
// ============================================================================

`timescale 1ns/1ps

module warrigal_enc_gating_tb;

  import warrigal_tb_checks::*;

  warrigal_enc_tb bench ();

  // The gated lane clocks have no port, so these probes name the output of
  // each lane's clock gate inside the design. Nothing else is read from
  // inside, and the probes stay out of the main testbench, which also runs
  // on netlists where these names do not exist.
  always @(posedge bench.dut.g_lane[0].u_lane.lane_clk)
    if (gates != null)
      gates.gated_edge(0);

  always @(posedge bench.dut.g_lane[1].u_lane.lane_clk)
    if (gates != null)
      gates.gated_edge(1);

  always @(posedge bench.dut.g_lane[2].u_lane.lane_clk)
    if (gates != null)
      gates.gated_edge(2);

  always @(posedge bench.dut.g_lane[3].u_lane.lane_clk)
    if (gates != null)
      gates.gated_edge(3);

endmodule
