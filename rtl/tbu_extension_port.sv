// Extension macro port

module tbu_extension_port (
    // lane accesses, one lane a macro
    input  logic [1:0][3:0]  lane_read_select,
    input  logic [1:0]       lane_read_busy,
    input  logic [3:0][7:0]  lane_read_pointer,
    input  logic [3:0]       lane_write_request,
    input  logic [3:0][7:0]  lane_write_pointer,
    input  logic [3:0][63:0] lane_write_data,
    output logic [3:0]       lane_write_blocked,

    // flush reads
    input  logic [3:0]       flush_request,
    input  logic [3:0][7:0]  flush_pointer,
    output logic [3:0]       flush_grant,
    input  logic [3:0]       prefetch_request,
    input  logic [3:0][7:0]  prefetch_pointer,
    output logic [3:0]       prefetch_grant,

    // macro pins
    output logic [1:0]       macro_enable,
    output logic [1:0]       macro_write_enable,
    output logic [1:0][6:0]  macro_address,
    output logic [1:0][63:0] macro_write_data
);

    // Pick one lane write per macro
    // The lowest lane writes first, and the others wait for the next write slot.
    logic [1:0][3:0] lane_write_select;

    always_comb begin
        lane_write_select = '0;
        for (int macro = 0; macro < 2; macro++) begin
            for (int lane = 3; lane >= 0; lane--) begin
                if (lane_write_request[lane] && (lane_write_pointer[lane][7] == macro[0])) begin
                    lane_write_select[macro] = 4'b1 << lane;
                end
            end
        end
    end

    assign lane_write_blocked = lane_write_request & ~(lane_write_select[0] | lane_write_select[1]);

    // Leave each macro to the flush when no lane uses it
    // Lane reads fall in read slots and lane writes in write slots, so a macro sees at most one lane access. A read ahead for the next staged quad takes what is left. The flush side is chosen without the lane picks, which arrive last.
    logic [1:0]      lane_busy;
    logic [1:0]      flush_wanted;
    logic [1:0]      prefetch_wanted;
    logic [1:0][3:0] flush_pick;
    logic [1:0][3:0] prefetch_pick;
    logic [1:0][6:0] stream_address;
    logic [1:0][6:0] lane_address;

    always_comb begin
        for (int macro = 0; macro < 2; macro++) begin
            lane_busy[macro] = lane_read_busy[macro] | (|lane_write_select[macro]);
            flush_pick[macro] = 4'b0;
            prefetch_pick[macro] = 4'b0;
            for (int pixel = 3; pixel >= 0; pixel--) begin
                if (flush_request[pixel] && (flush_pointer[pixel][7] == macro[0])) begin
                    flush_pick[macro] = 4'b1 << pixel;
                end
                if (prefetch_request[pixel] && (prefetch_pointer[pixel][7] == macro[0])) begin
                    prefetch_pick[macro] = 4'b1 << pixel;
                end
            end
            flush_wanted[macro] = |flush_pick[macro];
            prefetch_wanted[macro] = |prefetch_pick[macro];

            stream_address[macro] = 7'b0;
            lane_address[macro] = 7'b0;
            for (int pixel = 0; pixel < 4; pixel++) begin
                if (flush_wanted[macro]) begin
                    stream_address[macro] = stream_address[macro] | ({7{flush_pick[macro][pixel]}} & flush_pointer[pixel][6:0]);
                end else begin
                    stream_address[macro] = stream_address[macro] | ({7{prefetch_pick[macro][pixel]}} & prefetch_pointer[pixel][6:0]);
                end
                lane_address[macro] = lane_address[macro]
                                    | ({7{lane_read_select[macro][pixel]}} & lane_read_pointer[pixel][6:0])
                                    | ({7{lane_write_select[macro][pixel]}} & lane_write_pointer[pixel][6:0]);
            end
        end
    end

    always_comb begin
        flush_grant = 4'b0;
        prefetch_grant = 4'b0;
        for (int macro = 0; macro < 2; macro++) begin
            if (!lane_busy[macro]) begin
                flush_grant = flush_grant | flush_pick[macro];
            end
            if (!lane_busy[macro] && !flush_wanted[macro]) begin
                prefetch_grant = prefetch_grant | prefetch_pick[macro];
            end
        end
    end

    // Drive the macro pins
    always_comb begin
        for (int macro = 0; macro < 2; macro++) begin
            macro_enable[macro] = lane_busy[macro] | flush_wanted[macro] | prefetch_wanted[macro];
            macro_write_enable[macro] = |lane_write_select[macro];
            macro_address[macro] = lane_busy[macro] ? lane_address[macro] : stream_address[macro];
            macro_write_data[macro] = 64'b0;
            for (int lane = 0; lane < 4; lane++) begin
                macro_write_data[macro] = macro_write_data[macro]
                                        | ({64{lane_write_select[macro][lane]}} & lane_write_data[lane]);
            end
        end
    end

endmodule
