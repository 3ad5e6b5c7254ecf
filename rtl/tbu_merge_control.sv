// Merge pipeline control

module tbu_merge_control (
    input  logic             clock,
    input  logic             reset_n,
    input  logic             gclk,

    // head of the input queue
    input  logic             head_quad_valid,
    input  logic             head_load,
    input  logic [7:0]       head_address,
    input  logic [3:0]       head_any_sample,
    input  logic [3:0]       head_first_sample,
    input  logic             head_msaa,
    output logic             i1_ready,

    // pixel valid bits
    input  logic [3:0]       head_written,
    input  logic [3:0]       flush_written,
    input  logic             clear_enable,
    input  logic [7:0]       clear_address,
    output logic [3:0]       valid_set,

    // flush
    input  logic             flush_want,
    input  logic [4:0]       flushed_rows,
    output logic             flush_go,

    // next values of the bank requests
    output logic [3:0]       merge_read_next,
    output logic [3:0]       skip_read_next,
    output logic [3:0]       write_next,
    output logic [3:0]       flush_read_next,
    output logic [7:0]       m1_address,
    output logic [7:0]       m6_address,

    // lane stage moves
    output logic             m1_load,
    output logic             m1_from_head,
    output logic             m3_capture,
    output logic             m3_restore,
    output logic             m5_load,
    output logic             m6_load,
    output logic [3:0]       m1_read,
    output logic             m1_msaa,
    output logic             m3_msaa,
    output logic             m5_msaa,
    output logic [3:0]       m2_forward,
    output logic [3:0]       m4_forward,
    output logic [3:0]       m4_extension_served,

    // extension macro slots
    input  logic [3:0]       extension_read_need,
    input  logic [3:0]       extension_read_skip,
    input  logic [3:0]       extension_read_macro,
    input  logic [3:0]       m5_known,
    input  logic [3:0]       m6_known,
    output logic [1:0][3:0]  extension_read_select,
    output logic [1:0]       extension_read_busy,
    input  logic [3:0]       extension_write_want,
    output logic [3:0]       extension_write_request,
    input  logic [3:0]       extension_write_blocked,

    // entry allocation at M5
    output logic             allocation_ready,
    input  logic             allocation_hold,
    input  logic [3:0]       overflow,

    // status
    output logic             pipeline_empty,
    output logic [15:0]      overflow_count_gray,

    // count clear handshake
    input  logic             overflow_clear_request,
    output logic             overflow_clear_request_synced,
    output logic             overflow_clear_acknowledge,
    output logic             overflow_clearing
);

    logic       read_slot;
    logic       flush_turn;

    logic       i1_valid;
    logic [7:0] i1_address;
    logic       i1_msaa;
    logic [3:0] i1_touch;
    logic [3:0] i1_written;
    logic       i1_row_flushed;

    logic       m1_valid;
    logic [3:0] m1_touch;

    logic       m3_valid;
    logic [7:0] m3_address;
    logic [3:0] m3_touch;
    logic [3:0] m3_served;
    logic       m3_retry;

    logic       m5_valid;
    logic [7:0] m5_address;
    logic [3:0] m5_touch;

    logic       m6_valid;
    logic [3:0] m6_touch;
    logic [3:0] m6_pending;

    // Mark the pixels that a quad changes
    logic [3:0] head_touch;

    assign head_touch = head_msaa ? head_any_sample : head_first_sample;

    // Decide the moves at the end of a write slot
    // M1 and M3 hold a quad only in read slots. A quad that finds the next stage taken at the end of M2 or M4 steps back and repeats its read slot.
    logic       m3_advance;
    logic       m3_free;
    logic       m1_advance;
    logic       repeat_read;
    logic [3:0] i1_need;
    logic       i1_can_go;

    assign m3_advance = m3_valid & ~m5_valid & ~m3_retry;
    assign m3_free = ~m3_valid | m3_advance;
    assign m1_advance = m1_valid & m3_free;
    assign repeat_read = m1_valid & ~m3_free;

    assign i1_need = i1_touch & i1_written & {4{i1_msaa}};
    assign i1_can_go = i1_valid & i1_row_flushed & ~repeat_read;

    // Let the head quad skip an empty I1 in a write slot
    // Sets reach the map only at the end of a read slot, so in a write slot the lookup lacks only a flush clear landing in this cycle, which is applied here. The looked-up bits arrive late in the cycle and feed nothing but the skip and the read requests.
    logic       head_row_flushed;
    logic       head_cleared;
    logic       skip_can_go;
    logic [3:0] head_reach;
    logic [3:0] head_need;
    logic       skip_overlap;
    logic       skip_go;

    assign head_row_flushed = ({1'b0, head_address[7:4]} < flushed_rows);
    assign head_cleared = clear_enable & (clear_address == head_address);
    assign skip_can_go = head_quad_valid & ~i1_valid & head_row_flushed & ~repeat_read;
    assign head_reach = head_touch & {4{head_msaa}};
    assign head_need = head_reach & head_written & ~{4{head_cleared}};

    // Alternate a competing flush read and merge read
    // A repeated read always wins, so a quad that has stepped back never waits twice. A skipping quad is tested against the flush with every pixel it touches, so that the flush decision does not wait for the valid-bit lookup. On the merge's turn the flush may then give way where the quad reads nothing.
    logic [3:0] merge_read_need;
    logic       read_overlap;
    logic       i1_go;

    always_comb begin
        if (repeat_read) begin
            merge_read_need = m1_read;
        end else if (i1_can_go) begin
            merge_read_need = i1_need;
        end else if (skip_can_go) begin
            merge_read_need = head_reach;
        end else begin
            merge_read_need = 4'b0;
        end
    end

    assign read_overlap = flush_want & (|(merge_read_need & flush_written));
    assign i1_go = ~read_slot & i1_can_go & ~(flush_want & flush_turn & (|(i1_need & flush_written)));
    assign i1_ready = ~i1_valid | i1_go;

    // Find the banks that a skipping quad would lose to the flush
    logic [3:0] skip_lose;
    logic       skip_ready;

    assign skip_lose = head_reach & flush_written & {4{flush_want & flush_turn}};
    assign skip_ready = ~read_slot & skip_can_go;
    assign skip_overlap = |(skip_lose & head_written);
    assign skip_go = skip_ready & ~skip_overlap;

    // Check the valid bits and the scoreboard as the quad enters I1
    // The map does not yet show the bits that the quad ahead sets, or the clear of an address that the flush read in this cycle, so both are applied here. While the quad waits, later clears are applied as they land.
    logic [3:0] head_set;
    logic       i1_cleared;

    assign head_set = (valid_set & {4{m1_address == head_address}})
                    | (i1_go ? (i1_touch & {4{i1_address == head_address}}) : 4'b0);
    assign i1_cleared = clear_enable & (clear_address == i1_address);

    always_ff @(posedge clock) begin
        if (head_load) begin
            i1_written <= (head_written & ~{4{head_cleared}}) | head_set;
            i1_row_flushed <= head_row_flushed;
        end else begin
            i1_written <= i1_written & ~{4{i1_cleared}};
            i1_row_flushed <= ({1'b0, i1_address[7:4]} < flushed_rows);
        end
    end

    // Commit M5 at the end of a read slot
    logic       m5_ready;
    logic       commit;
    logic [3:0] write_need;

    assign m5_ready = read_slot & m5_valid & ~m6_valid;
    assign commit = m5_ready & ~allocation_hold;
    assign write_need = m5_ready ? m5_touch : 4'b0;
    assign allocation_ready = m5_ready;

    // Give the flush the banks that the merge leaves
    // A write slot is offered to the flush only where the M5 quad cannot write, even when the allocator later holds that quad.
    always_comb begin
        if (read_slot) begin
            flush_go = flush_want & ~(|(write_need & flush_written));
        end else begin
            flush_go = flush_want & ~(read_overlap & (repeat_read | ~flush_turn));
        end
    end

    // Set the bank requests for the next cycle
    // The read of a skipping quad goes to a request flop of its own, so the valid-bit lookup meets no multiplexer before it.
    assign merge_read_next = ((~read_slot & repeat_read) ? m1_read : 4'b0)
                           | (i1_go ? i1_need : 4'b0);
    assign skip_read_next = skip_go ? head_need : 4'b0;

    assign write_next = commit ? m5_touch : 4'b0;
    assign flush_read_next = flush_go ? flush_written : 4'b0;

    // Forward the M6 result to younger quads on the same pixel
    // The M3 quad is compared with the quads that M5 and M6 hold in the next cycle, so that the extension pick starts from registers.
    logic       m6_same_m1;
    logic       m6_same_m3;
    logic       m5_same_m3;
    logic [7:0] m3_address_next;
    logic [7:0] m5_address_next;
    logic [7:0] m6_address_next;
    logic       m5_address_equal;
    logic       m6_address_equal;

    assign m3_address_next = m3_capture ? m1_address : m3_address;
    assign m5_address_next = m5_load ? m3_address : m5_address;
    assign m6_address_next = m5_ready ? m5_address : m6_address;

    always_ff @(posedge clock) begin
        m5_address_equal <= (m5_address_next == m3_address_next);
        m6_address_equal <= (m6_address_next == m3_address_next);
    end

    assign m6_same_m1 = m6_valid & (m6_address == m1_address);
    assign m6_same_m3 = m6_valid & m6_address_equal;
    assign m5_same_m3 = m5_valid & m5_address_equal;
    assign m2_forward = m6_same_m1 ? m6_touch : 4'b0;
    assign m4_forward = m6_same_m3 ? m6_touch : 4'b0;
    assign m4_extension_served = m3_served;

    // Pick one lane per extension macro at M3
    // An older quad on the same pixel in M5 or M6 is forwarded at M4. When it holds colors 2 and 3 the younger quad skips the read. When it does not, the younger quad reads the entry even if its own colors 0 and 1 match, because the forwarded colors 0 and 1 may not.
    // A lane whose color matches color 0 or 1 still takes part in the pick, so that the pick does not wait for the color compare. It then reads an entry that it does not need, and a lane behind it that needs the macro retries.
    logic [3:0] read_candidate;
    logic [3:0] read_want;
    logic [3:0] read_served;
    logic [3:0] older_match;
    logic [3:0] older_known;
    logic [3:0] older_unknown;

    assign older_known = (m5_same_m3 ? (m5_touch & m5_known) : 4'b0) | (m6_same_m3 ? (m6_touch & m6_known) : 4'b0);
    assign older_match = (m5_same_m3 ? m5_touch : 4'b0) | (m6_same_m3 ? m6_touch : 4'b0);
    assign older_unknown = older_match & ~older_known;
    assign read_candidate = (read_slot & m3_valid) ? (extension_read_need & ~older_known) : 4'b0;
    assign read_want = read_candidate & (~extension_read_skip | older_unknown);

    // Tell the extension port which macros a lane reads, ahead of the pick
    assign extension_read_busy[0] = |(read_candidate & ~extension_read_macro);
    assign extension_read_busy[1] = |(read_candidate & extension_read_macro);

    always_comb begin
        extension_read_select = '0;
        for (int macro = 0; macro < 2; macro++) begin
            for (int lane = 3; lane >= 0; lane--) begin
                if (read_candidate[lane] && (extension_read_macro[lane] == macro[0])) begin
                    extension_read_select[macro] = 4'b1 << lane;
                end
            end
        end
    end

    assign read_served = extension_read_select[0] | extension_read_select[1];

    // Request the extension writes at M6
    // The switched domain picks one lane per macro and reports the lanes it left for the next write slot. Its clamps report none while it is off, so a quad never waits on a dead domain.
    logic [3:0] write_remaining;

    assign extension_write_request = (~read_slot & m6_valid) ? m6_pending : 4'b0;
    assign write_remaining = extension_write_blocked;

    // Drive the lane stage moves
    // M1 copies its quad whenever it is free at the end of a write slot, and the stage valid bit alone says whether a quad moved in. This keeps the late skip off the wide copy.
    assign m1_load = ~read_slot & ~repeat_read & (i1_valid | head_quad_valid);
    assign m1_from_head = ~i1_valid;
    assign m3_capture = ~read_slot & m1_advance;
    assign m3_restore = ~read_slot & m3_valid & ~m3_advance;
    assign m5_load = ~read_slot & m3_advance;
    assign m6_load = m5_ready;

    // Advance the stage registers
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            read_slot <= 1'b0;
            flush_turn <= 1'b0;
            i1_valid <= 1'b0;
            m1_valid <= 1'b0;
            m3_valid <= 1'b0;
            m5_valid <= 1'b0;
            m6_valid <= 1'b0;
            valid_set <= 4'b0;
        end else begin
            read_slot <= ~read_slot;
            valid_set <= (i1_go ? i1_touch : 4'b0) | (skip_go ? head_touch : 4'b0);

            if (!read_slot && read_overlap && !repeat_read) begin
                flush_turn <= ~flush_turn;
            end

            if (head_load && !skip_go) begin
                i1_valid <= 1'b1;
            end else if (i1_go) begin
                i1_valid <= 1'b0;
            end

            if (i1_go || skip_go) begin
                m1_valid <= 1'b1;
            end else if (m3_capture) begin
                m1_valid <= 1'b0;
            end

            if (m3_capture) begin
                m3_valid <= 1'b1;
            end else if (m5_load) begin
                m3_valid <= 1'b0;
            end

            if (m5_load) begin
                m5_valid <= 1'b1;
            end else if (commit) begin
                m5_valid <= 1'b0;
            end

            if (commit) begin
                m6_valid <= 1'b1;
            end else if (!read_slot && m6_valid) begin
                m6_valid <= |write_remaining;
            end
        end
    end

    // Copy the quad tags along the stages
    always_ff @(posedge clock) begin
        if (head_load) begin
            i1_address <= head_address;
            i1_msaa <= head_msaa;
            i1_touch <= head_touch;
        end
        if (m1_load && m1_from_head) begin
            m1_address <= head_address;
            m1_msaa <= head_msaa;
            m1_touch <= head_touch;
            m1_read <= head_need;
        end else if (m1_load) begin
            m1_address <= i1_address;
            m1_msaa <= i1_msaa;
            m1_touch <= i1_touch;
            m1_read <= i1_need;
        end
        if (m3_capture) begin
            m3_address <= m1_address;
            m3_msaa <= m1_msaa;
            m3_touch <= m1_touch;
        end
        if (read_slot) begin
            m3_served <= read_served;
            m3_retry <= |(read_want & ~read_served);
        end
        if (m5_load) begin
            m5_address <= m3_address;
            m5_msaa <= m3_msaa;
            m5_touch <= m3_touch;
        end
        if (m5_ready) begin
            m6_address <= m5_address;
            m6_touch <= m5_touch;
        end
        if (commit) begin
            m6_pending <= extension_write_want;
        end else if (!read_slot) begin
            m6_pending <= write_remaining;
        end
    end

    // Synchronize the clear request
    // The stages run on the ungated clock, because the count's clock has no edge while nothing is counted.
    tbu_sync u_overflow_clear_request_sync (
        .clock    (gclk),
        .reset_n  (1'b1),
        .data_in  (overflow_clear_request),
        .data_out (overflow_clear_request_synced)
    );

    // Count quads with an overflowed pixel
    // The count is kept in Gray code for the hclk side. A quad commits at most once every two cycles, so the code changes no faster. The count follows the commit by one cycle, which keeps the allocator's grant off the counter's path.
    // A clear sets the count to zero and raises the acknowledge on the same edge, and it wins over an overflow counted in that cycle. The acknowledge takes the synchronized request under the count's enable, so that it changes on the count's edge, and the clear term also opens u_gate_merge.
    logic        overflow_seen;
    logic [15:0] overflow_count;
    logic [15:0] overflow_count_next;
    logic        overflow_clear;
    logic        overflow_step;
    logic        overflow_count_enable;
    logic [15:0] overflow_count_gray_next;

    always_comb begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            overflow_count[bit_index] = ^(overflow_count_gray >> bit_index);
        end
        overflow_count_next = overflow_count + 16'd1;
    end

    assign overflow_clearing = overflow_clear_request_synced ^ overflow_clear_acknowledge;
    assign overflow_clear = overflow_clear_request_synced & ~overflow_clear_acknowledge;
    assign overflow_step = overflow_seen & ~(&overflow_count);
    assign overflow_count_enable = overflow_clearing | overflow_step;

    always_comb begin
        if (overflow_clear) begin
            overflow_count_gray_next = 16'b0;
        end else if (overflow_step) begin
            overflow_count_gray_next = overflow_count_next ^ (overflow_count_next >> 1);
        end else begin
            overflow_count_gray_next = overflow_count_gray;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            overflow_seen <= 1'b0;
            overflow_count_gray <= 16'b0;
            overflow_clear_acknowledge <= 1'b0;
        end else begin
            overflow_seen <= commit & (|overflow);
            if (overflow_count_enable) begin
                overflow_count_gray <= overflow_count_gray_next;
                overflow_clear_acknowledge <= overflow_clear_request_synced;
            end
        end
    end

    // Report activity
    assign pipeline_empty = ~(i1_valid | m1_valid | m3_valid | m5_valid | m6_valid);

    no_set_in_write_slot : assert property (@(posedge clock) disable iff (!reset_n) read_slot || (valid_set == 4'b0));

endmodule
