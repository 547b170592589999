// ============================================================================
// readout_ctrl.sv  Readout requests, event release and port alignment
// ============================================================================

module readout_ctrl (
    input  logic            clk,
    input  logic            rst_core_n,

    input  logic            rdo_valid,
    input  logic [5:0]      rdo_tag,

    input  logic [3:0]      head_valid,
    input  logic [5:0]      head_tag,
    input  logic [3:0][8:0] head_count,
    input  logic [3:0]      head_enabled,
    input  logic [3:0]      head_truncated,
    output logic            head_release,
    output logic            head_discard,

    input  logic [7:0]      port_holding,
    input  logic [7:0][5:0] port_tag,
    output logic [7:0]      align_skip,
    output logic            align_done,

    output logic            event_valid,
    input  logic            event_ready,
    output logic [5:0]      event_tag,
    output logic [3:0]      event_mask,
    output logic [3:0]      event_truncated,
    output logic [8:0]      event_count0,
    output logic [8:0]      event_count1,
    output logic [8:0]      event_count2,
    output logic [8:0]      event_count3,

    output logic            request_dropped,
    output logic            event_discarded,
    output logic            event_released
);

    // ========================================================================
    // Request register and queue
    // ========================================================================

    logic              request_valid;
    logic [5:0]        request_tag;
    logic [15:0][5:0]  queue;
    logic [3:0]        queue_read;
    logic [3:0]        queue_write;
    logic [4:0]        queue_count;

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= rdo_valid;
        end
    end

    always_ff @(posedge clk) begin
        request_tag <= rdo_tag;
    end

    // ========================================================================
    // Release, discard and drop
    // ========================================================================

    // The oldest request is the queue head, or the request register itself
    // when the queue is empty, so a request can act in the cycle after it
    // is sampled. Every lane holds the same sequence of events, so lane 0
    // gives the head tag.
    logic              queued;
    logic              oldest_valid;
    logic [5:0]        oldest_tag;
    logic [5:0]        distance;
    logic              decide;
    logic              remove;
    logic              pop;
    logic              push;
    logic              queue_full;

    assign queued       = queue_count != 5'd0;
    assign oldest_valid = queued | request_valid;
    assign oldest_tag   = queued ? queue[queue_read] : request_tag;
    assign distance     = oldest_tag - head_tag;
    assign decide       = oldest_valid & (&head_valid);

    assign head_release = decide & (distance == 6'd0) & event_ready;
    assign head_discard = decide & (distance != 6'd0) & (distance < 6'd48);

    assign remove       = head_release | (decide & (distance >= 6'd48));
    assign pop          = remove & queued;

    // A request that finds all 16 places taken, with none leaving in the
    // same cycle, is dropped. At most one drop can happen in a cycle, because
    // a drop of the oldest request leaves a place free.
    assign queue_full = (queue_count == 5'd16) & ~pop;
    assign push       = request_valid & ~(remove & ~queued) & ~queue_full;

    assign request_dropped = (decide & (distance >= 6'd48))
                           | (request_valid & ~(remove & ~queued) & queue_full);
    assign event_discarded = head_discard;
    assign event_released  = head_release;

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            queue_read  <= '0;
            queue_write <= '0;
            queue_count <= '0;
        end else begin
            queue_read  <= queue_read + 4'(pop);
            queue_write <= queue_write + 4'(push);
            queue_count <= queue_count + 5'(push) - 5'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue[queue_write] <= request_tag;
        end
    end

    // Event description to the frame merger
    assign event_valid     = head_release;
    assign event_tag       = head_tag;
    assign event_mask      = head_enabled;
    assign event_truncated = head_truncated;
    assign event_count0    = head_count[0];
    assign event_count1    = head_count[1];
    assign event_count2    = head_count[2];
    assign event_count3    = head_count[3];

    // ========================================================================
    // Port alignment after reset
    // ========================================================================

    // Tags are compared as signed distances from port 0. The newest tag has
    // the largest distance, and every port behind it skips one event. The
    // decision is pipelined over two registers and waits after each skip
    // until the ports have left their holding state.
    logic              hold_all;
    logic              hold_all_last;
    logic [7:0][5:0]   difference;
    logic [5:0]        newest;
    logic [1:0]        holdoff;
    logic [7:0]        behind;

    function automatic logic [5:0] later(input logic [5:0] a, input logic [5:0] b);
        return (signed'(a) > signed'(b)) ? a : b;
    endfunction

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            hold_all      <= 1'b0;
            hold_all_last <= 1'b0;
            difference    <= '0;
            newest        <= '0;
        end else begin
            hold_all      <= &port_holding;
            hold_all_last <= hold_all;
            for (int i = 0; i < 8; i++) begin
                difference[i] <= port_tag[i] - port_tag[0];
            end
            newest <= later(later(later(difference[0], difference[1]),
                                  later(difference[2], difference[3])),
                            later(later(difference[4], difference[5]),
                                  later(difference[6], difference[7])));
        end
    end

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            behind[i] = difference[i] != newest;
        end
    end

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            align_skip <= '0;
            align_done <= 1'b0;
            holdoff    <= '0;
        end else begin
            align_skip <= '0;
            if (holdoff != 2'd0) begin
                holdoff <= holdoff - 2'd1;
            end else if (hold_all & hold_all_last & ~align_done) begin
                if (behind == '0) begin
                    align_done <= 1'b1;
                end else begin
                    align_skip <= behind;
                    holdoff    <= 2'd3;
                end
            end
        end
    end

endmodule
