// Fragment input queue

module tbu_input (
    input  logic         clock,
    input  logic         reset_n,

    // fragment port
    input  logic         frag_valid,
    output logic         frag_ready,
    input  logic [7:0]   frag_quad,
    input  logic [127:0] frag_color,
    input  logic [15:0]  frag_coverage,
    input  logic         frag_tile_end,

    // head quad
    output logic [7:0]   head_address,
    output logic [15:0]  head_row,
    output logic [15:0]  head_column,
    output logic [3:0]   head_any_sample,
    output logic [3:0]   head_first_sample,
    output logic [127:0] head_color,
    output logic [15:0]  head_coverage,
    output logic         head_quad_valid,
    output logic         head_load,
    input  logic         i1_ready,

    // tile order
    input  logic         set_valid,
    input  logic         set_msaa,
    input  logic         power_on,
    input  logic         pipeline_empty,
    input  logic         flush_reading,
    output logic         tile_end_taken,

    // clock enables
    input  logic         flush_busy,
    output logic         merge_clock_enable,
    output logic         merge_clock_enable_next,
    output logic         flush_clock_enable_next
);

    logic [3:0][7:0]   entry_address;
    logic [3:0][127:0] entry_color;
    logic [3:0][15:0]  entry_coverage;
    logic [3:0]        entry_tile_end;
    logic [1:0]        write_pointer;
    logic [1:0]        read_pointer;
    logic [2:0]        count;
    logic              ready;
    logic              push;
    logic              pop;
    logic [2:0]        count_next;
    logic              flush_clock_enable;

    // Capture transfers at the pins
    assign push = frag_valid & frag_ready;

    always_ff @(posedge clock) begin
        if (push) begin
            entry_address[write_pointer] <= frag_quad;
            entry_color[write_pointer] <= frag_color;
            entry_coverage[write_pointer] <= frag_coverage;
            entry_tile_end[write_pointer] <= frag_tile_end;
        end
    end

    // Read the head
    logic head_valid;
    logic head_tile_end;

    assign head_valid = (count != 3'd0);
    assign head_color = entry_color[read_pointer];
    assign head_coverage = entry_coverage[read_pointer];
    assign head_tile_end = entry_tile_end[read_pointer];

    // Hold a tile's first transfer for its set
    // A set with MSAA on also waits for the switched domain to be on.
    logic tile_started;
    logic start_allowed;

    assign start_allowed = tile_started | (set_valid & (~set_msaa | power_on));
    assign head_quad_valid = head_valid & ~head_tile_end & start_allowed;
    assign head_load = head_quad_valid & i1_ready;

    // Close the tile once merged and the last flush has read out
    // The flush clock must already run in this cycle, because the tile end starts the flush.
    assign tile_end_taken = head_valid & head_tile_end & start_allowed
                          & pipeline_empty & ~flush_reading & flush_clock_enable;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            tile_started <= 1'b0;
        end else if (tile_end_taken) begin
            tile_started <= 1'b0;
        end else if (head_load) begin
            tile_started <= 1'b1;
        end
    end

    // Move the pointers
    assign pop = head_load | tile_end_taken;
    assign count_next = count + 3'(push) - 3'(pop);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            ready <= 1'b0;
        end else begin
            write_pointer <= write_pointer + 2'(push);
            read_pointer <= read_pointer + 2'(pop);
            count <= count_next;
            ready <= (count_next != 3'd4);
        end
    end

    // Keep the head address in a register of its own
    // The address starts the valid-bit lookups in all four banks, so it leaves a flop and not the queue's read multiplexer. A transfer that lands in a queue that is empty after the pop is taken from the pins. An empty queue holds the register, so that it never loads an entry that was not written.
    // The row and column of the address are also kept decoded, one-hot, and the pixels that the quad covers are kept beside them. A quad that skips I1 decides its bank reads from these in the cycle in which it stands at the head, so none of them may pass the queue's read multiplexer. Both candidates are decoded before the pop selects one.
    logic [7:0]  stay_address;
    logic [7:0]  move_address;
    logic [15:0] stay_coverage;
    logic [15:0] move_coverage;
    logic        stay_load;
    logic        move_load;

    assign stay_address = (push && (count == 3'd0)) ? frag_quad : entry_address[read_pointer];
    assign move_address = (push && (count == 3'd1)) ? frag_quad : entry_address[read_pointer + 2'd1];
    assign stay_coverage = (push && (count == 3'd0)) ? frag_coverage : entry_coverage[read_pointer];
    assign move_coverage = (push && (count == 3'd1)) ? frag_coverage : entry_coverage[read_pointer + 2'd1];
    assign stay_load = push | (count != 3'd0);
    assign move_load = push | (count != 3'd1);

    always_ff @(posedge clock) begin
        if (pop && move_load) begin
            head_address <= move_address;
            head_row <= 16'b1 << move_address[7:4];
            head_column <= 16'b1 << move_address[3:0];
            for (int pixel = 0; pixel < 4; pixel++) begin
                head_any_sample[pixel] <= |move_coverage[4*pixel +: 4];
                head_first_sample[pixel] <= move_coverage[4*pixel];
            end
        end else if (!pop && stay_load) begin
            head_address <= stay_address;
            head_row <= 16'b1 << stay_address[7:4];
            head_column <= 16'b1 << stay_address[3:0];
            for (int pixel = 0; pixel < 4; pixel++) begin
                head_any_sample[pixel] <= |stay_coverage[4*pixel +: 4];
                head_first_sample[pixel] <= stay_coverage[4*pixel];
            end
        end
    end

    // Drop ready at once in reset
    assign frag_ready = ready & reset_n;

    // Register the clock enables
    // Both reset to on, as their copies beside the root clock gates in the top do. The copies take the next values.
    assign merge_clock_enable_next = push | head_valid | ~pipeline_empty | flush_reading;
    assign flush_clock_enable_next = flush_busy | (head_valid & head_tile_end);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            merge_clock_enable <= 1'b1;
            flush_clock_enable <= 1'b1;
        end else begin
            merge_clock_enable <= merge_clock_enable_next;
            flush_clock_enable <= flush_clock_enable_next;
        end
    end

endmodule
