// ============================================================================
// frame_merger.sv  Event headers and lane fields into 64-bit frames
// ============================================================================

module frame_merger (
    input  logic             clk,
    input  logic             rst_core_n,

    input  logic             event_valid,
    output logic             event_ready,
    input  logic [5:0]       event_tag,
    input  logic [3:0]       event_mask,
    input  logic [3:0]       event_truncated,
    input  logic [8:0]       event_count0,
    input  logic [8:0]       event_count1,
    input  logic [8:0]       event_count2,
    input  logic [8:0]       event_count3,

    input  logic [3:0]       field_valid,
    input  logic [3:0][93:0] field_data,
    input  logic [3:0][6:0]  field_length,
    output logic [3:0]       field_take,

    output logic             frame_push,
    output logic [63:0]      frame_push_data,
    output logic [1:0]       frame_push_type,
    input  logic             fifo_room
);

    // ========================================================================
    // Event queue
    // ========================================================================

    // An entry is the header word below its zero bits
    localparam int     QUEUE_DEPTH = 4;

    logic [QUEUE_DEPTH-1:0]        queue_valid;
    logic [QUEUE_DEPTH-1:0][49:0]  queue_entry;
    logic [QUEUE_DEPTH-1:0]        shifted_valid;
    logic [QUEUE_DEPTH-1:0][49:0]  shifted_entry;
    logic [QUEUE_DEPTH-1:0]        insert;
    logic [QUEUE_DEPTH-1:0]        next_valid;
    logic [QUEUE_DEPTH-1:0][49:0]  next_entry;
    logic [49:0]       incoming_entry;
    logic              incoming;
    logic              in_data;
    logic              header_phase;
    logic              header_empty;
    logic              header_push;
    logic              run;
    logic              event_done;
    logic              data_push;
    logic              finish;
    logic              head_change;
    logic              next_head_valid;
    logic [49:0]       next_head_entry;

    assign incoming_entry = {event_count3, event_count2, event_count1, event_count0,
                             event_truncated, event_mask, event_tag};
    assign event_ready    = ~queue_valid[QUEUE_DEPTH-1];
    assign incoming       = event_valid & ~queue_valid[QUEUE_DEPTH-1];

    assign header_phase = queue_valid[0] & ~in_data;
    assign header_empty = queue_entry[0][49:14] == '0;
    assign header_push  = header_phase & fifo_room;
    assign run          = in_data & fifo_room;
    assign finish       = (header_push & header_empty) | event_done;

    // The event after the head becomes the head when the head finishes
    assign head_change = finish | ~queue_valid[0];

    // Four events in the queue cover the release-to-data delay of the lanes,
    // so events of three frames keep the link busy back to back.
    always_comb begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            if (finish) begin
                shifted_valid[i] = (i < QUEUE_DEPTH - 1) ? queue_valid[i + 1] : 1'b0;
                shifted_entry[i] = (i < QUEUE_DEPTH - 1) ? queue_entry[i + 1] : queue_entry[i];
            end else begin
                shifted_valid[i] = queue_valid[i];
                shifted_entry[i] = queue_entry[i];
            end
        end
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            insert[i]     = incoming & ~shifted_valid[i] & ((i == 0) | shifted_valid[(i == 0) ? 0 : i - 1]);
            next_valid[i] = shifted_valid[i] | insert[i];
            next_entry[i] = insert[i] ? incoming_entry : shifted_entry[i];
        end
    end

    assign next_head_valid = next_valid[0];
    assign next_head_entry = next_entry[0];

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            queue_valid <= '0;
            in_data     <= 1'b0;
        end else begin
            queue_valid <= next_valid;

            if (header_push & ~header_empty) begin
                in_data <= 1'b1;
            end else if (event_done) begin
                in_data <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        queue_entry <= next_entry;
    end

    // ========================================================================
    // Field registers
    // ========================================================================

    // A field register holds its field from bit 0 and is zero above it. It
    // is emptied when its field is visited, whole or cut at the frame end.
    // The rest of a cut field moves to the carry register and goes at bit 0
    // of the next frame, so its lane shows the next field in that frame too.
    logic [3:0][93:0]  field;
    logic [3:0][6:0]   length;
    logic [3:0]        loaded;
    logic [3:0][8:0]   load_left;
    logic [3:0]        more;
    logic [3:0]        cut;
    logic [3:0]        visit_lane;
    logic [3:0]        take;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            more[k] = load_left[k] != '0;
            take[k] = (~loaded[k] | visit_lane[k]) & more[k] & field_valid[k];
        end
    end

    assign field_take = take;

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            loaded    <= '0;
            load_left <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                loaded[k] <= (loaded[k] & ~visit_lane[k]) | take[k];
                if (head_change) begin
                    load_left[k] <= next_head_valid ? next_head_entry[14 + 9 * k +: 9] : 9'd0;
                end else begin
                    load_left[k] <= load_left[k] - 9'(take[k]);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (take[k]) begin
                field[k]  <= field_data[k];
                length[k] <= field_length[k];
            end
        end
    end

    // ========================================================================
    // Offsets and visits
    // ========================================================================

    // Positions count in round order from the round start. Each position has
    // its own copy of the fill offset and the prefix sums of the field lengths
    // before and through it, all worked out one cycle ahead, so only one add
    // remains in the loop. Position 0 starts at the fill itself. A rest in
    // the carry register lies below the fill, which is 64 or more while the
    // rest fills the whole frame.
    logic [6:0]        fill;
    logic [1:0]        start;
    logic              carry;
    logic [3:1][6:0]   fill_position;
    logic [3:1][6:0]   prefix;
    logic [3:0][7:0]   prefix_end;
    logic [3:0]        eligible;
    logic [5:0]        prefix_total;

    logic [3:0][7:0]   offset;
    logic [3:0][8:0]   offset_end;
    logic [5:0]        offset_total;
    logic [3:0]        visit;
    logic [3:0]        reach;
    logic [3:0]        cut_position;
    logic              position_cut;
    logic              carry_reach;
    logic              carry_cut;
    logic              any_reach;
    logic              any_cut;
    logic [7:0]        reach_end;
    logic              fill_next_zero;
    logic [6:0]        fill_next;

    always_comb begin
        reach_end     = '0;
        offset[0]     = 8'(fill);
        offset_end[0] = 9'(fill) + 9'(prefix_end[0]);
        for (int i = 1; i < 4; i++) begin
            offset[i]     = 8'(fill_position[i]) + 8'(prefix[i]);
            offset_end[i] = 9'(fill_position[i]) + 9'(prefix_end[i]);
        end
        for (int i = 0; i < 4; i++) begin
            visit[i]        = run & eligible[i] & (offset[i][7:6] == 2'b00);
            reach[i]        = visit[i] & (offset_end[i][8:6] != 3'b000);
            cut_position[i] = reach[i] & (offset_end[i] != 9'd64);
            reach_end       = reach_end | ({8{reach[i]}} & offset_end[i][7:0]);
        end
        reach_end    = reach_end | ({8{carry_reach}} & 8'(fill));
        offset_total = fill[5:0] + prefix_total;
    end

    assign carry_reach  = run & fill[6];
    assign carry_cut    = carry_reach & (fill[5:0] != 6'd0);
    assign position_cut = |cut_position;
    assign any_reach    = (|reach) | carry_reach;
    assign any_cut      = position_cut | carry_cut;

    // Position to lane
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            cut[k]        = cut_position[2'(k) - start];
            visit_lane[k] = visit[2'(k) - start];
        end
    end

    // ========================================================================
    // Frame completion
    // ========================================================================

    logic [3:0]        lanes_done;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            lanes_done[k] = ~more[k] & (~loaded[k] | visit_lane[k]);
        end
    end

    assign event_done = run & (&lanes_done) & ~any_cut;
    assign data_push  = run & (any_reach | event_done);

    // A visited piece that reaches the frame end leaves the rest of its field
    // as the next fill. Otherwise every visited piece fits.
    assign fill_next_zero = event_done & ~any_reach;

    always_comb begin
        if (~run) begin
            fill_next = fill;
        end else if (any_reach) begin
            fill_next = {reach_end[7], reach_end[5:0]};
        end else if (fill_next_zero) begin
            fill_next = '0;
        end else begin
            fill_next = {1'b0, offset_total};
        end
    end

    // Visited positions move the round start
    logic [4:0]        step;
    logic [1:0]        start_step;

    always_comb begin
        step[4]    = visit[3];
        step[3]    = visit[2] & ~visit[3];
        step[2]    = visit[1] & ~(|visit[3:2]);
        step[1]    = visit[0] & ~(|visit[3:1]);
        step[0]    = ~(|visit);
        start_step = {step[2] | step[3], step[1] | step[3]};
    end

    // ========================================================================
    // Prefix sums for the next cycle
    // ========================================================================

    // Each lane has two possible states after this edge: kept (not visited in
    // this cycle) and reloaded (emptied, then loaded from its packer if the
    // event has more fields for it). A state is a field with its length, a
    // stop (the lane has more fields but none is ready) or nothing.
    logic [3:0][6:0]   keep_length;
    logic [3:0]        keep_field;
    logic [3:0]        keep_stop;
    logic [3:0][6:0]   reload_length;
    logic [3:0]        reload_field;
    logic [3:0]        reload_stop;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            reload_field[k]  = more[k] & field_valid[k];
            reload_stop[k]   = more[k] & ~field_valid[k];
            reload_length[k] = reload_field[k] ? field_length[k] : 7'd0;
            if (loaded[k]) begin
                keep_field[k]  = 1'b1;
                keep_stop[k]   = 1'b0;
                keep_length[k] = length[k];
            end else begin
                keep_field[k]  = reload_field[k];
                keep_stop[k]   = reload_stop[k];
                keep_length[k] = reload_length[k];
            end
        end
    end

    // Lane to position
    logic [3:0][6:0]   keep_length_position;
    logic [3:0]        keep_field_position;
    logic [3:0]        keep_stop_position;
    logic [3:0][6:0]   reload_length_position;
    logic [3:0]        reload_field_position;
    logic [3:0]        reload_stop_position;

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            keep_length_position[q]   = keep_length[start + 2'(q)];
            keep_field_position[q]    = keep_field[start + 2'(q)];
            keep_stop_position[q]     = keep_stop[start + 2'(q)];
            reload_length_position[q] = reload_length[start + 2'(q)];
            reload_field_position[q]  = reload_field[start + 2'(q)];
            reload_stop_position[q]   = reload_stop[start + 2'(q)];
        end
    end

    // One candidate for each step s of the round start. Position i of the
    // next cycle is position s + i of this one, kept for i < 4 - s and
    // reloaded after that.
    logic [4:0][3:0][6:0] candidate_length;
    logic [4:0][3:0]      candidate_eligible;
    logic [4:0][4:0][8:0] candidate_sum;

    always_comb begin
        for (int s = 0; s < 5; s++) begin
            logic blocked;
            blocked = 1'b0;
            for (int i = 0; i < 4; i++) begin
                logic       is_field;
                logic       is_stop;
                logic [6:0] length_here;
                if (i < 4 - s) begin
                    is_field    = keep_field_position[(s + i) % 4];
                    is_stop     = keep_stop_position[(s + i) % 4];
                    length_here = keep_length_position[(s + i) % 4];
                end else begin
                    is_field    = reload_field_position[(s + i) % 4];
                    is_stop     = reload_stop_position[(s + i) % 4];
                    length_here = reload_length_position[(s + i) % 4];
                end
                candidate_eligible[s][i] = is_field & ~blocked;
                candidate_length[s][i]   = blocked ? 7'd0 : length_here;
                blocked                  = blocked | is_stop;
            end
            candidate_sum[s][0] = 9'd0;
            candidate_sum[s][1] = 9'(candidate_length[s][0]);
            candidate_sum[s][2] = 9'(candidate_length[s][0]) + 9'(candidate_length[s][1]);
            candidate_sum[s][3] = candidate_sum[s][2] + 9'(candidate_length[s][2]);
            candidate_sum[s][4] = candidate_sum[s][2]
                                + (9'(candidate_length[s][2]) + 9'(candidate_length[s][3]));
        end
    end

    // Choose by the step
    logic [4:0][8:0]   chosen_sum;
    logic [3:0]        chosen_eligible;

    always_comb begin
        chosen_sum      = '0;
        chosen_eligible = '0;
        for (int s = 0; s < 5; s++) begin
            for (int i = 0; i < 5; i++) begin
                chosen_sum[i] = chosen_sum[i] | ({9{step[s]}} & candidate_sum[s][i]);
            end
            chosen_eligible = chosen_eligible | ({4{step[s]}} & candidate_eligible[s]);
        end
    end

    // ========================================================================
    // Offset registers
    // ========================================================================

    // Prefix sums above the reach of a frame are clamped
    logic              carry_next;
    logic [1:0]        start_next;

    assign carry_next = run ? any_cut : carry;

    always_comb begin
        if (event_done) begin
            start_next = 2'd0;
        end else if (run) begin
            start_next = start + start_step;
        end else begin
            start_next = start;
        end
    end

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            fill          <= '0;
            start         <= '0;
            carry         <= 1'b0;
            fill_position <= '0;
            prefix        <= '0;
            prefix_end    <= '0;
            eligible      <= '0;
            prefix_total  <= '0;
        end else begin
            fill    <= fill_next;
            start   <= start_next;
            carry   <= carry_next;
            for (int i = 0; i < 4; i++) begin
                prefix_end[i] <= chosen_sum[i + 1][8] ? 8'hff : chosen_sum[i + 1][7:0];
                eligible[i]   <= chosen_eligible[i];
            end
            for (int i = 1; i < 4; i++) begin
                fill_position[i] <= fill_next;
                prefix[i]        <= (chosen_sum[i][8:7] != 2'b00) ? 7'h7f : chosen_sum[i][6:0];
            end
            prefix_total <= chosen_sum[4][5:0];
        end
    end

    // ========================================================================
    // Shifters
    // ========================================================================

    // Every lane shifter adds its own copies of the fill offset and of the
    // lane's prefix, so the fill loop fans out over four small trees. The
    // fill copies are equal by design and must be kept.
    logic [3:0][5:0]   fill_copy;
    logic [3:0][5:0]   prefix_copy;
    logic [3:0][5:0]   shift;
    logic [3:0][63:0]  piece;

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            fill_copy   <= '0;
            prefix_copy <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                fill_copy[k]   <= fill_next[5:0];
                prefix_copy[k] <= chosen_sum[2'(k) - start_next][5:0];
            end
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            logic [63:0] stage1;
            logic [63:0] stage2;

            shift[k] = fill_copy[k] + prefix_copy[k];
            stage1   = field[k][63:0] << shift[k][1:0];
            stage2   = stage1 << {shift[k][3:2], 2'b00};
            piece[k] = stage2 << {shift[k][5:4], 4'b0000};
        end
    end

    // The carry register takes the whole field of a cut lane. Its rest starts
    // at the bit after the frame end at which it was cut, or 64 bits further
    // when it filled the next frame too.
    logic [6:0]        carry_shift;
    logic [5:0]        cut_offset;
    logic [93:0]       cut_field;
    logic [93:0]       carried_field;
    logic [93:0]       rest_stage0;
    logic [78:0]       rest_stage1;
    logic [66:0]       rest_stage2;
    logic [63:0]       carried_piece;

    always_comb begin
        cut_offset = '0;
        cut_field  = '0;
        for (int i = 0; i < 4; i++) begin
            cut_offset = cut_offset | ({6{cut_position[i]}} & offset[i][5:0]);
        end
        for (int k = 0; k < 4; k++) begin
            cut_field = cut_field | ({94{cut[k]}} & field[k]);
        end
    end

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            carry_shift <= '0;
        end else if (carry_cut) begin
            carry_shift <= carry_shift + 7'd64;
        end else if (position_cut) begin
            carry_shift <= 7'd64 - 7'(cut_offset);
        end
    end

    always_ff @(posedge clk) begin
        if (position_cut) begin
            carried_field <= cut_field;
        end
    end

    always_comb begin
        rest_stage0 = carry_shift[6] ? {64'd0, carried_field[93:64]} : carried_field;
        case (carry_shift[5:4])
            2'd0:    rest_stage1 = rest_stage0[78:0];
            2'd1:    rest_stage1 = 79'(rest_stage0[93:16]);
            2'd2:    rest_stage1 = 79'(rest_stage0[93:32]);
            default: rest_stage1 = 79'(rest_stage0[93:48]);
        endcase
        case (carry_shift[3:2])
            2'd0:    rest_stage2 = rest_stage1[66:0];
            2'd1:    rest_stage2 = rest_stage1[70:4];
            2'd2:    rest_stage2 = rest_stage1[74:8];
            default: rest_stage2 = rest_stage1[78:12];
        endcase
        case (carry_shift[1:0])
            2'd0:    carried_piece = rest_stage2[63:0];
            2'd1:    carried_piece = rest_stage2[64:1];
            2'd2:    carried_piece = rest_stage2[65:2];
            default: carried_piece = rest_stage2[66:3];
        endcase
    end

    // ========================================================================
    // Frame assembly
    // ========================================================================

    logic [63:0]       assembly;
    logic [63:0]       frame_bits;

    always_comb begin
        frame_bits = assembly | ({64{run & carry}} & carried_piece);
        for (int k = 0; k < 4; k++) begin
            frame_bits = frame_bits | ({64{visit_lane[k]}} & piece[k]);
        end
    end

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            assembly <= '0;
        end else if (run) begin
            assembly <= data_push ? 64'd0 : frame_bits;
        end
    end

    assign frame_push      = header_push | data_push;
    assign frame_push_data = frame_bits | {14'd0, {50{header_phase}} & queue_entry[0]};

    always_comb begin
        if (header_phase) begin
            frame_push_type = header_empty ? 2'd3 : 2'd0;
        end else begin
            frame_push_type = event_done ? 2'd2 : 2'd1;
        end
    end

endmodule
