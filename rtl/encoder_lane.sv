// ============================================================================
// encoder_lane.sv  One lane from column ports to packed fields
// ============================================================================

module encoder_lane (
    input  logic        clk,
    input  logic        rst_core_n,
    input  logic        test_mode,

    input  logic        even_valid,
    output logic        even_ready,
    input  logic [99:0] even_data,
    input  logic        odd_valid,
    output logic        odd_ready,
    input  logic [99:0] odd_data,

    input  logic        lane_enable,
    input  logic        force_raw,

    output logic        even_holding,
    output logic        odd_holding,
    output logic [5:0]  even_tag,
    output logic [5:0]  odd_tag,
    input  logic        even_skip,
    input  logic        odd_skip,
    input  logic        align_done,

    output logic        head_valid,
    output logic [5:0]  head_tag,
    output logic [8:0]  head_count,
    output logic        head_enabled,
    output logic        head_truncated,
    input  logic        head_release,
    input  logic        head_discard,

    output logic        field_valid,
    output logic [93:0] field_data,
    output logic [6:0]  field_length,
    input  logic        field_take,

    output logic        truncated_record
);

    logic        lane_clk;
    logic        lane_busy;

    logic        item_valid;
    logic        item_ready;
    logic        item_hit;
    logic        item_last;
    logic        item_enabled;
    logic [5:0]  item_tag;
    logic [12:0] item_addr;
    logic [15:0] item_map;
    logic [63:0] item_tot;
    logic        item_eoe;

    logic        read_valid;
    logic [12:0] read_addr;
    logic [15:0] read_map;
    logic [63:0] read_tot;

    logic        code_valid;
    logic [12:0] code_addr;
    logic        code_raw;
    logic [15:0] code_bits;
    logic [4:0]  code_length;
    logic [63:0] tot_bits;
    logic [4:0]  hit_count;

    // ------------------------------------------------------------------------
    // Lane clock
    // ------------------------------------------------------------------------

    // Open while the lane is enabled or still holds records or fields
    clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_enable | lane_busy),
        .test_enable (test_mode),
        .gated_clk   (lane_clk)
    );

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    col_merge u_col_merge (
        .clk          (clk),
        .rst_core_n   (rst_core_n),
        .even_valid   (even_valid),
        .even_ready   (even_ready),
        .even_data    (even_data),
        .odd_valid    (odd_valid),
        .odd_ready    (odd_ready),
        .odd_data     (odd_data),
        .port_holding ({odd_holding, even_holding}),
        .even_tag     (even_tag),
        .odd_tag      (odd_tag),
        .align_skip   ({odd_skip, even_skip}),
        .align_done   (align_done),
        .lane_enable  (lane_enable),
        .item_valid   (item_valid),
        .item_ready   (item_ready),
        .item_hit     (item_hit),
        .item_last    (item_last),
        .item_enabled (item_enabled),
        .item_tag     (item_tag),
        .item_addr    (item_addr),
        .item_map     (item_map),
        .item_tot     (item_tot),
        .item_eoe     (item_eoe)
    );

    event_buffer u_event_buffer (
        .clk              (clk),
        .lane_clk         (lane_clk),
        .rst_core_n       (rst_core_n),
        .item_valid       (item_valid),
        .item_ready       (item_ready),
        .item_hit         (item_hit),
        .item_last        (item_last),
        .item_enabled     (item_enabled),
        .item_tag         (item_tag),
        .item_addr        (item_addr),
        .item_map         (item_map),
        .item_tot         (item_tot),
        .item_eoe         (item_eoe),
        .head_valid       (head_valid),
        .head_tag         (head_tag),
        .head_count       (head_count),
        .head_enabled     (head_enabled),
        .head_truncated   (head_truncated),
        .head_release     (head_release),
        .head_discard     (head_discard),
        .read_valid       (read_valid),
        .read_addr        (read_addr),
        .read_map         (read_map),
        .read_tot         (read_tot),
        .field_take       (field_take),
        .truncated_record (truncated_record),
        .lane_busy        (lane_busy)
    );

    hit_encoder u_hit_encoder (
        .lane_clk    (lane_clk),
        .rst_core_n  (rst_core_n),
        .read_valid  (read_valid),
        .read_addr   (read_addr),
        .read_map    (read_map),
        .read_tot    (read_tot),
        .force_raw   (force_raw),
        .code_valid  (code_valid),
        .code_addr   (code_addr),
        .code_raw    (code_raw),
        .code_bits   (code_bits),
        .code_length (code_length),
        .tot_bits    (tot_bits),
        .hit_count   (hit_count)
    );

    lane_packer u_lane_packer (
        .lane_clk     (lane_clk),
        .rst_core_n   (rst_core_n),
        .code_valid   (code_valid),
        .code_addr    (code_addr),
        .code_raw     (code_raw),
        .code_bits    (code_bits),
        .code_length  (code_length),
        .tot_bits     (tot_bits),
        .hit_count    (hit_count),
        .field_valid  (field_valid),
        .field_data   (field_data),
        .field_length (field_length),
        .field_take   (field_take)
    );

endmodule
