// SRAM model test

`timescale 1ns/1ps

module memory_checker #(
    parameter BITS = 64,
    parameter ADDR_WIDTH = 8,
    parameter NAME = "memory"
) (
    input                       clk,
    output reg                  ce_in,
    output reg                  we_in,
    output reg [ADDR_WIDTH-1:0] addr_in,
    output reg [BITS-1:0]       wd_in,
    input      [BITS-1:0]       rd_out,
    output reg                  done,
    output integer              failures
);

    localparam [BITS-1:0] FIRST = {(BITS / 4){4'h5}};
    localparam [BITS-1:0] SECOND = {(BITS / 4){4'ha}};
    localparam [ADDR_WIDTH-1:0] LAST = {ADDR_WIDTH{1'b1}};

    integer index;

    // Drive one access for a cycle
    task access;
        input                  enable;
        input                  write;
        input [ADDR_WIDTH-1:0] address;
        input [BITS-1:0]       data;
        begin
            ce_in = enable;
            we_in = write;
            addr_in = address;
            wd_in = data;
            @(posedge clk);
            #0.1;
        end
    endtask

    // Compare read data, X included
    task expect_word;
        input [8*40-1:0] check;
        input [BITS-1:0] want;
        begin
            if (rd_out !== want) begin
                failures = failures + 1;
                if (failures <= 4)
                    $display("FAIL %0s %0s: read %h, expected %h", NAME, check, rd_out, want);
            end
        end
    endtask

    task expect_unknown;
        input [8*40-1:0] check;
        begin
            if (rd_out !== {BITS{1'bx}}) begin
                failures = failures + 1;
                if (failures <= 4)
                    $display("FAIL %0s %0s: read %h, expected all X", NAME, check, rd_out);
            end
        end
    endtask

    initial begin
        failures = 0;
        done = 1'b0;
        ce_in = 1'b0;
        we_in = 1'b0;
        addr_in = 0;
        wd_in = 0;
        @(posedge clk);
        #0.1;

        // Read a word never written
        $display("%0s: unwritten word", NAME);
        access(1'b1, 1'b0, 3, 0);
        expect_unknown("unwritten word");

        // Write twice, then read
        $display("%0s: plain write", NAME);
        access(1'b1, 1'b1, 3, FIRST);
        access(1'b1, 1'b1, 3, SECOND);
        access(1'b1, 1'b0, 3, 0);
        expect_word("plain write", SECOND);

        // Read back to back at both ends
        $display("%0s: reads back to back", NAME);
        access(1'b1, 1'b1, 0, FIRST);
        access(1'b1, 1'b1, LAST, SECOND);
        access(1'b1, 1'b0, 0, 0);
        expect_word("first address", FIRST);
        access(1'b1, 1'b0, LAST, 0);
        expect_word("last address", SECOND);

        // Hold data for one cycle only
        $display("%0s: read data lifetime", NAME);
        access(1'b0, 1'b0, LAST, 0);
        expect_unknown("cycle after an idle cycle");
        access(1'b1, 1'b0, 0, 0);
        expect_word("read after idle", FIRST);
        access(1'b1, 1'b1, 0, SECOND);
        expect_unknown("cycle after a write");
        access(1'b1, 1'b0, 0, 0);
        expect_word("read after write", SECOND);

        // Ignore write data while disabled
        $display("%0s: disabled write", NAME);
        access(1'b0, 1'b1, 0, FIRST);
        access(1'b1, 1'b0, 0, 0);
        expect_word("write with enable low", SECOND);

        // Fill every word and read it back
        $display("%0s: every address", NAME);
        for (index = 0; index <= LAST; index = index + 1)
            access(1'b1, 1'b1, index, {(BITS / 16){index[15:0]}});
        for (index = 0; index <= LAST; index = index + 1) begin
            access(1'b1, 1'b0, index, 0);
            expect_word("every address", {(BITS / 16){index[15:0]}});
        end

        // Spoil a word with an unknown write enable
        $display("%0s: unknown write enable", NAME);
        access(1'b1, 1'bx, 5, FIRST);
        access(1'b1, 1'b0, 5, 0);
        expect_unknown("unknown write enable");
        access(1'b1, 1'b0, 6, 0);
        expect_word("neighbour of spoiled word", {(BITS / 16){16'd6}});

        done = 1'b1;
    end

endmodule

module memory_test;

    reg clk = 1'b0;

    always #0.5 clk = ~clk;

    wire        color_ce, color_we, meta_ce, meta_we, extension_ce, extension_we;
    wire [7:0]  color_address, meta_address;
    wire [6:0]  extension_address;
    wire [63:0] color_write, color_read, extension_write, extension_read;
    wire [31:0] meta_write, meta_read;
    wire        color_done, meta_done, extension_done;
    integer     color_failures, meta_failures, extension_failures;

    fakeram_256x64 u_color (
        .clk (clk), .ce_in (color_ce), .we_in (color_we),
        .addr_in (color_address), .wd_in (color_write), .rd_out (color_read)
    );

    memory_checker #(.BITS(64), .ADDR_WIDTH(8), .NAME("fakeram_256x64")) u_color_check (
        .clk (clk), .ce_in (color_ce), .we_in (color_we), .addr_in (color_address),
        .wd_in (color_write), .rd_out (color_read), .done (color_done), .failures (color_failures)
    );

    fakeram7_256x32 u_meta (
        .clk (clk), .ce_in (meta_ce), .we_in (meta_we),
        .addr_in (meta_address), .wd_in (meta_write), .rd_out (meta_read)
    );

    memory_checker #(.BITS(32), .ADDR_WIDTH(8), .NAME("fakeram7_256x32")) u_meta_check (
        .clk (clk), .ce_in (meta_ce), .we_in (meta_we), .addr_in (meta_address),
        .wd_in (meta_write), .rd_out (meta_read), .done (meta_done), .failures (meta_failures)
    );

    fakeram7_128x64 u_extension (
        .clk (clk), .ce_in (extension_ce), .we_in (extension_we),
        .addr_in (extension_address), .wd_in (extension_write), .rd_out (extension_read)
    );

    memory_checker #(.BITS(64), .ADDR_WIDTH(7), .NAME("fakeram7_128x64")) u_extension_check (
        .clk (clk), .ce_in (extension_ce), .we_in (extension_we), .addr_in (extension_address),
        .wd_in (extension_write), .rd_out (extension_read), .done (extension_done), .failures (extension_failures)
    );

    // Report once every checker is done
    initial begin
        wait (color_done && meta_done && extension_done);
        if (color_failures + meta_failures + extension_failures == 0)
            $display("MEMORY PASS");
        else
            $display("MEMORY FAIL: %0d checks failed", color_failures + meta_failures + extension_failures);
        $finish;
    end

    // Stop a hung run
    initial begin
        #5000;
        $display("MEMORY FAIL: time-out");
        $finish;
    end

endmodule
