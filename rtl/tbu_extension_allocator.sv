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
    output logic [3:0]      granted,
    output logic [3:0][7:0] grant_pointer,

    // entries read out by the flush
    input  logic [3:0]      flush_free,
    input  logic [3:0][7:0] flush_pointer,

    output logic            pending
);

    localparam int QUEUE_DEPTH = 4;

    logic [1:0][127:0]                 free_map;
    logic [8:0]                        free_count;
    logic [1:0][QUEUE_DEPTH-1:0][6:0]  queue_entry;
    logic [1:0][2:0]                   queue_count;

    // Grant entries in pixel order while any is free
    // Pixels beyond the free count overflow. An entry freed by this quad serves later quads only.
    logic [3:0]      entitled;
    logic [3:0][1:0] rank;
    logic [2:0]      wanted;

    always_comb begin
        wanted = 3'd0;
        for (int lane = 0; lane < 4; lane++) begin
            rank[lane] = wanted[1:0];
            entitled[lane] = allocation_want[lane] & ({6'b0, wanted} < free_count);
            wanted = wanted + 3'(allocation_want[lane]);
        end
    end

    // List the entries that the queues can offer
    // The k-th grant of a quad alternates between the macros from a first one, and takes the other macro when a queue runs dry. The list depends on the queues alone, so it is ready before the quad's requests arrive.
    logic [1:0][3:0][7:0] offer_pointer;
    logic                 fits;
    logic [1:0][2:0]      offered;
    logic                 preferred;
    logic                 chosen;

    always_comb begin
        for (int first = 0; first < 2; first++) begin
            offered = '0;
            for (int k = 0; k < 4; k++) begin
                preferred = first[0] ^ k[0];
                chosen = preferred;
                if (offered[preferred] >= queue_count[preferred]) begin
                    chosen = ~preferred;
                end
                fits = (offered[chosen] < queue_count[chosen]);
                offer_pointer[first][k] = {chosen, queue_entry[chosen][offered[chosen][1:0]]};
                offered[chosen] = offered[chosen] + 3'(fits);
            end
        end
    end

    // Spread the quad's pixels over both macros
    // The first grant goes to the macro that fewer kept entries of the quad use.
    logic [3:0] kept_zero;
    logic [3:0] kept_one;
    logic [2:0] users_zero;
    logic [2:0] users_one;
    logic       first_macro;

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
    end

    // Hand out the listed entries by rank
    logic [3:0][7:0] offered_pointer;
    logic [1:0][2:0] taken;

    always_comb begin
        taken = '0;
        for (int lane = 0; lane < 4; lane++) begin
            offered_pointer[lane] = offer_pointer[first_macro][rank[lane]];
            if (entitled[lane]) begin
                taken[offered_pointer[lane][7]] = taken[offered_pointer[lane][7]] + 3'd1;
            end
        end
    end

    // Hold the quad while the queues refill
    // One queue stands in for the other when it runs dry, so the queues fall short exactly when a quad is entitled to more entries than they hold together. This does not depend on the first macro.
    logic [3:0] available;
    logic       short;
    logic       commit;

    always_comb begin
        available = 4'(queue_count[0]) + 4'(queue_count[1]);
        short = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
            short = short | (entitled[lane] & ({2'b0, rank[lane]} >= available));
        end
    end

    assign hold = allocation_ready & short;
    assign commit = allocation_ready & ~short;
    assign grant = entitled;

    // Hold the granted entries for M6
    // The lanes take the pointers in the cycles after the commit, while the quad writes. The next commit follows only once M6 is empty.
    always_ff @(posedge clock) begin
        if (commit) begin
            granted <= entitled;
            grant_pointer <= offered_pointer;
        end
    end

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

    // Register the takes and frees
    // The queues, the free map and the count are updated in the cycle after the commit, from registers. The next quad reaches M5 two cycles later at the earliest and sees them updated. A flush free joins the map a cycle late, which only matters while a tile is flushing.
    logic [1:0][2:0] popped;
    logic [3:0]      returned;
    logic [3:0][7:0] returned_pointer;
    logic [1:0]      flush_returned;
    logic [1:0][6:0] flush_returned_index;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            popped <= '0;
            returned <= 4'b0;
            flush_returned <= 2'b0;
        end else begin
            popped <= commit ? taken : '0;
            returned <= commit ? entry_free : 4'b0;
            flush_returned <= flush_freed;
        end
    end

    always_ff @(posedge clock) begin
        returned_pointer <= entry_pointer;
        flush_returned_index <= flush_index;
    end

    // Refill each queue from the lowest free entry of its macro
    logic [1:0][2:0]                   remaining;
    logic [1:0]                        found;
    logic [1:0][6:0]                   lowest;
    logic [1:0][QUEUE_DEPTH-1:0][6:0]  queue_next;
    logic [1:0][2:0]                   count_next;
    logic [1:0][127:0]                 map_next;

    always_comb begin
        map_next = free_map;
        for (int macro = 0; macro < 2; macro++) begin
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
            if (returned[lane]) begin
                map_next[returned_pointer[lane][7]][returned_pointer[lane][6:0]] = 1'b1;
            end
        end
        for (int macro = 0; macro < 2; macro++) begin
            if (flush_returned[macro]) begin
                map_next[macro][flush_returned_index[macro]] = 1'b1;
            end
        end
    end

    // Count the free entries
    logic [8:0] granted_count;
    logic [8:0] freed_count;

    always_comb begin
        granted_count = 9'(popped[0]) + 9'(popped[1]);
        freed_count = 9'd0;
        for (int lane = 0; lane < 4; lane++) begin
            freed_count = freed_count + 9'(returned[lane]);
        end
        freed_count = freed_count + 9'(flush_returned[0]) + 9'(flush_returned[1]);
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

    // Report updates still to be applied
    // The domain clock must run until the takes and frees have reached the map and the queues are refilled.
    assign pending = (|popped) | (|returned) | (|flush_returned)
                   | (found[0] & (queue_count[0] < 3'(QUEUE_DEPTH)))
                   | (found[1] & (queue_count[1] < 3'(QUEUE_DEPTH)));

endmodule
