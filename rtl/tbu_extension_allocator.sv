// Extension entry allocator

module tbu_extension_allocator (
    input  logic            clock,
    input  logic            reset_n,

    // M5 quad
    input  logic            allocation_ready,
    input  logic [3:0]      allocation_want,
    input  logic [3:0]      entry_kept,
    input  logic [3:0]      entry_macro,
    input  logic [3:0]      entry_free,
    input  logic [3:0][7:0] entry_pointer,
    output logic            hold,
    output logic [3:0]      grant,
    output logic [3:0][7:0] grant_pointer,

    // entries read out by the flush
    input  logic [3:0]      flush_free,
    input  logic [3:0][7:0] flush_pointer
);

    localparam int QUEUE_DEPTH = 4;

    logic [1:0][127:0]                 free_map;
    logic [8:0]                        free_count;
    logic [1:0][QUEUE_DEPTH-1:0][6:0]  queue_entry;
    logic [1:0][2:0]                   queue_count;

    // Grant entries in pixel order while any is free
    // Pixels beyond the free count overflow. An entry freed by this quad serves later quads only.
    logic [3:0]      entitled;
    logic [3:0][2:0] rank;
    logic [2:0]      wanted;

    always_comb begin
        wanted = 3'd0;
        for (int lane = 0; lane < 4; lane++) begin
            rank[lane] = wanted;
            entitled[lane] = allocation_want[lane] & ({6'b0, wanted} < free_count);
            wanted = wanted + 3'(allocation_want[lane]);
        end
    end

    // Spread the quad's pixels over both macros
    // The first grant goes to the macro that fewer kept entries of the quad use, and the grants then alternate.
    logic [3:0]      kept_zero;
    logic [3:0]      kept_one;
    logic [2:0]      users_zero;
    logic [2:0]      users_one;
    logic            first_macro;
    logic [1:0][2:0] taken;
    logic            short;
    logic            preferred;
    logic            chosen;

    always_comb begin
        kept_zero = entry_kept & ~entry_macro;
        kept_one = entry_kept & entry_macro;
        users_zero = 3'd0;
        users_one = 3'd0;
        for (int lane = 0; lane < 4; lane++) begin
            users_zero = users_zero + 3'(kept_zero[lane]);
            users_one = users_one + 3'(kept_one[lane]);
        end
        first_macro = (users_one < users_zero);

        taken = '0;
        short = 1'b0;
        grant_pointer = '0;
        for (int lane = 0; lane < 4; lane++) begin
            preferred = first_macro ^ rank[lane][0];
            chosen = preferred;
            if (taken[preferred] >= queue_count[preferred]) begin
                chosen = ~preferred;
            end
            if (entitled[lane]) begin
                if (taken[chosen] >= queue_count[chosen]) begin
                    short = 1'b1;
                end else begin
                    grant_pointer[lane] = {chosen, queue_entry[chosen][taken[chosen][1:0]]};
                    taken[chosen] = taken[chosen] + 3'd1;
                end
            end
        end
    end

    // Hold the quad while the queues refill
    logic commit;

    assign hold = allocation_ready & short;
    assign commit = allocation_ready & ~short;
    assign grant = entitled;

    // Merge the flush frees by macro
    // The flush reads at most one entry a macro in a cycle.
    logic [1:0]      flush_freed;
    logic [1:0][6:0] flush_index;

    always_comb begin
        flush_freed = 2'b0;
        flush_index = '0;
        for (int pixel = 0; pixel < 4; pixel++) begin
            if (flush_free[pixel]) begin
                flush_freed[flush_pointer[pixel][7]] = 1'b1;
                flush_index[flush_pointer[pixel][7]] = flush_index[flush_pointer[pixel][7]] | flush_pointer[pixel][6:0];
            end
        end
    end

    // Refill each queue from the lowest free entry of its macro
    logic [1:0][2:0]                   popped;
    logic [1:0][2:0]                   remaining;
    logic [1:0]                        found;
    logic [1:0][6:0]                   lowest;
    logic [1:0][QUEUE_DEPTH-1:0][6:0]  queue_next;
    logic [1:0][2:0]                   count_next;
    logic [1:0][127:0]                 map_next;

    always_comb begin
        map_next = free_map;
        for (int macro = 0; macro < 2; macro++) begin
            popped[macro] = commit ? taken[macro] : 3'd0;
            remaining[macro] = queue_count[macro] - popped[macro];

            found[macro] = |free_map[macro];
            lowest[macro] = 7'd0;
            for (int entry = 127; entry >= 0; entry--) begin
                if (free_map[macro][entry]) begin
                    lowest[macro] = 7'(entry);
                end
            end

            queue_next[macro] = queue_entry[macro];
            for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
                if (slot + int'(popped[macro]) < QUEUE_DEPTH) begin
                    queue_next[macro][slot] = queue_entry[macro][slot + int'(popped[macro])];
                end
            end
            count_next[macro] = remaining[macro];
            if (found[macro] && remaining[macro] < 3'(QUEUE_DEPTH)) begin
                queue_next[macro][remaining[macro][1:0]] = lowest[macro];
                count_next[macro] = remaining[macro] + 3'd1;
                map_next[macro][lowest[macro]] = 1'b0;
            end
        end

        // Return freed entries
        for (int lane = 0; lane < 4; lane++) begin
            if (commit && entry_free[lane]) begin
                map_next[entry_pointer[lane][7]][entry_pointer[lane][6:0]] = 1'b1;
            end
        end
        for (int macro = 0; macro < 2; macro++) begin
            if (flush_freed[macro]) begin
                map_next[macro][flush_index[macro]] = 1'b1;
            end
        end
    end

    // Count the free entries
    logic [8:0] granted_count;
    logic [8:0] freed_count;

    always_comb begin
        granted_count = 9'd0;
        freed_count = 9'd0;
        for (int lane = 0; lane < 4; lane++) begin
            granted_count = granted_count + 9'(commit & entitled[lane]);
            freed_count = freed_count + 9'(commit & entry_free[lane]);
        end
        freed_count = freed_count + 9'(flush_freed[0]) + 9'(flush_freed[1]);
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            free_map <= '1;
            free_count <= 9'd256;
            queue_count <= '0;
        end else begin
            free_map <= map_next;
            free_count <= free_count - granted_count + freed_count;
            queue_count <= count_next;
        end
    end

    always_ff @(posedge clock) begin
        queue_entry <= queue_next;
    end

endmodule
