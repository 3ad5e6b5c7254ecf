// Extension macro port

module tbu_extension_port (
    // lane accesses, one lane a macro
    input  logic [1:0][3:0]  lane_read_select,
    input  logic [3:0][7:0]  lane_read_pointer,
    input  logic [1:0][3:0]  lane_write_select,
    input  logic [3:0][7:0]  lane_write_pointer,
    input  logic [3:0][63:0] lane_write_data,

    // flush reads
    input  logic [3:0]       flush_request,
    input  logic [3:0][7:0]  flush_pointer,
    output logic [3:0]       flush_grant,

    // macro pins
    output logic [1:0]       macro_enable,
    output logic [1:0]       macro_write_enable,
    output logic [1:0][6:0]  macro_address,
    output logic [1:0][63:0] macro_write_data
);

    // Leave each macro to the flush when no lane uses it
    // Lane reads fall in read slots and lane writes in write slots, so a macro sees at most one lane access.
    logic [1:0]      lane_busy;
    logic [1:0][3:0] flush_candidate;
    logic [1:0][3:0] flush_pick;

    always_comb begin
        for (int macro = 0; macro < 2; macro++) begin
            lane_busy[macro] = |{lane_read_select[macro], lane_write_select[macro]};
            flush_pick[macro] = 4'b0;
            for (int pixel = 0; pixel < 4; pixel++) begin
                flush_candidate[macro][pixel] = flush_request[pixel] & (flush_pointer[pixel][7] == macro[0]);
            end
            for (int pixel = 3; pixel >= 0; pixel--) begin
                if (!lane_busy[macro] && flush_candidate[macro][pixel]) begin
                    flush_pick[macro] = 4'b1 << pixel;
                end
            end
        end
    end

    assign flush_grant = flush_pick[0] | flush_pick[1];

    // Drive the macro pins
    always_comb begin
        for (int macro = 0; macro < 2; macro++) begin
            macro_enable[macro] = lane_busy[macro] | (|flush_pick[macro]);
            macro_write_enable[macro] = |lane_write_select[macro];
            macro_address[macro] = 7'b0;
            macro_write_data[macro] = 64'b0;
            for (int lane = 0; lane < 4; lane++) begin
                macro_address[macro] = macro_address[macro]
                                     | ({7{lane_read_select[macro][lane]}} & lane_read_pointer[lane][6:0])
                                     | ({7{lane_write_select[macro][lane]}} & lane_write_pointer[lane][6:0])
                                     | ({7{flush_pick[macro][lane]}} & flush_pointer[lane][6:0]);
                macro_write_data[macro] = macro_write_data[macro]
                                        | ({64{lane_write_select[macro][lane]}} & lane_write_data[lane]);
            end
        end
    end

endmodule
