// ============================================================================
// col_merge.sv  Merge of one lane's two column streams
// ============================================================================

module col_merge (
    input  logic        clk,
    input  logic        rst_core_n,

    input  logic        even_valid,
    output logic        even_ready,
    input  logic [99:0] even_data,
    input  logic        odd_valid,
    output logic        odd_ready,
    input  logic [99:0] odd_data,

    output logic [1:0]  port_holding,
    output logic [5:0]  even_tag,
    output logic [5:0]  odd_tag,
    input  logic [1:0]  align_skip,
    input  logic        align_done,
    input  logic        lane_enable,

    output logic        item_valid,
    input  logic        item_ready,
    output logic        item_hit,
    output logic        item_last,
    output logic        item_enabled,
    output logic [5:0]  item_tag,
    output logic [12:0] item_addr,
    output logic [15:0] item_map,
    output logic [63:0] item_tot,
    output logic        item_eoe
);

    // ------------------------------------------------------------------------
    // Port slots (index 0 even, 1 odd)
    // ------------------------------------------------------------------------

    logic [1:0]        port_valid;
    logic [1:0][99:0]  port_data;

    logic [1:0]        slot_ready;
    logic [1:0]        slot_full;
    logic [1:0][99:0]  slot_data;
    logic [1:0]        slot_hit;

    logic [1:0]        accept;
    logic [1:0]        drop;
    logic [1:0]        take;
    logic [1:0]        slot_full_next;

    // Port state: discarding when neither hold nor run is set
    logic [1:0]        port_hold;
    logic [1:0]        port_run;
    logic [1:0]        hold_next;
    logic [1:0]        run_next;

    assign port_valid = {odd_valid, even_valid};
    assign port_data  = {odd_data, even_data};

    assign even_ready = slot_ready[0];
    assign odd_ready  = slot_ready[1];
    assign even_tag   = slot_data[0][99:94];
    assign odd_tag    = slot_data[1][99:94];

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            accept[p] = port_valid[p] & slot_ready[p];
            drop[p]   = slot_full[p] & ~port_run[p];

            hold_next[p] = (drop[p] & slot_data[p][0])
                         | (port_hold[p] & ~align_done & ~align_skip[p]);
            run_next[p]  = port_run[p] | (port_hold[p] & align_done);

            slot_full_next[p] = accept[p] | (slot_full[p] & ~drop[p] & ~take[p]);
        end
    end

    // A held record stays on the bus unaccepted, and the empty slot mirrors it
    // so that its tag can be shown. The ready register stays low meanwhile.
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            slot_ready   <= '0;
            slot_full    <= '0;
            port_hold    <= '0;
            port_run     <= '0;
            port_holding <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                slot_ready[p]   <= ~slot_full_next[p] & ~hold_next[p];
                slot_full[p]    <= slot_full_next[p];
                port_hold[p]    <= hold_next[p];
                port_run[p]     <= run_next[p];
                port_holding[p] <= port_hold[p] & hold_next[p] & port_valid[p];
            end
        end
    end

    // An empty slot loads the bus every cycle, so that the load enable does
    // not wait for the port valid, which arrives late in the cycle. The hit
    // flag is taken at the port to keep the map test out of the merge path.
    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            if (!slot_full[p]) begin
                slot_data[p] <= port_data[p];
                slot_hit[p]  <= port_data[p][80:65] != 16'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Merge by region address
    // ------------------------------------------------------------------------

    logic [1:0]  port_done;
    logic        event_enabled;
    logic        even_first;
    logic        pick_odd;
    logic        other_done;
    logic [99:0] record;
    logic        transfer;

    // Equal addresses go even first
    assign even_first = slot_data[0][93:81] <= slot_data[1][93:81];
    assign pick_odd   = port_done[0] | (~port_done[1] & ~even_first);
    assign other_done = pick_odd ? port_done[0] : port_done[1];
    assign record     = pick_odd ? slot_data[1] : slot_data[0];

    // Both ports enter run at the same edge, so one run flag serves both
    assign item_valid = port_run[0]
                      & (port_done[0] | slot_full[0])
                      & (port_done[1] | slot_full[1]);

    assign item_hit     = (pick_odd ? slot_hit[1] : slot_hit[0]) & event_enabled;
    assign item_last    = record[0] & other_done;
    assign item_enabled = event_enabled;
    assign item_tag     = record[99:94];
    assign item_addr    = record[93:81];
    assign item_map     = record[80:65];
    assign item_tot     = record[64:1];
    assign item_eoe     = record[0];

    assign transfer = item_valid & item_ready;
    assign take[0]  = transfer & ~pick_odd;
    assign take[1]  = transfer & pick_odd;

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            port_done     <= '0;
            event_enabled <= 1'b0;
        end else begin
            if (transfer && item_last) begin
                port_done <= '0;
            end else if (transfer && record[0]) begin
                port_done[pick_odd] <= 1'b1;
            end

            // Enable sampled until merging starts and at each event close
            if (!port_run[0] || (transfer && item_last)) begin
                event_enabled <= lane_enable;
            end
        end
    end

endmodule
