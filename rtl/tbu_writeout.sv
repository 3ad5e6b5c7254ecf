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
    output logic         out_last,

    output logic         busy
);

    // Choose the beat source
    // The bypass is offered only while the switched region holds no beat, so the sources never compete.
    logic         push;
    logic [127:0] beat_data;
    logic [2:0]   beat_kind;
    logic         beat_last;

    assign push = (msaa_valid | bypass_valid) & beat_ready;
    assign beat_data = msaa_valid ? msaa_data : bypass_data;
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

    // Hold one beat behind the output register
    logic         skid_valid;
    logic [127:0] skid_data;
    logic [31:0]  skid_address;
    logic [2:0]   skid_kind;
    logic         skid_last;
    logic         output_valid;
    logic         output_free;

    assign output_free = ~output_valid | out_ready;

    always_ff @(posedge flush_clock) begin
        if (!reset_n) begin
            skid_valid <= 1'b0;
        end else if (output_free) begin
            skid_valid <= skid_valid & push;
        end else if (push) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge flush_clock) begin
        if (push && (skid_valid || !output_free)) begin
            skid_data <= beat_data;
            skid_address <= beat_address;
            skid_kind <= beat_kind;
            skid_last <= beat_last;
        end
    end

    // Register the port on the free-running clock
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            output_valid <= 1'b0;
        end else if (output_free) begin
            output_valid <= skid_valid | push;
        end
    end

    always_ff @(posedge clock) begin
        if (output_free && skid_valid) begin
            out_data <= skid_data;
            out_address <= skid_address;
            out_kind <= skid_kind;
            out_last <= skid_last;
        end else if (output_free && push) begin
            out_data <= beat_data;
            out_address <= beat_address;
            out_kind <= beat_kind;
            out_last <= beat_last;
        end
    end

    // Offer space one cycle ahead
    // The ready is registered and leaves room for the beat that may arrive while it falls.
    logic [1:0] count_next;

    always_comb begin
        count_next = 2'(output_valid) + 2'(skid_valid) + 2'(push) - 2'(output_valid & out_ready);
    end

    always_ff @(posedge flush_clock) begin
        if (!reset_n) begin
            beat_ready <= 1'b0;
        end else begin
            beat_ready <= (count_next < 2'd2);
        end
    end

    // Drop valid at once in reset
    assign out_valid = output_valid & reset_n;
    assign busy = skid_valid;

endmodule
