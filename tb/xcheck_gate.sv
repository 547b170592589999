// ============================================================================
// xcheck_gate.sv  Four-state check of one clock gate's pins
// ============================================================================

`timescale 1ns/1ps

module xcheck_gate (
    input logic CLK,
    input logic GATE,
    input logic SCE,
    input logic GCLK
);

    initial xcheck_tb.gates_bound++;

    // Enables ahead of each edge, the gated clock just after it
    always @(negedge CLK) begin
        if (xcheck_tb.gates_checked && $isunknown({GATE, SCE})) begin
            $display("XCHECK unknown enable of clock gate %m: GATE %b SCE %b", GATE, SCE);
            xcheck_tb.gate_errors++;
        end
    end

    always @(posedge CLK) begin
        #0.5;
        if (xcheck_tb.gates_checked && $isunknown(GCLK)) begin
            $display("XCHECK unknown gated clock of %m");
            xcheck_tb.gate_errors++;
        end
    end

endmodule
