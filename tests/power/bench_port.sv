// Bench port of the traced netlist

module tbu (
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         gclk,
    input  logic         grst_n,
    input  logic         frag_valid,
    input  logic [7:0]   frag_quad,
    input  logic [127:0] frag_color,
    input  logic [15:0]  frag_coverage,
    input  logic         frag_tile_end,
    input  logic         out_ready,
    input  logic         hclk,
    input  logic         hresetn,
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [2:0]   hburst,
    input  logic [3:0]   hprot,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    input  logic         msaa_power_good,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         frag_ready,
    output logic         out_valid,
    output logic [127:0] out_data,
    output logic [31:0]  out_address,
    output logic [2:0]   out_kind,
    output logic         out_last,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,
    output logic         msaa_power_request,
    output logic [15:0]  scan_out
);

    // Return the traced netlist's outputs
    // Its inputs are taken from the bench's own signals.
    assign frag_ready = power_trace.frag_ready;
    assign out_valid = power_trace.out_valid;
    assign out_data = power_trace.out_data;
    assign out_address = power_trace.out_address;
    assign out_kind = power_trace.out_kind;
    assign out_last = power_trace.out_last;
    assign hreadyout = power_trace.hreadyout;
    assign hresp = power_trace.hresp;
    assign hrdata = power_trace.hrdata;
    assign msaa_power_request = power_trace.msaa_power_request;
    assign scan_out = power_trace.scan_out;

endmodule
