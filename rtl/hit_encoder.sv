// ============================================================================
// hit_encoder.sv  Tree and raw coding of hit maps, ToT compaction
// ============================================================================

module hit_encoder (
    input  logic        lane_clk,
    input  logic        rst_core_n,

    input  logic        read_valid,
    input  logic [12:0] read_addr,
    input  logic [15:0] read_map,
    input  logic [63:0] read_tot,
    input  logic        force_raw,

    output logic        code_valid,
    output logic [12:0] code_addr,
    output logic        code_raw,
    output logic [15:0] code_bits,
    output logic [4:0]  code_length,
    output logic [63:0] tot_bits,
    output logic [4:0]  hit_count
);

    // ------------------------------------------------------------------------
    // Tree code
    // ------------------------------------------------------------------------

    // Node codes: two bits per node, the lower half in bit 0
    logic [7:0]        pair_hit;
    logic [3:0]        group_hit;
    logic [1:0]        row_hit;
    logic [7:0][1:0]   pair_code;
    logic [3:0][1:0]   group_code;
    logic [1:0][1:0]   row_code;
    logic [3:0][1:0]   lower_pair_code;
    logic [3:0]        both_pairs;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            pair_code[k] = read_map[2*k +: 2];
            pair_hit[k]  = |pair_code[k];
        end
        for (int g = 0; g < 4; g++) begin
            group_code[g]      = pair_hit[2*g +: 2];
            group_hit[g]       = |group_code[g];
            lower_pair_code[g] = pair_hit[2*g] ? pair_code[2*g] : pair_code[2*g+1];
            both_pairs[g]      = &group_code[g];
        end
        for (int r = 0; r < 2; r++) begin
            row_code[r] = group_hit[2*r +: 2];
            row_hit[r]  = |row_code[r];
        end
    end

    // Node count: the map, rows, groups and pairs that hold hits
    logic [1:0]        row_count;
    logic [2:0]        group_count;
    logic [3:0]        pair_count;
    logic [3:0]        node_count;

    always_comb begin
        row_count   = {1'b0, row_hit[0]} + {1'b0, row_hit[1]};
        group_count = '0;
        for (int g = 0; g < 4; g++) begin
            group_count = group_count + {2'b00, group_hit[g]};
        end
        pair_count = '0;
        for (int k = 0; k < 8; k++) begin
            pair_count = pair_count + {3'b000, pair_hit[k]};
        end
        node_count = 4'd1 + {2'b00, row_count} + {1'b0, group_count} + pair_count;
    end

    // Only a tree of seven nodes or fewer is ever sent. Such a tree has at
    // most two groups and three pairs with hits, so every node code is picked
    // from a fixed short list and the lists are joined by small shifts.
    logic [1:0]        first_group;
    logic [1:0]        last_group;
    logic [1:0]        first_row_code;
    logic [1:0]        first_group_code;
    logic [1:0]        last_group_code;
    logic [1:0]        first_pair_code;
    logic [1:0]        second_pair_code;
    logic [1:0]        third_pair_code;
    logic              two_rows;
    logic              two_groups;
    logic [6:0][1:0]   tree_symbol;
    logic [13:0]       tree_code;

    always_comb begin
        first_group = group_hit[0] ? 2'd0 : group_hit[1] ? 2'd1 : group_hit[2] ? 2'd2 : 2'd3;
        last_group  = group_hit[3] ? 2'd3 : group_hit[2] ? 2'd2 : group_hit[1] ? 2'd1 : 2'd0;
        two_rows    = row_hit[0] & row_hit[1];
        two_groups  = first_group != last_group;

        first_row_code   = row_hit[0] ? row_code[0] : row_code[1];
        first_group_code = group_code[first_group];
        last_group_code  = group_code[last_group];
        first_pair_code  = lower_pair_code[first_group];
        if (both_pairs[first_group]) begin
            second_pair_code = pair_code[2*first_group+1];
            third_pair_code  = lower_pair_code[last_group];
        end else begin
            second_pair_code = lower_pair_code[last_group];
            third_pair_code  = pair_code[2*last_group+1];
        end

        tree_symbol[0] = row_hit;
        tree_symbol[1] = first_row_code;
        tree_symbol[2] = two_rows ? row_code[1] : first_group_code;
        tree_symbol[3] = two_rows ? first_group_code : two_groups ? last_group_code : first_pair_code;
        case ({two_rows, two_groups})
            2'b11:   tree_symbol[4] = last_group_code;
            2'b00:   tree_symbol[4] = second_pair_code;
            default: tree_symbol[4] = first_pair_code;
        endcase
        case ({two_rows, two_groups})
            2'b11:   tree_symbol[5] = first_pair_code;
            2'b00:   tree_symbol[5] = third_pair_code;
            default: tree_symbol[5] = second_pair_code;
        endcase
        tree_symbol[6] = (two_rows & two_groups) ? second_pair_code : third_pair_code;

        // Clear the symbols past the last node
        for (int i = 0; i < 7; i++) begin
            tree_code[2*i +: 2] = tree_symbol[i] & {2{node_count > 4'(i)}};
        end
    end

    // ------------------------------------------------------------------------
    // ToT compaction
    // ------------------------------------------------------------------------

    // Blocks of 1, 2, 4 and 8 pixels are joined in pairs, pixel order kept.
    // Each block holds the ToT of its hit pixels from its first place on and
    // zero above, so the upper block is shifted by the hit count of the lower
    // one and ORed in. The shift selects come from counts of the map alone
    // and are ready before the data.
    function automatic logic [63:0] compact_tot(logic [15:0] map, logic [63:0] tot);
        logic [15:0][3:0] block_tot;
        logic [15:0][3:0] joined_tot;
        logic [15:0][4:0] block_hits;

        for (int i = 0; i < 16; i++) begin
            block_tot[i]  = tot[4*i +: 4] & {4{map[i]}};
            block_hits[i] = {4'd0, map[i]};
        end

        for (int size = 1; size < 16; size = size * 2) begin
            for (int base = 0; base < 16; base = base + 2 * size) begin
                for (int i = 0; i < 2 * size; i++) begin
                    joined_tot[base + i] = (i < size) ? block_tot[base + i] : 4'd0;
                    for (int shift = 0; shift <= size; shift++) begin
                        if (i >= shift && i - shift < size && block_hits[base] == 5'(shift)) begin
                            joined_tot[base + i] = joined_tot[base + i] | block_tot[base + size + i - shift];
                        end
                    end
                end
                block_hits[base] = block_hits[base] + block_hits[base + size];
            end
            block_tot = joined_tot;
        end

        return block_tot;
    endfunction

    logic [63:0]       tot_compact;
    logic [4:0]        hit_total;

    always_comb begin
        tot_compact = compact_tot(read_map, read_tot);
        hit_total   = '0;
        for (int i = 0; i < 16; i++) begin
            hit_total = hit_total + {4'd0, read_map[i]};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: both codes, hit count, compacted ToT
    // ------------------------------------------------------------------------

    logic              stage_valid;
    logic [12:0]       stage_addr;
    logic [15:0]       stage_map;
    logic [13:0]       stage_tree;
    logic              stage_short;
    logic [1:0]        stage_nodes;
    logic              stage_force_raw;
    logic [4:0]        stage_hits;
    logic [63:0]       stage_tot;

    always_ff @(posedge lane_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= read_valid;
        end
    end

    // A short tree has four to seven nodes, so the two low bits of the node
    // count give its length.
    always_ff @(posedge lane_clk) begin
        stage_addr      <= read_addr;
        stage_map       <= read_map;
        stage_tree      <= tree_code;
        stage_short     <= node_count < 4'd8;
        stage_nodes     <= node_count[1:0];
        stage_force_raw <= force_raw;
        stage_hits      <= hit_total;
        stage_tot       <= tot_compact;
    end

    // ------------------------------------------------------------------------
    // Code choice
    // ------------------------------------------------------------------------

    // The choice is a few gates, so it goes to the packer in the same cycle
    // and the field is joined and queued one edge after stage 1.
    logic              use_tree;

    assign use_tree    = stage_short & ~stage_force_raw;
    assign code_valid  = stage_valid;
    assign code_addr   = stage_addr;
    assign code_raw    = ~use_tree;
    assign code_bits   = use_tree ? {2'b00, stage_tree} : stage_map;
    assign tot_bits    = stage_tot;
    assign hit_count   = stage_hits;

    // Raw code 16 bits, tree code 8 + 2 * (nodes - 4) bits
    assign code_length = {code_raw, ~code_raw, stage_nodes & {2{use_tree}}, 1'b0};

endmodule
