// Activity trace for power

`timescale 1ns / 1ps

module power_trace;

    tbu_tb bench ();
    idle_stimulus idle ();

    // Netlist outside the bench
    // The simulator fails on any trace that reaches the bench's own variables,
    // so the bench is left untraced and its dut only passes the ports on. The
    // inputs are copied 5 ps after each clock edge of the bench, so the netlist
    // clocks lag the bench by 5 ps and the bench still samples the outputs from
    // before each edge. Every input changes well after an edge.
    logic         gclk;
    logic         grst_n;
    logic         frag_valid;
    logic [7:0]   frag_quad;
    logic [127:0] frag_color;
    logic [15:0]  frag_coverage;
    logic         frag_tile_end;
    logic         out_ready;
    logic         hclk;
    logic         hresetn;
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

    always @(bench.gclk or bench.hclk) begin
        #0.005;
        gclk = bench.gclk;
        grst_n = bench.grst_n;
        frag_valid = bench.frag_valid;
        frag_quad = bench.frag_quad;
        frag_color = bench.frag_color;
        frag_coverage = bench.frag_coverage;
        frag_tile_end = bench.frag_tile_end;
        out_ready = bench.out_ready;
        hclk = bench.hclk;
        hresetn = bench.hresetn;
        hsel = bench.hsel;
        haddr = bench.haddr;
        htrans = bench.htrans;
        hwrite = bench.hwrite;
        hsize = bench.hsize;
        hburst = bench.hburst;
        hprot = bench.hprot;
        hwdata = bench.hwdata;
        hready = bench.hready;
        msaa_power_good = bench.msaa_power_good;
        scan_en = bench.scan_en;
        scan_mode = bench.scan_mode;
        scan_in = bench.scan_in;
    end

    logic         frag_ready;
    logic         out_valid;
    logic [127:0] out_data;
    logic [31:0]  out_address;
    logic [2:0]   out_kind;
    logic         out_last;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic         msaa_power_request;
    logic [15:0]  scan_out;

    tbu_netlist dut (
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

    // Trace from time zero and stop at a given time
    // The SAIF writer counts from the start of the run, so the activity of a
    // window is the difference of two runs stopped at its two ends.
    real   stop_ns;
    string saif;

    initial begin
        if ($value$plusargs("saif=%s", saif)) begin
            $dumpfile(saif);
            $dumpvars(0, power_trace);
        end
        if ($value$plusargs("stop_ns=%f", stop_ns)) begin
            #(stop_ns);
            $display("power_trace: stopped at %0.1f ns", $realtime);
            $finish;
        end
    end

endmodule
