// Flush sequencer

module tbu_flush (
    input  logic             clock,
    input  logic             reset_n,

    // tile end
    input  logic             tile_start,
    input  logic             tile_msaa,
    input  logic             tile_lost,
    input  logic             tile_compressed,
    input  logic [31:0]      tile_clear,

    // read order
    output logic             want,
    input  logic             go,
    output logic [7:0]       lookup_address,
    input  logic [3:0]       lookup_written,
    output logic [3:0]       written,
    output logic             clear,
    output logic [7:0]       read_address,
    output logic             reading,
    output logic [4:0]       flushed_rows,

    // bank read data
    input  logic [3:0][63:0] bank_color,
    input  logic [3:0][18:0] bank_meta,

    // staged quad at the switched region
    output logic             staged_valid,
    output logic [3:0][82:0] staged_quad,
    output logic             staged_msaa,
    output logic             staged_lost,
    output logic             staged_compressed,
    output logic             staged_last,
    input  logic             staged_take,
    input  logic             staged_to_domain,

    // tiles lost at a power fault
    input  logic             power_lost,
    input  logic             domain_last_taken,
    output logic             closing,
    input  logic             closing_taken,
    output logic             lost,

    // entries of the next quad to stage
    output logic [3:0]       prefetch_request,
    output logic [3:0][7:0]  prefetch_pointer,

    output logic             busy,
    output logic             msaa_busy
);

    localparam int DEPTH = 4;

    logic        active;
    logic [7:0]  address;
    logic        flush_msaa;
    logic        flush_lost;
    logic        flush_compressed;
    logic [31:0] flush_clear;
    logic [2:0]  credit;

    // Step through the quad addresses
    // The scoreboard counts rows whose reads are issued. A quad of the next tile on row r may go once it exceeds r.
    assign want = active & (credit != 3'd0);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            active <= 1'b0;
            address <= 8'd0;
            flushed_rows <= 5'd16;
        end else if (tile_start) begin
            active <= 1'b1;
            address <= 8'd0;
            flushed_rows <= 5'd0;
        end else if (go) begin
            address <= address + 8'd1;
            if (address == 8'd255) begin
                active <= 1'b0;
            end
            if (address[3:0] == 4'd15) begin
                flushed_rows <= {1'b0, address[7:4]} + 5'd1;
            end
        end
    end

    // Look up the valid bits of the next address a cycle ahead
    // The register holds the bits of the address that the flush schedules next. No quad is in flight when the tile end starts the flush, so the bits of address 0 loaded while idle are final.
    assign lookup_address = active ? address + 8'd1 : 8'd0;

    always_ff @(posedge clock) begin
        if (!active || go) begin
            written <= lookup_written;
        end
    end

    // Keep the tile's set
    always_ff @(posedge clock) begin
        if (tile_start) begin
            flush_msaa <= tile_msaa;
            flush_compressed <= tile_compressed;
            flush_clear <= tile_clear;
        end
    end

    // Mark the flushing tile lost at a power fault
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            flush_lost <= 1'b0;
        end else if (tile_start) begin
            flush_lost <= tile_lost | (power_lost & tile_msaa);
        end else if (power_lost && flush_msaa) begin
            flush_lost <= 1'b1;
        end
    end

    // Track the reads in flight
    logic       read_valid;
    logic [3:0] read_written;
    logic       read_last;
    logic       capture_valid;
    logic [3:0] capture_written;
    logic       capture_last;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            read_valid <= go;
            capture_valid <= read_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (go) begin
            read_address <= address;
            read_written <= written;
            read_last <= (address == 8'd255);
        end
        if (read_valid) begin
            capture_written <= read_written;
            capture_last <= read_last;
        end
    end

    // Clear the valid bits of an address in its read cycle
    // The clear lands a cycle after the read is scheduled, so that the wide map update starts from a register.
    assign clear = read_valid;
    assign reading = active | read_valid | capture_valid;

    // Capture the bank data in the cycle after the read
    // Pixels that were not written take the clear color, with one color and all samples on it.
    logic [3:0][82:0] captured_quad;

    always_comb begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            if (capture_written[pixel]) begin
                captured_quad[pixel] = {bank_meta[pixel], bank_color[pixel]};
            end else begin
                captured_quad[pixel] = {8'd0, 3'd1, 8'd0, 32'd0, flush_clear};
            end
        end
    end

    // Queue the captured quads
    logic [DEPTH-1:0]           entry_valid;
    logic [DEPTH-1:0][3:0][82:0] entry_quad;
    logic [DEPTH-1:0]           entry_msaa;
    logic [DEPTH-1:0]           entry_lost;
    logic [DEPTH-1:0]           entry_compressed;
    logic [DEPTH-1:0]           entry_last;
    logic [1:0]                 write_pointer;
    logic [1:0]                 read_pointer;
    logic                       pop;

    assign pop = entry_valid[read_pointer] & (~staged_valid | staged_take);

    always_ff @(posedge clock) begin
        if (capture_valid) begin
            entry_quad[write_pointer] <= captured_quad;
            entry_msaa[write_pointer] <= flush_msaa;
            entry_compressed[write_pointer] <= flush_compressed;
            entry_last[write_pointer] <= capture_last;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            entry_valid <= '0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
        end else begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                if (capture_valid && (write_pointer == 2'(entry))) begin
                    entry_valid[entry] <= 1'b1;
                end else if (pop && (read_pointer == 2'(entry))) begin
                    entry_valid[entry] <= 1'b0;
                end
            end
            write_pointer <= write_pointer + 2'(capture_valid);
            read_pointer <= read_pointer + 2'(pop);
        end
    end

    // Mark the queued quads of a lost tile
    // Every queued quad with MSAA on belongs to a tile that is flushing, so a fault marks them all.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            entry_lost <= '0;
        end else begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                if (capture_valid && (write_pointer == 2'(entry))) begin
                    entry_lost[entry] <= flush_lost | (power_lost & flush_msaa);
                end else if (power_lost && entry_msaa[entry]) begin
                    entry_lost[entry] <= 1'b1;
                end
            end
        end
    end

    // Reserve a queue entry for each read
    // A read cannot wait for space once issued, so the flush goes only with a free entry in hand. An entry stays reserved for four cycles from the decision to its move to the staging register, so four entries keep one read a cycle.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            credit <= 3'(DEPTH);
        end else begin
            credit <= credit - 3'(go) + 3'(pop);
        end
    end

    // Stage the quad at the switched region
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            staged_valid <= 1'b0;
        end else if (pop) begin
            staged_valid <= 1'b1;
        end else if (staged_take) begin
            staged_valid <= 1'b0;
        end
    end

    // Offer the entries of the queue head for an early read
    // A resolved quad needs its colors 2 and 3 in its first cycle in the stream, so the first of them are read as it enters the staging register. A copy of the read pointer selects them, because the staging copy loads the pointer heavily.
    logic [1:0] head_pointer;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            head_pointer <= 2'd0;
        end else begin
            head_pointer <= head_pointer + 2'(pop);
        end
    end

    always_comb begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            prefetch_request[pixel] = entry_valid[head_pointer] & entry_msaa[head_pointer] & ~entry_lost[head_pointer]
                                    & ~entry_compressed[head_pointer]
                                    & (entry_quad[head_pointer][pixel][74:72] >= 3'd3);
            prefetch_pointer[pixel] = entry_quad[head_pointer][pixel][82:75];
        end
    end

    always_ff @(posedge clock) begin
        if (pop) begin
            staged_quad <= entry_quad[read_pointer];
            staged_msaa <= entry_msaa[read_pointer];
            staged_compressed <= entry_compressed[read_pointer];
            staged_last <= entry_last[read_pointer];
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            staged_lost <= 1'b0;
        end else if (pop) begin
            staged_lost <= entry_lost[read_pointer] | (power_lost & entry_msaa[read_pointer]);
        end else if (power_lost && staged_msaa) begin
            staged_lost <= 1'b1;
        end
    end

    // Track the tile's last quad inside the switched domain
    // A fault resets the domain and drops the quads it holds. If the tile's last quad was among them, one bypass beat with out_last closes the tile, so that the write-out's base queue and beat count stay in step.
    logic last_inside;
    logic last_inside_next;

    assign last_inside_next = (last_inside | (staged_to_domain & staged_last)) & ~domain_last_taken;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            last_inside <= 1'b0;
            closing <= 1'b0;
        end else begin
            last_inside <= last_inside_next & ~power_lost;
            if (power_lost) begin
                closing <= last_inside_next;
            end else if (closing_taken) begin
                closing <= 1'b0;
            end
        end
    end

    // Report activity
    assign busy = reading | (|entry_valid) | staged_valid | last_inside | closing;
    assign msaa_busy = (reading & flush_msaa) | (|(entry_valid & entry_msaa)) | (staged_valid & staged_msaa);
    assign lost = (reading & flush_lost) | (|(entry_valid & entry_lost)) | (staged_valid & staged_lost) | closing;

endmodule
