// ============================================================================
// lane_packer.sv  Field join and four-field queue of one lane
// ============================================================================

module lane_packer (
    input  logic        lane_clk,
    input  logic        rst_core_n,

    input  logic        code_valid,
    input  logic [12:0] code_addr,
    input  logic        code_raw,
    input  logic [15:0] code_bits,
    input  logic [4:0]  code_length,
    input  logic [63:0] tot_bits,
    input  logic [4:0]  hit_count,

    output logic        field_valid,
    output logic [93:0] field_data,
    output logic [6:0]  field_length,
    input  logic        field_take
);

    // ------------------------------------------------------------------------
    // Field join
    // ------------------------------------------------------------------------

    // Codes are 8 to 16 bits and always even, so the ToT starts at one of
    // five places from bit 22 on. Field lengths are even as well.
    logic [93:0]       joined_data;
    logic [6:1]        joined_length;
    logic [71:0]       tot_placed;

    always_comb begin
        case (code_length)
            5'd8:    tot_placed = {8'd0, tot_bits};
            5'd10:   tot_placed = {6'd0, tot_bits, 2'd0};
            5'd12:   tot_placed = {4'd0, tot_bits, 4'd0};
            5'd14:   tot_placed = {2'd0, tot_bits, 6'd0};
            default: tot_placed = {tot_bits, 8'd0};
        endcase
    end

    assign joined_data   = {tot_placed, 22'd0} | {64'd0, code_bits, code_raw, code_addr};
    assign joined_length = 6'd7 + 6'(code_length[4:1]) + 6'({hit_count, 1'b0});

    // ------------------------------------------------------------------------
    // Field queue
    // ------------------------------------------------------------------------

    // A ring of four fields. The take from the frame merger arrives late, so
    // it only moves the read slot and reloads the head valid and length,
    // which the merger uses in its offset loop and gets straight from flops.
    logic [3:0][93:0]  entry_data;
    logic [3:0][6:1]   entry_length;
    logic [1:0]        write_slot;
    logic [1:0]        read_slot;
    logic [2:0]        entry_count;
    logic [2:0]        count_after_take;
    logic [1:0]        next_read_slot;
    logic              head_valid;
    logic [6:1]        head_length;

    assign count_after_take = entry_count - 3'(field_take);
    assign next_read_slot   = read_slot + 2'(field_take);

    always_ff @(posedge lane_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_slot  <= '0;
            read_slot   <= '0;
            entry_count <= '0;
            head_valid  <= 1'b0;
            head_length <= '0;
        end else begin
            write_slot  <= write_slot + 2'(code_valid);
            read_slot   <= next_read_slot;
            entry_count <= count_after_take + 3'(code_valid);
            head_valid  <= (count_after_take != 3'd0) | code_valid;
            if (count_after_take != 3'd0) begin
                head_length <= entry_length[next_read_slot];
            end else if (code_valid) begin
                head_length <= joined_length;
            end
        end
    end

    always_ff @(posedge lane_clk) begin
        if (code_valid) begin
            entry_data[write_slot]   <= joined_data;
            entry_length[write_slot] <= joined_length;
        end
    end

    assign field_valid  = head_valid;
    assign field_data   = entry_data[read_slot];
    assign field_length = {head_length, 1'b0};

endmodule
