// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MARGIN = 16;
    localparam int WALK = 32;

    logic         gclk = 1'b0;
    logic         hclk = 1'b0;
    logic         grst_n;
    logic         hresetn;
    logic         frag_valid;
    logic [7:0]   frag_quad;
    logic [127:0] frag_color;
    logic [15:0]  frag_coverage;
    logic         frag_tile_end;
    logic         out_ready;
    logic         hsel;
    logic [11:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [2:0]   hburst;
    logic [3:0]   hprot;
    logic [31:0]  hwdata;
    logic         hready;
    logic         msaa_power_good;
    logic         scan_en;
    logic         scan_mode;
    logic [15:0]  scan_in;

    wire          frag_ready;
    wire          out_valid;
    wire [127:0]  out_data;
    wire [31:0]   out_address;
    wire [2:0]    out_kind;
    wire          out_last;
    wire          hreadyout;
    wire          hresp;
    wire [31:0]   hrdata;
    wire          msaa_power_request;
    wire [15:0]   scan_out;

    tbu dut (
        .gclk               (gclk),
        .grst_n             (grst_n),
        .frag_valid         (frag_valid),
        .frag_ready         (frag_ready),
        .frag_quad          (frag_quad),
        .frag_color         (frag_color),
        .frag_coverage      (frag_coverage),
        .frag_tile_end      (frag_tile_end),
        .out_valid          (out_valid),
        .out_ready          (out_ready),
        .out_data           (out_data),
        .out_address        (out_address),
        .out_kind           (out_kind),
        .out_last           (out_last),
        .hclk               (hclk),
        .hresetn            (hresetn),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hburst             (hburst),
        .hprot              (hprot),
        .hwdata             (hwdata),
        .hready             (hready),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .hrdata             (hrdata),
        .msaa_power_request (msaa_power_request),
        .msaa_power_good    (msaa_power_good),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // Shift clocks at 100 MHz
    always #5 gclk = ~gclk;
    always #5 hclk = ~hclk;

    // Chain table
    logic [31:0] table_words [2*CHAINS];
    int          length [CHAINS];
    bit          inverted [CHAINS];
    int          longest;
    int          fill_cycles;
    int          total_cycles;
    int          checked [CHAINS];
    int          wrong [CHAINS];
    int          request_low;
    bit          shifting;

    // Alternating fill, then one walking one for each chain
    function automatic bit stimulus(int chain, int cycle);
        if (cycle < fill_cycles)
            return 1'((cycle + chain) % 2);
        return cycle == fill_cycles + 8 + chain;
    endfunction

    // Watch the power request between samples too
    always @(msaa_power_request)
        if (shifting && msaa_power_request !== 1'b1) begin
            if (request_low < 3)
                $display("msaa_power_request is %b at %0t", msaa_power_request, $time);
            request_low++;
        end

    initial begin
        string path;
        logic expected;

        // Read the chain table
        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "no +chains=FILE given");
        for (int word = 0; word < 2 * CHAINS; word++)
            table_words[word] = 'x;
        $readmemh(path, table_words);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(table_words[2*chain]) || $isunknown(table_words[2*chain+1]))
                $fatal(1, "chain table %s has no entry for chain %0d", path, chain);
            length[chain] = table_words[2*chain];
            inverted[chain] = table_words[2*chain+1][0];
            if (length[chain] > longest)
                longest = length[chain];
        end
        fill_cycles = longest + MARGIN;
        total_cycles = fill_cycles + WALK + longest + MARGIN;
        $display("shifting %0d cycles, longest chain %0d", total_cycles, longest);

        // Hold test mode and shift
        scan_mode = 1'b1;
        scan_en = 1'b1;
        grst_n = 1'b1;
        hresetn = 1'b1;
        frag_valid = 1'b0;
        frag_quad = '0;
        frag_color = '0;
        frag_coverage = '0;
        frag_tile_end = 1'b0;
        out_ready = 1'b0;
        hsel = 1'b0;
        haddr = '0;
        htrans = '0;
        hwrite = 1'b0;
        hsize = '0;
        hburst = '0;
        hprot = '0;
        hwdata = '0;
        hready = 1'b1;
        msaa_power_good = 1'b0;
        scan_in = '0;
        request_low = 0;

        // Drive 4 ns before each rising edge and sample 1 ns before it
        #1;
        shifting = 1'b1;
        for (int cycle = 0; cycle < total_cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = stimulus(chain, cycle);
            #3;
            if (msaa_power_request !== 1'b1)
                request_low++;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle < length[chain])
                    continue;
                expected = stimulus(chain, cycle - length[chain]) ^ inverted[chain];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (wrong[chain] < 3)
                        $display("chain %0d cycle %0d: scan_out %b, expected %b",
                                 chain, cycle, scan_out[chain], expected);
                    wrong[chain]++;
                end
            end
            if (cycle % 200 == 0)
                $display("cycle %0d of %0d", cycle, total_cycles);
            #7;
        end

        // Report each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (wrong[chain] == 0 && checked[chain] > 0)
                $display("PASS chain %0d: length %0d, %0s output, %0d cycles checked", chain,
                         length[chain], inverted[chain] ? "inverted" : "true", checked[chain]);
            else
                $display("FAIL chain %0d: length %0d, %0d of %0d cycles wrong", chain,
                         length[chain], wrong[chain], checked[chain]);
        end
        if (request_low == 0)
            $display("PASS msaa_power_request held at 1 for %0d cycles", total_cycles);
        else
            $display("FAIL msaa_power_request left 1 %0d times", request_low);
        $display("SCAN DONE");
        $finish;
    end

endmodule
