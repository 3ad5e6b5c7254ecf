// Bank arbiter

module tbu_bank_arbiter (
    input  logic        clock,
    input  logic        reset_n,

    // requests for the next cycle
    input  logic        merge_read_next,
    input  logic        skip_read_next,
    input  logic        write_next,
    input  logic        flush_read_next,

    input  logic [7:0]  merge_read_address,
    input  logic [7:0]  write_address,
    input  logic [7:0]  flush_read_address,

    // macro pins
    output logic        macro_enable,
    output logic        macro_write_enable,
    output logic [7:0]  macro_address
);

    logic merge_read;
    logic skip_read;
    logic write;
    logic flush_read;

    // Register the requests
    // The pipeline control resolves every conflict a cycle ahead, so at most one request is set and the grant is a plain select.
    // A read for a quad that skips I1 is decided late in the cycle, so it has a flop of its own and is merged with the other merge read after the flops.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            merge_read <= 1'b0;
            skip_read <= 1'b0;
            write <= 1'b0;
            flush_read <= 1'b0;
        end else begin
            merge_read <= merge_read_next;
            skip_read <= skip_read_next;
            write <= write_next;
            flush_read <= flush_read_next;
        end
    end

    // Drive the macro pins
    logic read_merge;

    assign read_merge = merge_read | skip_read;
    assign macro_enable = read_merge | write | flush_read;
    assign macro_write_enable = write;
    assign macro_address = ({8{read_merge}} & merge_read_address)
                         | ({8{write}} & write_address)
                         | ({8{flush_read}} & flush_read_address);

    one_request : assert property (@(posedge clock) disable iff (!reset_n) !((read_merge & write) | (read_merge & flush_read) | (write & flush_read) | (merge_read & skip_read)));

endmodule
