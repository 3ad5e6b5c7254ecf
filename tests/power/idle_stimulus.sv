// Idle stimulus for power

`timescale 1ns / 1ps

module idle_stimulus;

    // Idle window with the domain powered
    localparam real IDLE_START_NS = 1000.0;
    localparam real IDLE_END_NS = 2000.0;

    logic         gclk;
    logic         grst_n;
    logic         frag_ready;
    logic         out_valid;
    logic [127:0] out_data;
    logic [31:0]  out_address;
    logic [2:0]   out_kind;
    logic         out_last;
    logic         hclk;
    logic         hresetn;
    logic         hsel;
    logic [11:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [31:0]  hwdata;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic         msaa_power_request;
    logic         msaa_power_good;
    logic [15:0]  scan_out;

    tbu_netlist dut (
        .gclk               (gclk),
        .grst_n             (grst_n),
        .frag_valid         (1'b0),
        .frag_ready         (frag_ready),
        .frag_quad          (8'h0),
        .frag_color         (128'h0),
        .frag_coverage      (16'h0),
        .frag_tile_end      (1'b0),
        .out_valid          (out_valid),
        .out_ready          (1'b1),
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
        .hsize              (3'd2),
        .hburst             (3'd0),
        .hprot              (4'b0011),
        .hwdata             (hwdata),
        .hready             (1'b1),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .hrdata             (hrdata),
        .msaa_power_request (msaa_power_request),
        .msaa_power_good    (msaa_power_good),
        .scan_en            (1'b0),
        .scan_mode          (1'b0),
        .scan_in            (16'h0),
        .scan_out           (scan_out)
    );

    // Clocks at the functional periods
    initial begin
        gclk = 1'b0;
        forever #0.4545 gclk = ~gclk;
    end

    initial begin
        hclk = 1'b0;
        #0.37;
        forever #1.25 hclk = ~hclk;
    end

    // Stand in for the PMIC
    always @(msaa_power_request) begin
        #40;
        msaa_power_good = msaa_power_request;
    end

    // AHB-Lite transfer
    task automatic transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data);
        @(posedge hclk);
        #0.2;
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = write;
        haddr = address;
        @(posedge hclk);
        #0.2;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = data;
        @(negedge hclk);
        read_data = hrdata;
        @(posedge hclk);
    endtask

    // Reset, power the domain and stay idle
    bit [31:0] status;

    initial begin
        grst_n = 1'b0;
        hresetn = 1'b0;
        hsel = 1'b0;
        haddr = 12'h0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = 32'h0;
        msaa_power_good = 1'b0;
        repeat (8) @(posedge hclk);
        #0.2;
        hresetn = 1'b1;
        @(posedge gclk);
        #0.3;
        grst_n = 1'b1;
        repeat (10) @(posedge gclk);

        // Ask for VDD_MSAA and wait for state ON
        transfer(1'b1, 12'h010, 32'h1, status);
        do begin
            transfer(1'b0, 12'h014, 32'h0, status);
        end while (status[2:0] != 3'd2 && $realtime < IDLE_START_NS);
        if (status[2:0] != 3'd2) begin
            $display("IDLE FAIL domain not ON at %0.1f ns, STATUS 0x%08h", $realtime, status);
        end else begin
            $display("idle_stimulus: domain ON at %0.1f ns, STATUS 0x%08h", $realtime, status);
            $display("IDLE WINDOW %0.1f %0.1f", IDLE_START_NS, IDLE_END_NS);
        end
    end

endmodule
