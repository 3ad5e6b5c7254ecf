// Pixel valid map

module tbu_valid_map (
    input  logic        clock,
    input  logic        reset_n,

    input  logic        set_enable,
    input  logic [7:0]  set_address,
    input  logic        clear_enable,
    input  logic [7:0]  clear_address,

    input  logic [15:0] merge_row,
    input  logic [15:0] merge_column,
    output logic        merge_written,
    input  logic [7:0]  flush_address,
    output logic        flush_written
);

    logic [255:0] written;

    // Set on M1, clear on the flush read
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            written <= 256'b0;
        end else begin
            for (int address = 0; address < 256; address++) begin
                if (set_enable && (set_address == 8'(address))) begin
                    written[address] <= 1'b1;
                end else if (clear_enable && (clear_address == 8'(address))) begin
                    written[address] <= 1'b0;
                end
            end
        end
    end

    // Look up the merge address by its one-hot row and column
    logic [15:0] row_written;

    always_comb begin
        for (int row = 0; row < 16; row++) begin
            row_written[row] = |(written[16*row +: 16] & merge_column);
        end
    end

    assign merge_written = |(row_written & merge_row);

    // Look up the flush address
    assign flush_written = written[flush_address];

endmodule
