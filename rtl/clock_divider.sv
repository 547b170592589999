// ============================================================================
// clock_divider.sv  AXI clock from the core clock and its phase
// ============================================================================

module clock_divider (
    input  logic clk,
    input  logic axi_clk_en,
    input  logic test_mode,
    output logic axi_clk
);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (axi_clk_en),
        .test_enable (test_mode),
        .gated_clk   (axi_clk)
    );

endmodule
