// Merge lane

module tbu_merge_lane (
    input  logic              clock,

    // quad at the head of the input queue
    input  logic              i1_load,
    input  logic [31:0]       quad_color,
    input  logic [3:0]        quad_mask,
    input  logic [31:0]       clear_color,

    // stage moves
    input  logic              m1_load,
    input  logic              m1_from_head,
    input  logic              m3_capture,
    input  logic              m3_restore,
    input  logic              m5_load,
    input  logic              m6_load,

    // stage flags
    input  logic              m1_read,
    input  logic              m1_msaa,
    input  logic              m3_msaa,
    input  logic              m5_msaa,
    input  logic              m2_forward,
    input  logic              m4_forward,
    input  logic              m4_extension_served,

    // macro read data
    input  logic [63:0]       bank_color,
    input  logic [18:0]       bank_meta,
    input  logic [1:0][63:0]  extension_data,

    // M3 extension read
    output logic              extension_read_need,
    output logic              extension_read_skip,
    output logic [7:0]        extension_read_pointer,
    output logic              m5_known,
    output logic              m6_known,

    // M5 entry allocation
    output logic              allocation_want,
    output logic              entry_kept,
    output logic              entry_macro,
    output logic              entry_free,
    output logic [7:0]        entry_pointer,
    input  logic              allocation_grant,
    input  logic [7:0]        allocation_pointer,
    output logic              overflow,
    output logic              extension_write_want,

    // M6 write
    output logic [63:0]       write_color,
    output logic [31:0]       write_meta,
    output logic [7:0]        extension_write_pointer,
    output logic [63:0]       extension_write_data
);

    // I1 quad
    logic [31:0] i1_color;
    logic [3:0]  i1_mask;

    always_ff @(posedge clock) begin
        if (i1_load) begin
            i1_color <= quad_color;
            i1_mask <= quad_mask;
        end
    end

    // M1 and M2 copy
    // One quad holds M1 and M2 at a time, so both stages share one register set.
    logic [31:0] m1_color;
    logic [3:0]  m1_mask;

    always_ff @(posedge clock) begin
        if (m1_load && m1_from_head) begin
            m1_color <= quad_color;
            m1_mask <= quad_mask;
        end else if (m1_load) begin
            m1_color <= i1_color;
            m1_mask <= i1_mask;
        end
    end

    // M6 result
    logic [7:0]        m6_samples;
    logic [2:0]        m6_count;
    logic [7:0]        m6_pointer;
    logic              m6_granted;
    logic [7:0]        m6_entry;
    logic [3:0][31:0]  m6_colors;

    // Select the pixel state at M2
    // Bank data is valid only in this cycle. Colors 2 and 3 come later from the extension entry.
    logic [7:0]        captured_samples;
    logic [2:0]        captured_count;
    logic [7:0]        captured_pointer;
    logic [3:0][31:0]  captured_colors;
    logic              captured_known;

    always_comb begin
        if (m2_forward) begin
            captured_samples = m6_samples;
            captured_count = m6_count;
            captured_pointer = m6_entry;
            captured_colors = m6_colors;
            captured_known = m6_known;
        end else if (m1_read) begin
            captured_samples = bank_meta[7:0];
            captured_count = bank_meta[10:8];
            captured_pointer = bank_meta[18:11];
            captured_colors = {64'b0, bank_color};
            captured_known = (bank_meta[10:8] < 3'd3);
        end else begin
            captured_samples = 8'b0;
            captured_count = 3'd1;
            captured_pointer = 8'b0;
            captured_colors = {96'b0, clear_color};
            captured_known = 1'b1;
        end
    end

    // M3 and M4 state
    logic [31:0]       m3_color;
    logic [3:0]        m3_mask;
    logic              m3_partial;
    logic [7:0]        m3_samples;
    logic [2:0]        m3_count;
    logic [7:0]        m3_pointer;
    logic [3:0][31:0]  m3_colors;
    logic              m3_known;

    // Request the extension entry at M3
    // A color that equals color 0 or 1 never needs colors 2 and 3, so the read may be skipped.
    assign extension_read_need = m3_partial & ~m3_known;
    assign extension_read_skip = (m3_colors[0] == m3_color) | (m3_colors[1] == m3_color);
    assign extension_read_pointer = m3_pointer;

    // Select the pixel state at M4
    logic [63:0]       extension_word;
    logic [7:0]        state_samples;
    logic [2:0]        state_count;
    logic [7:0]        state_pointer;
    logic [3:0][31:0]  state_colors;
    logic              state_known;

    assign extension_word = extension_data[m3_pointer[7]];

    // Forwarded colors 2 and 3 can be unknown when the older quad skipped its read, which it does only when it leaves them unchanged. This quad then keeps its own colors 2 and 3 if it holds them, from its read in this or an earlier read slot, its capture or an earlier forward.
    always_comb begin
        if (m4_forward) begin
            state_samples = m6_samples;
            state_count = m6_count;
            state_pointer = m6_entry;
            state_colors = m6_colors;
            state_known = m6_known | m3_known | m4_extension_served;
            if (!m6_known && m4_extension_served) begin
                state_colors[3:2] = extension_word;
            end else if (!m6_known && m3_known) begin
                state_colors[3:2] = m3_colors[3:2];
            end
        end else begin
            state_samples = m3_samples;
            state_count = m3_count;
            state_pointer = m3_pointer;
            state_colors = m3_colors;
            state_known = m3_known | m4_extension_served;
            if (m4_extension_served) begin
                state_colors[3:2] = extension_word;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (m3_capture) begin
            m3_color <= m1_color;
            m3_mask <= m1_mask;
            m3_partial <= m1_msaa & (|m1_mask) & ~(&m1_mask);
            m3_samples <= captured_samples;
            m3_count <= captured_count;
            m3_pointer <= captured_pointer;
            m3_colors <= captured_colors;
            m3_known <= captured_known;
        end else if (m3_restore) begin
            m3_samples <= state_samples;
            m3_count <= state_count;
            m3_pointer <= state_pointer;
            m3_colors <= state_colors;
            m3_known <= state_known;
        end
    end

    // Compare colors 0 and 1 and count sample use
    logic [3:0]  used_outside;
    logic [2:0]  keep_zero;
    logic [2:0]  keep_one;
    logic        full_mask;
    logic        grow_to_three;

    always_comb begin
        used_outside = 4'b0;
        keep_zero = 3'd0;
        keep_one = 3'd0;
        for (int sample = 0; sample < 4; sample++) begin
            if (!m3_mask[sample]) begin
                used_outside[state_samples[2*sample +: 2]] = 1'b1;
                keep_zero = keep_zero + 3'(state_samples[2*sample +: 2] == 2'd0);
                keep_one = keep_one + 3'(state_samples[2*sample +: 2] == 2'd1);
            end
        end
    end

    assign full_mask = &m3_mask;
    assign grow_to_three = (state_count == 3'd2)
                         & (state_colors[0] != m3_color)
                         & (state_colors[1] != m3_color)
                         & used_outside[0]
                         & used_outside[1];

    // M5 registers
    logic [31:0]       m5_color;
    logic [3:0]        m5_mask;
    logic [7:0]        m5_samples;
    logic [2:0]        m5_count;
    logic [7:0]        m5_pointer;
    logic [3:0][31:0]  m5_colors;
    logic [1:0]        m5_equal_low;
    logic [3:0]        m5_used;
    logic              m5_allocate;
    logic              m5_free;
    logic              m5_victim;

    always_ff @(posedge clock) begin
        if (m5_load) begin
            m5_color <= m3_color;
            m5_mask <= m3_mask;
            m5_samples <= state_samples;
            m5_count <= state_count;
            m5_pointer <= state_pointer;
            m5_colors <= state_colors;
            m5_equal_low[0] <= (state_colors[0] == m3_color);
            m5_equal_low[1] <= (state_colors[1] == m3_color);
            m5_used <= used_outside;
            m5_allocate <= m3_partial & grow_to_three;
            m5_free <= m3_msaa & full_mask & (state_count >= 3'd3);
            m5_victim <= (keep_one < keep_zero);
            m5_known <= state_known | ~m3_msaa | full_mask;
        end
    end

    // Report entry use to the allocator
    assign allocation_want = m5_allocate;
    assign entry_free = m5_free;
    assign entry_kept = (m5_count >= 3'd3) & ~m5_free;
    assign entry_macro = m5_pointer[7];
    assign entry_pointer = m5_pointer;

    // Find matching and free color slots
    logic [3:0]  slot_in_use;
    logic [3:0]  slot_match;
    logic [3:0]  slot_open;
    logic [1:0]  match_slot;
    logic [1:0]  open_slot;

    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            slot_in_use[slot] = (3'(slot) < m5_count);
        end
        slot_match[1:0] = m5_equal_low;
        slot_match[2] = (m5_colors[2] == m5_color);
        slot_match[3] = (m5_colors[3] == m5_color);
        slot_match = slot_match & slot_in_use;
        slot_open = slot_in_use & ~m5_used;
        match_slot = 2'd0;
        open_slot = 2'd0;
        for (int slot = 3; slot >= 0; slot--) begin
            if (slot_match[slot]) begin
                match_slot = 2'(slot);
            end
            if (slot_open[slot]) begin
                open_slot = 2'(slot);
            end
        end
    end

    // Apply the merge rule
    // A pixel that asks for an entry grows to three colors by the rule below. Without a grant it overflows and its victim color is replaced instead. The grant arrives late from the allocator, so it only picks between finished results.
    logic [7:0]        merged_samples;
    logic [2:0]        merged_count;
    logic [3:0][31:0]  merged_colors;
    logic [2:0]        rule_count;
    logic [7:0]        rule_pointer;
    logic [1:0]        rule_slot;
    logic              rule_write;
    logic [1:0]        slot;
    logic              assign_samples;
    logic              store_color;

    always_comb begin
        rule_count = m5_count;
        rule_pointer = m5_pointer;
        rule_slot = m5_count[1:0];
        rule_write = 1'b0;
        assign_samples = 1'b1;
        store_color = 1'b1;
        if (!m5_msaa || (&m5_mask)) begin
            rule_count = 3'd1;
            rule_pointer = 8'b0;
            rule_slot = 2'd0;
        end else if (m5_mask == 4'b0) begin
            assign_samples = 1'b0;
            store_color = 1'b0;
        end else if (|slot_match) begin
            rule_slot = match_slot;
            store_color = 1'b0;
        end else if (|slot_open) begin
            rule_slot = open_slot;
            rule_write = open_slot[1];
        end else begin
            rule_count = m5_count + 3'd1;
            rule_write = m5_count[1];
        end
    end

    assign overflow = m5_allocate & ~allocation_grant;
    assign merged_count = overflow ? m5_count : rule_count;
    assign slot = overflow ? {1'b0, m5_victim} : rule_slot;
    assign extension_write_want = rule_write & ~overflow;

    always_comb begin
        merged_samples = m5_samples;
        merged_colors = m5_colors;
        if (!m5_msaa || (&m5_mask)) begin
            merged_samples = 8'b0;
            merged_colors = {96'b0, m5_color};
        end else begin
            for (int sample = 0; sample < 4; sample++) begin
                if (assign_samples && m5_mask[sample]) begin
                    merged_samples[2*sample +: 2] = slot;
                end
            end
            if (store_color) begin
                merged_colors[slot] = m5_color;
            end
        end
    end

    // M6 registers
    always_ff @(posedge clock) begin
        if (m6_load) begin
            m6_samples <= merged_samples;
            m6_count <= merged_count;
            m6_pointer <= rule_pointer;
            m6_granted <= m5_allocate & allocation_grant;
            m6_colors <= merged_colors;
            m6_known <= m5_known;
        end
    end

    // Take the granted entry at M6
    // The allocator registers the entry when the quad commits and holds it while the quad is in M6, so the pointer stays off the M5 decision. The extension port takes it from the allocator as well.
    assign m6_entry = m6_granted ? allocation_pointer : m6_pointer;

    // Drive the write data
    assign write_color = {m6_colors[1], m6_colors[0]};
    assign write_meta = {13'b0, m6_entry, m6_count, m6_samples};
    assign extension_write_pointer = m6_pointer;
    assign extension_write_data = {m6_colors[3], m6_colors[2]};

endmodule
