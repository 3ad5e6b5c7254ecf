// Netlist reset test

`timescale 1ns / 1ps

module reset_tb;

    // Cycles held in reset and checked after it
    localparam int RESET_CYCLES = 8;
    localparam int CHECK_CYCLES = 1000;

    logic         gclk;
    logic         grst_n;
    logic         frag_valid;
    logic         frag_ready;
    logic [7:0]   frag_quad;
    logic [127:0] frag_color;
    logic [15:0]  frag_coverage;
    logic         frag_tile_end;
    logic         out_valid;
    logic         out_ready;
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
    logic [2:0]   hsize;
    logic [2:0]   hburst;
    logic [3:0]   hprot;
    logic [31:0]  hwdata;
    logic         hready;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic         msaa_power_request;
    logic         msaa_power_good;
    logic         scan_en;
    logic         scan_mode;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    tbu dut (.*);

    // Clocks
    // hclk starts off the gclk grid, so that the edges drift against each other.
    initial begin
        gclk = 1'b0;
        forever #0.4545 gclk = ~gclk;
    end

    initial begin
        hclk = 1'b0;
        #0.37;
        forever #1.25 hclk = ~hclk;
    end

    // Control outputs
    // out_data and out_address are beat payload, which only out_valid qualifies.
    // scan_out is read only in shift, and after stitching shows the last flop of
    // each chain, which may hold data without a reset.
    localparam int PORTS = 8;

    function automatic string port_name(int index);
        case (index)
            0: return "frag_ready";
            1: return "out_valid";
            2: return "out_last";
            3: return "out_kind";
            4: return "hreadyout";
            5: return "hresp";
            6: return "hrdata";
            default: return "msaa_power_request";
        endcase
    endfunction

    function automatic logic [31:0] port_value(int index);
        case (index)
            0: return 32'(frag_ready);
            1: return 32'(out_valid);
            2: return 32'(out_last);
            3: return 32'(out_kind);
            4: return 32'(hreadyout);
            5: return 32'(hresp);
            6: return hrdata;
            default: return 32'(msaa_power_request);
        endcase
    endfunction

    // Check every control output at the given edge
    bit     checking;
    string  phase;
    int     unknown_count [PORTS];
    real    first_unknown [PORTS];
    string  first_phase [PORTS];
    int     samples;

    task automatic check_ports();
        logic [31:0] value;
        samples++;
        for (int index = 0; index < PORTS; index++) begin
            value = port_value(index);
            if ($isunknown(value)) begin
                if (unknown_count[index] == 0) begin
                    first_unknown[index] = $realtime;
                    first_phase[index] = phase;
                    $display("FAIL %0.3f ns (%s): %s is %h", $realtime, phase, port_name(index), value);
                end
                unknown_count[index]++;
            end
        end
    endtask

    always @(negedge gclk) begin
        if (checking) begin
            check_ports();
        end
    end

    always @(negedge hclk) begin
        if (checking) begin
            check_ports();
        end
    end

    // Drive idle inputs with random payload
    always @(posedge gclk) begin
        #0.1;
        frag_quad <= 8'($urandom);
        frag_color <= {$urandom, $urandom, $urandom, $urandom};
        frag_coverage <= 16'($urandom);
        frag_tile_end <= 1'($urandom);
        out_ready <= 1'($urandom);
    end

    always @(posedge hclk) begin
        #0.1;
        haddr <= 12'($urandom);
        hwrite <= 1'($urandom);
        hwdata <= $urandom;
    end

    initial begin
        frag_valid = 1'b0;
        frag_quad = 8'h0;
        frag_color = '0;
        frag_coverage = 16'h0;
        frag_tile_end = 1'b0;
        out_ready = 1'b1;
        hsel = 1'b0;
        haddr = 12'h0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'd2;
        hburst = 3'd0;
        hprot = 4'b0011;
        hwdata = 32'h0;
        hready = 1'b1;
        msaa_power_good = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 16'h0;
        checking = 1'b0;
        samples = 0;
        for (int index = 0; index < PORTS; index++) begin
            unknown_count[index] = 0;
        end

        // Assert both resets with the clocks running
        $display("reset_tb: both resets asserted, every flop starts unknown");
        grst_n = 1'b0;
        hresetn = 1'b0;
        repeat (3) @(posedge gclk);
        repeat (3) @(posedge hclk);
        phase = "in reset";
        checking = 1'b1;
        $display("reset_tb: %0.3f ns: checking the control outputs in reset", $realtime);
        repeat (RESET_CYCLES) @(posedge gclk);
        repeat (RESET_CYCLES) @(posedge hclk);

        // Release hresetn on an hclk edge and grst_n between gclk edges
        #0.2;
        hresetn = 1'b1;
        @(posedge gclk);
        #0.3;
        grst_n = 1'b1;
        $display("reset_tb: %0.3f ns: both resets released", $realtime);
        phase = "after reset";
        repeat (CHECK_CYCLES) @(posedge gclk);
        checking = 1'b0;

        // Report
        $display("reset_tb: %0d samples of %0d control outputs, %0d gclk cycles after release", samples, PORTS,
                 CHECK_CYCLES);
        for (int index = 0; index < PORTS; index++) begin
            if (unknown_count[index] == 0) begin
                $display("reset_tb: %-19s known throughout", port_name(index));
            end else begin
                $display("reset_tb: %-19s unknown in %0d samples, first at %0.3f ns (%s)", port_name(index),
                         unknown_count[index], first_unknown[index], first_phase[index]);
            end
        end
        for (int index = 0; index < PORTS; index++) begin
            if (unknown_count[index] != 0) begin
                $display("RESET FAIL");
                $finish;
            end
        end
        $display("RESET PASS");
        $finish;
    end

endmodule
