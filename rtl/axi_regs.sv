// ============================================================================
// axi_regs.sv  AXI4-Lite registers and status counters
// ============================================================================

module axi_regs (
    input  logic        axi_clk,
    input  logic        rst_axi_n,
    input  logic        clk,
    input  logic        rst_core_n,
    input  logic        axi_clk_en,

    // Address bits [1:0] and data bits without a register are not read
    // verilator lint_off UNUSEDSIGNAL
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [7:0]  s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [7:0]  s_axi_araddr,
    // verilator lint_on UNUSEDSIGNAL
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    output logic [3:0]  lane_enable,
    output logic        force_raw,

    input  logic        aligned,
    input  logic        event_released,
    input  logic        frame_sent,
    input  logic        request_dropped,
    input  logic        event_discarded,
    input  logic [3:0]  truncated_record
);

    localparam logic [31:0] ChipId = 32'h5745_4E43;

    // Word addresses
    localparam logic [5:0] AddressChipId  = 6'h00;
    localparam logic [5:0] AddressControl = 6'h01;
    localparam logic [5:0] AddressStatus  = 6'h02;
    localparam logic [5:0] AddressCounter = 6'h04;

    // ========================================================================
    // Write channel
    // ========================================================================

    logic              write_ready;
    logic              write;
    logic [5:0]        write_word;
    logic [7:0]        clear_request;

    // Both readies come from one register, which rises one edge after both
    // valids are seen, so that no path runs from an input to an output.
    assign write         = write_ready & s_axi_awvalid & s_axi_wvalid;
    assign s_axi_awready = write_ready;
    assign s_axi_wready  = write_ready;
    assign s_axi_bresp   = 2'b00;
    assign write_word    = s_axi_awaddr[7:2];

    always_ff @(posedge axi_clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            write_ready   <= 1'b0;
            s_axi_bvalid  <= 1'b0;
            lane_enable   <= 4'hf;
            force_raw     <= 1'b0;
            clear_request <= '0;
        end else begin
            write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready &
                           (~s_axi_bvalid | s_axi_bready);

            if (write) begin
                s_axi_bvalid <= 1'b1;
            end else if (s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
            end

            if (write & (write_word == AddressControl)) begin
                if (s_axi_wstrb[0]) begin
                    lane_enable <= s_axi_wdata[3:0];
                end
                if (s_axi_wstrb[1]) begin
                    force_raw <= s_axi_wdata[8];
                end
            end

            // Held for one AXI clock, so the core sees it in one enabled cycle
            for (int i = 0; i < 8; i++) begin
                clear_request[i] <= write & (write_word == AddressCounter + 6'(i));
            end
        end
    end

    // ========================================================================
    // Counters
    // ========================================================================

    logic [7:0]        increment;
    logic [7:0][15:0]  counter;

    assign increment = {truncated_record, event_discarded, request_dropped,
                        frame_sent, event_released};

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            counter <= '0;
        end else begin
            for (int i = 0; i < 8; i++) begin
                if (clear_request[i] & axi_clk_en) begin
                    counter[i] <= '0;
                end else if (increment[i] & (counter[i] != 16'hffff)) begin
                    counter[i] <= counter[i] + 16'd1;
                end
            end
        end
    end

    // ========================================================================
    // Read channel
    // ========================================================================

    // A counter whose clear is still on its way to the core reads as zero,
    // which is its value once the clear has acted.
    logic [5:0]        read_word;
    logic [31:0]       read_value;
    logic              read;

    assign read          = s_axi_arvalid & s_axi_arready;
    assign s_axi_rresp   = 2'b00;
    assign read_word     = s_axi_araddr[7:2];

    always_comb begin
        read_value = '0;
        case (read_word)
            AddressChipId:  read_value = ChipId;
            AddressControl: read_value = {23'd0, force_raw, 4'd0, lane_enable};
            AddressStatus:  read_value = {31'd0, aligned};
            default: begin
                for (int i = 0; i < 8; i++) begin
                    if ((read_word == AddressCounter + 6'(i)) & ~clear_request[i]) begin
                        read_value = {16'd0, counter[i]};
                    end
                end
            end
        endcase
    end

    always_ff @(posedge axi_clk or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            s_axi_arready <= 1'b0;
            s_axi_rvalid  <= 1'b0;
            s_axi_rdata   <= '0;
        end else begin
            if (read) begin
                s_axi_arready <= 1'b0;
                s_axi_rvalid  <= 1'b1;
                s_axi_rdata   <= read_value;
            end else if (s_axi_rready | ~s_axi_rvalid) begin
                s_axi_arready <= 1'b1;
                s_axi_rvalid  <= 1'b0;
            end
        end
    end

endmodule
