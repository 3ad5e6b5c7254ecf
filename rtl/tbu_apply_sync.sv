// Apply handshake and set queue

module tbu_apply_sync (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        apply,
    input  logic        set_msaa_in,
    input  logic        set_compressed_in,
    input  logic [31:4] set_base_in,
    input  logic [31:0] set_clear_in,
    output logic        busy,

    input  logic        gclk,
    input  logic        grst_sync_n,
    output logic        set_valid,
    output logic        set_msaa,
    output logic        set_compressed,
    output logic [31:4] set_base,
    output logic [31:0] set_clear,
    output logic [1:0]  set_count,
    output logic        set_msaa_queued,
    output logic        set_lost,
    input  logic        set_pop,
    input  logic        tile_load,
    input  logic        power_lost
);

    typedef struct packed {
        logic        msaa;
        logic        compressed;
        logic [31:4] base;
        logic [31:0] clear;
    } tile_set_t;

    tile_set_t held_set;
    tile_set_t head_set;
    tile_set_t tail_set;
    logic      request;
    logic      request_synced;
    logic      request_echo;
    logic      acknowledge;
    logic      acknowledge_synced;
    logic      push;

    // Hold the set for the handshake
    // The held set has no reset. The core can still be sampling it when hresetn takes the request away, so it changes only on the next APPLY.
    always_ff @(posedge hclk) begin
        if (apply) begin
            held_set <= {set_msaa_in, set_compressed_in, set_base_in, set_clear_in};
        end
    end

    // Raise the request until acknowledged
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            request <= 1'b0;
        end else if (apply) begin
            request <= 1'b1;
        end else if (acknowledge_synced) begin
            request <= 1'b0;
        end
    end

    // Return acknowledge and request
    // Neither synchronizer is reset by hresetn. After a request was dropped by hresetn, busy stays high until the core has seen the request low, so a new APPLY cannot change the held set under a capture.
    tbu_sync u_acknowledge_sync (
        .clock    (hclk),
        .reset_n  (1'b1),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    tbu_sync u_echo_sync (
        .clock    (hclk),
        .reset_n  (1'b1),
        .data_in  (request_synced),
        .data_out (request_echo)
    );

    assign busy = request | acknowledge_synced | request_echo;

    // Synchronize the request into gclk
    tbu_sync u_request_sync (
        .clock    (gclk),
        .reset_n  (1'b1),
        .data_in  (request),
        .data_out (request_synced)
    );

    // Take the set while a slot is free
    assign push = request_synced & ~acknowledge & ~set_count[1];

    // Acknowledge and discard while in reset
    // In reset the acknowledge follows the request, so a request in flight completes and is dropped, and after reset a request still high waits for its fall.
    always_ff @(posedge gclk) begin
        if (!grst_sync_n) begin
            acknowledge <= request_synced;
        end else if (push) begin
            acknowledge <= 1'b1;
        end else if (!request_synced) begin
            acknowledge <= 1'b0;
        end
    end

    // Keep two sets in order
    always_ff @(posedge gclk) begin
        if (!grst_sync_n) begin
            set_count <= 2'd0;
            head_set <= '0;
            tail_set <= '0;
        end else begin
            set_count <= set_count + 2'(push) - 2'(set_pop);
            if (push && (!set_valid || set_pop)) begin
                head_set <= held_set;
            end else if (set_pop) begin
                head_set <= tail_set;
            end
            if (push) begin
                tail_set <= held_set;
            end
        end
    end

    // Mark the head tile lost at a power fault
    // Only a tile with MSAA on that has started merging holds extension entries. A tile that has not started waits for ON as before.
    logic head_started;

    always_ff @(posedge gclk) begin
        if (!grst_sync_n) begin
            head_started <= 1'b0;
            set_lost <= 1'b0;
        end else if (set_pop) begin
            head_started <= 1'b0;
            set_lost <= 1'b0;
        end else begin
            if (tile_load) begin
                head_started <= 1'b1;
            end
            if (power_lost && head_set.msaa && (head_started || tile_load)) begin
                set_lost <= 1'b1;
            end
        end
    end

    // Present the head set
    assign set_valid = |set_count;
    assign set_msaa = head_set.msaa;
    assign set_compressed = head_set.compressed;
    assign set_base = head_set.base;
    assign set_clear = head_set.clear;
    assign set_msaa_queued = (set_valid & head_set.msaa) | (set_count[1] & tail_set.msaa);

    // Check the callers
    always @(posedge hclk) begin
        if (hresetn) begin
            apply_when_idle: assert (!(apply && busy));
        end
    end

    always @(posedge gclk) begin
        if (grst_sync_n) begin
            pop_when_valid: assert (!(set_pop && !set_valid));
        end
    end

endmodule
