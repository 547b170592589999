// ============================================================================
// frame_fifo.sv  Frame FIFO ahead of the frame port register
// ============================================================================

module frame_fifo #(
    parameter int FRAME_FIFO_DEPTH = 4
) (
    input  logic        clk,
    input  logic        rst_core_n,

    input  logic        frame_push,
    input  logic [63:0] frame_push_data,
    input  logic [1:0]  frame_push_type,
    output logic        fifo_room,

    output logic        frame_valid,
    input  logic        frame_ready,
    output logic [63:0] frame_data,
    output logic [1:0]  frame_type,
    output logic        frame_sent
);

    // Bits for a value up to the given one
    function automatic int width_of(input int value);
        int bits;
        bits = 1;
        while ((1 << bits) <= value) begin
            bits = bits + 1;
        end
        return bits;
    endfunction

    localparam int PointerWidth = width_of(FRAME_FIFO_DEPTH - 1);
    localparam int CountWidth   = width_of(FRAME_FIFO_DEPTH + 1);

    localparam logic [PointerWidth-1:0] LastEntry = PointerWidth'(FRAME_FIFO_DEPTH - 1);
    localparam logic [CountWidth-1:0]   AllHeld   = CountWidth'(FRAME_FIFO_DEPTH + 1);

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    logic [FRAME_FIFO_DEPTH-1:0][65:0] entry;
    logic [PointerWidth-1:0]           read_pointer;
    logic [PointerWidth-1:0]           write_pointer;
    logic [CountWidth-1:0]             count;
    logic [CountWidth-1:0]             count_next;
    logic [CountWidth-1:0]             held_next;
    logic                              empty;
    logic                              port_free;
    logic                              bypass;
    logic                              write;
    logic                              read;
    logic                              valid_next;

    assign empty      = count == '0;
    assign port_free  = ~frame_valid | frame_ready;
    assign bypass     = empty & port_free;
    assign write      = frame_push & ~bypass;
    assign read       = port_free & ~empty;
    assign valid_next = port_free ? (~empty | frame_push) : 1'b1;
    assign count_next = count + CountWidth'(write) - CountWidth'(read);
    assign held_next  = count_next + CountWidth'(valid_next);
    assign frame_sent = frame_valid & frame_ready;

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_pointer  <= '0;
            write_pointer <= '0;
            count         <= '0;
            fifo_room     <= 1'b1;
            frame_valid   <= 1'b0;
        end else begin
            if (write) begin
                write_pointer <= (write_pointer == LastEntry) ? '0 : write_pointer + 1'b1;
            end
            if (read) begin
                read_pointer <= (read_pointer == LastEntry) ? '0 : read_pointer + 1'b1;
            end
            count       <= count_next;
            fifo_room   <= held_next != AllHeld;
            frame_valid <= valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (write) begin
            entry[write_pointer] <= {frame_push_type, frame_push_data};
        end
    end

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            frame_type <= '0;
            frame_data <= '0;
        end else if (read) begin
            {frame_type, frame_data} <= entry[read_pointer];
        end else if (bypass & frame_push) begin
            {frame_type, frame_data} <= {frame_push_type, frame_push_data};
        end
    end

endmodule
