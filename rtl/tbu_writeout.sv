// Write-out

module tbu_writeout (
    input  logic         clock,
    input  logic         flush_clock,
    input  logic         reset_n,

    // tile bases in flush order
    input  logic         tile_start,
    input  logic [31:4]  tile_base,

    // beats from the switched region
    input  logic         msaa_valid,
    input  logic [3:0]   msaa_word_valid,
    input  logic [127:0] msaa_data,
    input  logic [2:0]   msaa_kind,
    input  logic         msaa_last,

    // single-sample bypass
    input  logic         bypass_valid,
    input  logic [127:0] bypass_data,
    input  logic [2:0]   bypass_kind,
    input  logic         bypass_last,

    output logic         beat_ready,

    // write-out port
    output logic         out_valid,
    input  logic         out_ready,
    output logic [127:0] out_data,
    output logic [31:0]  out_address,
    output logic [2:0]   out_kind,
    output logic         out_last
);

    // Choose the beat source
    // The bypass is offered only while the switched region holds no beat, so the sources never compete. Each data word takes its own clamped copy of the region's valid, which spreads its load.
    logic         push;
    logic [127:0] beat_data;
    logic [2:0]   beat_kind;
    logic         beat_last;

    assign push = (msaa_valid | bypass_valid) & beat_ready;

    always_comb begin
        for (int word = 0; word < 4; word++) begin
            beat_data[32*word +: 32] = msaa_word_valid[word] ? msaa_data[32*word +: 32] : bypass_data[32*word +: 32];
        end
    end

    assign beat_kind = msaa_valid ? msaa_kind : bypass_kind;
    assign beat_last = msaa_valid ? msaa_last : bypass_last;

    // Queue the tile bases
    // A tile's flush starts only after the previous tile has read its last row, so at most two tiles have beats in flight.
    logic [1:0][31:4] base_entry;
    logic [1:0]       base_valid;
    logic             base_head;
    logic [10:0]      beat_count;
    logic [31:0]      beat_address;

    assign beat_address = {base_entry[base_head], 4'b0} + {17'b0, beat_count, 4'b0};

    always_ff @(posedge flush_clock) begin
        if (!reset_n) begin
            base_valid <= 2'b0;
            base_head <= 1'b0;
            beat_count <= 11'd0;
        end else begin
            for (int entry = 0; entry < 2; entry++) begin
                if (tile_start && (base_head ^ base_valid[base_head]) == 1'(entry)) begin
                    base_valid[entry] <= 1'b1;
                end else if (push && beat_last && base_head == 1'(entry)) begin
                    base_valid[entry] <= 1'b0;
                end
            end
            if (push && beat_last) begin
                base_head <= ~base_head;
                beat_count <= 11'd0;
            end else if (push) begin
                beat_count <= beat_count + 11'd1;
            end
        end
    end

    always_ff @(posedge flush_clock) begin
        for (int entry = 0; entry < 2; entry++) begin
            if (tile_start && (base_head ^ base_valid[base_head]) == 1'(entry)) begin
                base_entry[entry] <= tile_base;
            end
        end
    end

    // Hold two beats at the pins
    // The port shows the head slot, and each new beat goes to the other slot or an empty one. out_ready then moves only the slot flags and the head, while the wide slot registers load from registered state.
    logic [1:0]        slot_valid;
    logic [1:0][127:0] slot_data;
    logic [1:0][31:0]  slot_address;
    logic [1:0][2:0]   slot_kind;
    logic [1:0]        slot_last;
    logic [4:0]        head;
    logic              tail;
    logic              take;

    assign take = slot_valid[head[4]] & out_ready;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            slot_valid <= 2'b0;
            tail <= 1'b0;
        end else begin
            for (int slot = 0; slot < 2; slot++) begin
                if (push && tail == 1'(slot)) begin
                    slot_valid[slot] <= 1'b1;
                end else if (take && head[4] == 1'(slot)) begin
                    slot_valid[slot] <= 1'b0;
                end
            end
            if (push) begin
                tail <= ~tail;
            end
        end
    end

    // Keep one copy of the head for each data word
    // The copies toggle together. Each drives the port multiplexers of one word, which keeps the clock-to-output path short at the east pins.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            head <= 5'b0;
        end else if (take) begin
            head <= ~head;
        end
    end

    always_ff @(posedge clock) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (push && tail == 1'(slot)) begin
                slot_data[slot] <= beat_data;
                slot_address[slot] <= beat_address;
            end
        end
    end

    // Reset the beat kind and last flag
    // They are control outputs, so they must be known after reset even with no beat.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            slot_kind <= '0;
            slot_last <= 2'b0;
        end else begin
            for (int slot = 0; slot < 2; slot++) begin
                if (push && tail == 1'(slot)) begin
                    slot_kind[slot] <= beat_kind;
                    slot_last[slot] <= beat_last;
                end
            end
        end
    end

    // Drive the port from the head slot
    // Reset drops valid at once.
    always_comb begin
        for (int word = 0; word < 4; word++) begin
            out_data[32*word +: 32] = slot_data[head[word]][32*word +: 32];
        end
    end

    assign out_valid = slot_valid[head[4]] & reset_n;
    assign out_address = slot_address[head[4]];
    assign out_kind = slot_kind[head[4]];
    assign out_last = slot_last[head[4]];

    // Offer space one cycle ahead
    // The ready is registered and leaves room for the beat that may arrive while it falls.
    logic [1:0] count_next;

    always_comb begin
        count_next = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(push) - 2'(take);
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            beat_ready <= 1'b0;
        end else begin
            beat_ready <= (count_next < 2'd2);
        end
    end

endmodule
