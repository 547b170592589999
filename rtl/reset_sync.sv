// ============================================================================
// reset_sync.sv  Two-stage reset synchronizer with test bypass
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    // The raw reset enters at the data pin, so the internal reset asserts
    // and releases at the second clock edge
    logic stage1_n;
    logic stage2_n;

    always_ff @(posedge clk) begin
        stage1_n <= reset_in_n;
        stage2_n <= stage1_n;
    end

    assign reset_out_n = test_mode ? reset_in_n : stage2_n;

endmodule
