// ============================================================================
// suffix_unparsable.sv  Module whose comment is never closed
// ============================================================================

module unparsable (
    input  logic clk,
    output logic ready
);

    /* the renaming script must refuse this file
    always_ff @(posedge clk) begin
        ready <= 1'b1;
    end

endmodule
