// fakeram7_128x64 simulation model

module fakeram7_128x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 64;
    parameter WORD_DEPTH = 128;
    parameter ADDR_WIDTH = 7;

    output reg [BITS-1:0]   rd_out;
    input  [ADDR_WIDTH-1:0] addr_in;
    input                   we_in;
    input  [BITS-1:0]       wd_in;
    input                   clk;
    input                   ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    // Replace the word on a write
    // An unknown enable spoils the addressed word in four-state simulation, and is removed by two-state tools.
    always @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
        else if (ce_in !== 1'b0 && we_in !== 1'b0)
            mem[addr_in] <= {BITS{1'bx}};
    end

    // Drive read data only after a read
    // Every other cycle gives X, so that a consumer that samples read data outside its one valid cycle is caught.
    always @(posedge clk) begin
        if (ce_in && !we_in)
            rd_out <= mem[addr_in];
        else
            rd_out <= {BITS{1'bx}};
    end

endmodule
