// ============================================================================
// warrigal_enc.sv  Hit-map output encoder, top level
// ============================================================================

module warrigal_enc #(
    parameter int FRAME_FIFO_DEPTH = 2
) (
    input  logic         clk,
    input  logic         axi_clk_en,
    input  logic         rst_n,
    input  logic         s_axi_aresetn,
    input  logic         col0_valid,
    output logic         col0_ready,
    input  logic [99:0]  col0_data,
    input  logic         col1_valid,
    output logic         col1_ready,
    input  logic [99:0]  col1_data,
    input  logic         col2_valid,
    output logic         col2_ready,
    input  logic [99:0]  col2_data,
    input  logic         col3_valid,
    output logic         col3_ready,
    input  logic [99:0]  col3_data,
    input  logic         col4_valid,
    output logic         col4_ready,
    input  logic [99:0]  col4_data,
    input  logic         col5_valid,
    output logic         col5_ready,
    input  logic [99:0]  col5_data,
    input  logic         col6_valid,
    output logic         col6_ready,
    input  logic [99:0]  col6_data,
    input  logic         col7_valid,
    output logic         col7_ready,
    input  logic [99:0]  col7_data,
    input  logic         rdo_valid,
    input  logic [5:0]   rdo_tag,
    output logic         frame_valid,
    input  logic         frame_ready,
    output logic [63:0]  frame_data,
    output logic [1:0]   frame_type,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [7:0]   s_axi_awaddr,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [7:0]   s_axi_araddr,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    input  logic         test_mode,
    // Scan is stitched after placement
    // verilator lint_off UNUSEDSIGNAL
    input  logic         scan_en,
    input  logic [5:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [5:0]   scan_out
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic              axi_clk;
    logic              rst_core_n;
    logic              rst_axi_n;

    clock_divider u_clock_divider (
        .clk        (clk),
        .axi_clk_en (axi_clk_en),
        .test_mode  (test_mode),
        .axi_clk    (axi_clk)
    );

    reset_sync u_core_reset (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (rst_core_n)
    );

    reset_sync u_axi_reset (
        .clk         (axi_clk),
        .reset_in_n  (s_axi_aresetn),
        .test_mode   (test_mode),
        .reset_out_n (rst_axi_n)
    );

    // ========================================================================
    // Lanes
    // ========================================================================

    logic [7:0]        col_valid;
    logic [7:0]        col_ready;
    logic [7:0][99:0]  col_data;

    assign col_valid = {col7_valid, col6_valid, col5_valid, col4_valid,
                        col3_valid, col2_valid, col1_valid, col0_valid};
    assign col_data  = {col7_data, col6_data, col5_data, col4_data,
                        col3_data, col2_data, col1_data, col0_data};

    assign {col7_ready, col6_ready, col5_ready, col4_ready,
            col3_ready, col2_ready, col1_ready, col0_ready} = col_ready;

    logic [3:0]        lane_enable;
    logic              force_raw;
    logic [7:0]        port_holding;
    logic [7:0][5:0]   port_tag;
    logic [7:0]        align_skip;
    logic              align_done;

    logic [3:0]        head_valid;
    // Lanes 1 to 3 repeat the head tag of lane 0
    // verilator lint_off UNUSEDSIGNAL
    logic [3:0][5:0]   head_tag;
    // verilator lint_on UNUSEDSIGNAL
    logic [3:0][8:0]   head_count;
    logic [3:0]        head_enabled;
    logic [3:0]        head_truncated;
    logic              head_release;
    logic              head_discard;

    logic [3:0]        field_valid;
    logic [3:0][93:0]  field_data;
    logic [3:0][6:0]   field_length;
    logic [3:0]        field_take;
    logic [3:0]        truncated_record;

    for (genvar k = 0; k < 4; k++) begin : g_lane
        encoder_lane u_lane (
            .clk              (clk),
            .rst_core_n       (rst_core_n),
            .test_mode        (test_mode),
            .even_valid       (col_valid[2 * k]),
            .even_ready       (col_ready[2 * k]),
            .even_data        (col_data[2 * k]),
            .odd_valid        (col_valid[2 * k + 1]),
            .odd_ready        (col_ready[2 * k + 1]),
            .odd_data         (col_data[2 * k + 1]),
            .lane_enable      (lane_enable[k]),
            .force_raw        (force_raw),
            .even_holding     (port_holding[2 * k]),
            .odd_holding      (port_holding[2 * k + 1]),
            .even_tag         (port_tag[2 * k]),
            .odd_tag          (port_tag[2 * k + 1]),
            .even_skip        (align_skip[2 * k]),
            .odd_skip         (align_skip[2 * k + 1]),
            .align_done       (align_done),
            .head_valid       (head_valid[k]),
            .head_tag         (head_tag[k]),
            .head_count       (head_count[k]),
            .head_enabled     (head_enabled[k]),
            .head_truncated   (head_truncated[k]),
            .head_release     (head_release),
            .head_discard     (head_discard),
            .field_valid      (field_valid[k]),
            .field_data       (field_data[k]),
            .field_length     (field_length[k]),
            .field_take       (field_take[k]),
            .truncated_record (truncated_record[k])
        );
    end

    // ========================================================================
    // Readout and frames
    // ========================================================================

    logic              event_valid;
    logic              event_ready;
    logic [5:0]        event_tag;
    logic [3:0]        event_mask;
    logic [3:0]        event_truncated;
    logic [8:0]        event_count0;
    logic [8:0]        event_count1;
    logic [8:0]        event_count2;
    logic [8:0]        event_count3;
    logic              request_dropped;
    logic              event_discarded;
    logic              event_released;

    logic              frame_push;
    logic [63:0]       frame_push_data;
    logic [1:0]        frame_push_type;
    logic              fifo_room;
    logic              frame_sent;

    readout_ctrl u_readout_ctrl (
        .clk             (clk),
        .rst_core_n      (rst_core_n),
        .rdo_valid       (rdo_valid),
        .rdo_tag         (rdo_tag),
        .head_valid      (head_valid),
        .head_tag        (head_tag[0]),
        .head_count      (head_count),
        .head_enabled    (head_enabled),
        .head_truncated  (head_truncated),
        .head_release    (head_release),
        .head_discard    (head_discard),
        .port_holding    (port_holding),
        .port_tag        (port_tag),
        .align_skip      (align_skip),
        .align_done      (align_done),
        .event_valid     (event_valid),
        .event_ready     (event_ready),
        .event_tag       (event_tag),
        .event_mask      (event_mask),
        .event_truncated (event_truncated),
        .event_count0    (event_count0),
        .event_count1    (event_count1),
        .event_count2    (event_count2),
        .event_count3    (event_count3),
        .request_dropped (request_dropped),
        .event_discarded (event_discarded),
        .event_released  (event_released)
    );

    frame_merger u_frame_merger (
        .clk             (clk),
        .rst_core_n      (rst_core_n),
        .event_valid     (event_valid),
        .event_ready     (event_ready),
        .event_tag       (event_tag),
        .event_mask      (event_mask),
        .event_truncated (event_truncated),
        .event_count0    (event_count0),
        .event_count1    (event_count1),
        .event_count2    (event_count2),
        .event_count3    (event_count3),
        .field_valid     (field_valid),
        .field_data      (field_data),
        .field_length    (field_length),
        .field_take      (field_take),
        .frame_push      (frame_push),
        .frame_push_data (frame_push_data),
        .frame_push_type (frame_push_type),
        .fifo_room       (fifo_room)
    );

    frame_fifo #(
        .FRAME_FIFO_DEPTH (FRAME_FIFO_DEPTH)
    ) u_frame_fifo (
        .clk             (clk),
        .rst_core_n      (rst_core_n),
        .frame_push      (frame_push),
        .frame_push_data (frame_push_data),
        .frame_push_type (frame_push_type),
        .fifo_room       (fifo_room),
        .frame_valid     (frame_valid),
        .frame_ready     (frame_ready),
        .frame_data      (frame_data),
        .frame_type      (frame_type),
        .frame_sent      (frame_sent)
    );

    // ========================================================================
    // Registers
    // ========================================================================

    axi_regs u_axi_regs (
        .axi_clk          (axi_clk),
        .rst_axi_n        (rst_axi_n),
        .clk              (clk),
        .rst_core_n       (rst_core_n),
        .axi_clk_en       (axi_clk_en),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .lane_enable      (lane_enable),
        .force_raw        (force_raw),
        .aligned          (align_done),
        .event_released   (event_released),
        .frame_sent       (frame_sent),
        .request_dropped  (request_dropped),
        .event_discarded  (event_discarded),
        .truncated_record (truncated_record)
    );

    assign scan_out = '0;

endmodule
