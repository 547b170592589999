// ============================================================================
// event_buffer.sv  SRAM event buffer and end-pointer table of one lane
// ============================================================================

module event_buffer (
    input  logic        clk,
    input  logic        lane_clk,
    input  logic        rst_core_n,

    input  logic        item_valid,
    output logic        item_ready,
    input  logic        item_hit,
    input  logic        item_last,
    input  logic        item_enabled,
    input  logic [5:0]  item_tag,
    input  logic [12:0] item_addr,
    input  logic [15:0] item_map,
    input  logic [63:0] item_tot,
    input  logic        item_eoe,

    output logic        head_valid,
    output logic [5:0]  head_tag,
    output logic [8:0]  head_count,
    output logic        head_enabled,
    output logic        head_truncated,
    input  logic        head_release,
    input  logic        head_discard,

    output logic        read_valid,
    output logic [12:0] read_addr,
    output logic [15:0] read_map,
    output logic [63:0] read_tot,
    input  logic        field_take,

    output logic        truncated_record,
    output logic        lane_busy
);

    // ------------------------------------------------------------------------
    // Pointers and end-pointer table
    // ------------------------------------------------------------------------

    // Record pointers are 9 bits and table indices 5 bits, so that a full
    // buffer or table differs from an empty one in the top bit only.
    logic [8:0]        write_pointer;
    logic [8:0]        read_pointer;
    logic [8:0]        event_start;
    logic              event_truncated;
    logic [4:0]        oldest_entry;
    logic [4:0]        head_entry;
    logic [4:0]        close_entry;
    logic [8:0]        decided_end;

    logic [15:0][5:0]  entry_tag;
    logic [15:0][8:0]  entry_end;
    logic [15:0]       entry_enabled;
    logic [15:0]       entry_truncated;
    logic [15:0]       entry_discarded;

    logic              table_full;
    logic              buffer_full;
    logic              truncating;
    logic              stall;

    assign table_full  = (close_entry ^ oldest_entry) == 5'b10000;
    assign buffer_full = (write_pointer ^ read_pointer) == 9'h100;
    assign truncating  = (write_pointer ^ event_start) == 9'h100;
    assign stall       = table_full | (buffer_full & ~truncating);

    // ------------------------------------------------------------------------
    // Read scheduling
    // ------------------------------------------------------------------------

    logic              decided;
    logic [8:0]        oldest_end;
    logic              oldest_discarded;
    logic              oldest_read;
    logic              read_wanted;
    logic              free_entry;
    logic              read_issue;
    logic [2:0]        outstanding;
    logic              field_returned;

    logic              memory_enable;
    logic              memory_write;
    logic              memory_read;
    logic [7:0]        memory_address;
    logic              read_done;

    logic [4:0]        oldest_next;

    assign decided          = oldest_entry != head_entry;
    assign oldest_next      = oldest_entry + 5'(free_entry);
    assign oldest_read      = read_pointer == oldest_end;
    assign read_wanted      = decided & ~oldest_discarded & ~oldest_read;
    assign free_entry       = decided & (oldest_discarded | oldest_read);

    // A release seen at edge t+1 makes its entry decided. The read is chosen
    // in the next cycle and loads the macro registers at t+2, so the macro
    // reads at t+3. Reads never take two cycles in a row, and each needs one
    // of four credits for the packer queue. A credit comes back one cycle
    // after its field is taken, because the take arrives late from the frame
    // merger. The four credits cover a read every two cycles while the merger
    // takes each field in the first cycle it is shown.
    //
    // After a cycle with neither access, a read waits one cycle for a waiting
    // item, at most once in a row. Reads and writes then fall into opposite
    // cycles, because a read in the cycle of a port's write would shift that
    // port by a cycle and cost a record slot at every event.
    logic              write_waiting;
    logic              read_deferred;

    assign write_waiting = item_valid & ~stall & ~truncating;
    assign read_issue    = read_wanted & ~memory_read & ~outstanding[2]
                         & ~(write_waiting & ~memory_write & ~read_deferred);

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic              store;
    logic              accept;
    logic              truncate_record;
    logic              close;
    logic [8:0]        close_end;
    logic [8:0]        write_pointer_next;

    logic [12:0]       write_addr;
    logic [15:0]       write_map;
    logic              write_eoe;
    logic [63:0]       write_tot;

    assign store              = item_valid & item_hit & ~truncating & ~stall & ~read_issue;
    assign item_ready         = ~stall & (~item_hit | truncating | ~read_issue);
    assign accept             = item_valid & item_ready;
    assign truncate_record    = accept & item_hit & truncating;
    assign close              = accept & item_last;
    assign write_pointer_next = write_pointer + 9'd1;
    assign close_end          = store ? write_pointer_next : write_pointer;

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_pointer    <= '0;
            read_pointer     <= '0;
            event_start      <= '0;
            event_truncated  <= 1'b0;
            close_entry      <= '0;
            oldest_entry     <= '0;
            outstanding      <= '0;
            memory_enable    <= 1'b0;
            memory_write     <= 1'b0;
            memory_read      <= 1'b0;
            read_done        <= 1'b0;
            read_deferred    <= 1'b0;
            field_returned   <= 1'b0;
            truncated_record <= 1'b0;
            entry_tag        <= '0;
            entry_end        <= '0;
            entry_enabled    <= '0;
            entry_truncated  <= '0;
        end else begin
            write_pointer <= close_end;
            if (free_entry) begin
                read_pointer <= oldest_end;
            end else if (read_issue) begin
                read_pointer <= read_pointer + 9'd1;
            end
            oldest_entry <= oldest_next;
            outstanding  <= outstanding + 3'(read_issue) - 3'(field_returned);

            memory_enable  <= read_issue | store;
            memory_write   <= store;
            memory_read    <= read_issue;
            read_done      <= memory_read;
            read_deferred  <= read_wanted & ~memory_read & ~outstanding[2] & ~read_issue;
            field_returned <= field_take;

            truncated_record <= truncate_record;
            event_truncated  <= ~close & (event_truncated | truncate_record);

            // Close into the table
            if (close) begin
                event_start                       <= close_end;
                close_entry                       <= close_entry + 5'd1;
                entry_tag[close_entry[3:0]]       <= item_tag;
                entry_end[close_entry[3:0]]       <= close_end;
                entry_enabled[close_entry[3:0]]   <= item_enabled;
                entry_truncated[close_entry[3:0]] <= event_truncated | truncate_record;
            end
        end
    end

    // Macro address and data load every cycle and count only with an enable
    always_ff @(posedge clk) begin
        memory_address <= read_issue ? read_pointer[7:0] : write_pointer[7:0];
        write_addr     <= item_addr;
        write_map      <= item_map;
        write_eoe      <= item_eoe;
        write_tot      <= item_tot;
    end

    // ------------------------------------------------------------------------
    // Head of the table
    // ------------------------------------------------------------------------

    // The head registers hold the entry that is next to be decided. They are
    // loaded from the entry after the head when the head is released or
    // discarded, so a new decision can follow in the next cycle. The release
    // and discard pulses arrive late, so both candidates are kept apart and
    // the pulses only select between them. The count is taken from the end
    // pointers behind the registers.
    logic              advance;
    logic [4:0]        next_entry;
    logic [8:0]        head_end;

    (* keep *) logic [16:0] near_entry;
    (* keep *) logic [16:0] far_entry;

    assign advance    = head_release | head_discard;
    assign next_entry = head_entry + 5'd1;
    assign head_count = head_end - decided_end;

    assign near_entry = {entry_tag[head_entry[3:0]], entry_end[head_entry[3:0]],
                         entry_enabled[head_entry[3:0]], entry_truncated[head_entry[3:0]]};
    assign far_entry  = {entry_tag[next_entry[3:0]], entry_end[next_entry[3:0]],
                         entry_enabled[next_entry[3:0]], entry_truncated[next_entry[3:0]]};

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            head_entry      <= '0;
            decided_end     <= '0;
            entry_discarded <= '0;
            head_valid      <= 1'b0;
            head_tag        <= '0;
            head_end        <= '0;
            head_enabled    <= 1'b0;
            head_truncated  <= 1'b0;
        end else if (advance) begin
            head_entry                       <= next_entry;
            decided_end                      <= near_entry[10:2];
            entry_discarded[head_entry[3:0]] <= head_discard;
            head_valid                       <= next_entry != close_entry;
            {head_tag, head_end, head_enabled, head_truncated} <= far_entry;
        end else begin
            head_valid                       <= head_entry != close_entry;
            {head_tag, head_end, head_enabled, head_truncated} <= near_entry;
        end
    end

    // Copy of the oldest entry, so that the read decision starts from flops.
    // It follows writes into that entry in the same cycle.
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            oldest_end       <= '0;
            oldest_discarded <= 1'b0;
        end else begin
            if (close && close_entry == oldest_next) begin
                oldest_end <= close_end;
            end else begin
                oldest_end <= entry_end[oldest_next[3:0]];
            end
            if (advance && head_entry == oldest_next) begin
                oldest_discarded <= head_discard;
            end else begin
                oldest_discarded <= entry_discarded[oldest_next[3:0]];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Macros and read register
    // ------------------------------------------------------------------------

    // The stored end-of-event bit and the two spare bits are never read back
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]       map_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [63:0]       tot_data;

    sram_256x32 u_sram_map (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (memory_write),
        .read       (memory_read),
        .address    (memory_address),
        .write_data ({2'b00, write_eoe, write_map, write_addr}),
        .read_data  (map_data)
    );

    sram_256x64 u_sram_tot (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (memory_write),
        .read       (memory_read),
        .address    (memory_address),
        .write_data (write_tot),
        .read_data  (tot_data)
    );

    // Read data is registered straight from the macro pins
    always_ff @(posedge lane_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= read_done;
        end
    end

    always_ff @(posedge lane_clk) begin
        read_addr <= map_data[12:0];
        read_map  <= map_data[28:13];
        read_tot  <= tot_data;
    end

    // Lane clock runs while records or fields are held
    assign lane_busy = (outstanding != 3'd0) | (write_pointer != read_pointer);

endmodule
