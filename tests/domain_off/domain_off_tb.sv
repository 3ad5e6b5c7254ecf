// Netlist domain-off test

`timescale 1ns / 1ps

module domain_off_tb;

    localparam bit [11:0] CONTROL = 12'h000;
    localparam bit [11:0] MODE = 12'h004;
    localparam bit [11:0] BASE = 12'h008;
    localparam bit [11:0] CLEAR = 12'h00C;
    localparam bit [11:0] POWER = 12'h010;
    localparam bit [11:0] STATUS = 12'h014;
    localparam bit [2:0]  STATE_OFF = 3'd0;
    localparam bit [2:0]  STATE_ON = 3'd2;
    localparam bit [2:0]  STATE_SAFE = 3'd4;
    localparam int        PMIC_DELAY_NS = 120;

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

`include "probes.svh"

    int    errors;
    string phase;

    function automatic void note(string message);
        $display("domain_off_tb: %0.1f ns: %s", $realtime, message);
    endfunction

    function automatic void fail(string message);
        errors++;
        $display("FAIL %0.3f ns (%s): %s", $realtime, phase, message);
        if (errors >= 40) begin
            $display("domain_off_tb: stopping after %0d failures", errors);
            $display("DOMAIN OFF FAIL");
            $finish;
        end
    endfunction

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

    // Stand in for the PMIC
    // Power good follows the request after a delay in each direction.
    int request_changes;

    task automatic settle_good(int change);
        #(PMIC_DELAY_NS);
        if (change == request_changes) begin
            msaa_power_good = (msaa_power_request === 1'b1);
        end
    endtask

    initial begin
        msaa_power_good = 1'b0;
        request_changes = 0;
    end

    always @(msaa_power_request) begin
        request_changes++;
        fork
            settle_good(request_changes);
        join_none
    end

    // AHB-Lite master
    task automatic ahb_transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data);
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
        haddr = 12'($urandom);
        hwdata = write ? data : $urandom;
        @(negedge hclk);
        read_data = hrdata;
        @(posedge hclk);
    endtask

    task automatic ahb_write(bit [11:0] address, bit [31:0] data);
        bit [31:0] ignored;
        ahb_transfer(1'b1, address, data, ignored);
    endtask

    task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
        ahb_transfer(1'b0, address, 32'h0, data);
    endtask

    // Poll STATUS for a power state
    task automatic wait_power_state(bit [2:0] state, string what);
        bit [31:0] status;
        realtime start;
        start = $realtime;
        forever begin
            ahb_read(STATUS, status);
            if (status[2:0] == state) begin
                break;
            end
            if ($realtime - start > 4000.0) begin
                fail($sformatf("%s: power state %0d not reached in 4 us, STATUS 0x%08h", what, state, status));
                $display("DOMAIN OFF FAIL");
                $finish;
            end
        end
        note($sformatf("%s: STATUS 0x%08h", what, status));
    endtask

    // Queue a tile's set and wait until it is taken
    task automatic apply_set(bit msaa, bit [31:0] base, bit [31:0] clear);
        bit [31:0] control;
        realtime start;
        ahb_write(MODE, {31'b0, msaa});
        ahb_write(BASE, base);
        ahb_write(CLEAR, clear);
        ahb_write(CONTROL, 32'h1);
        start = $realtime;
        do begin
            ahb_read(CONTROL, control);
            if ($realtime - start > 2000.0) begin
                fail("APPLY_BUSY did not clear in 2 us");
                $display("DOMAIN OFF FAIL");
                $finish;
            end
        end while (control[0] !== 1'b0);
    endtask

    // Fragment port
    task automatic send(bit tile_end, bit [7:0] quad, bit [127:0] color, bit [15:0] coverage);
        int waited;
        bit taken;
        @(posedge gclk);
        #0.1;
        frag_valid = 1'b1;
        frag_tile_end = tile_end;
        frag_quad = quad;
        frag_color = color;
        frag_coverage = coverage;
        waited = 0;
        do begin
            @(negedge gclk);
            taken = (frag_ready === 1'b1);
            @(posedge gclk);
            waited++;
            if (waited > 4000) begin
                fail("the fragment port took no transfer in 4000 cycles");
                $display("DOMAIN OFF FAIL");
                $finish;
            end
        end while (!taken);
        #0.1;
        frag_valid = 1'b0;
        frag_quad = 8'($urandom);
        frag_color = {$urandom, $urandom, $urandom, $urandom};
        frag_coverage = 16'($urandom);
    endtask

    // Write-out checker
    typedef struct packed {
        bit [127:0] data;
        bit [31:0]  address;
        bit [2:0]   kind;
        bit         last;
    } beat_t;

    // Icarus keeps no queue of structures, so beats are queued as plain vectors
    bit [$bits(beat_t)-1:0] expected[$];
    int    beats_checked;

    // Signals change only at clock edges, so a beat seen at the falling edge is
    // taken at the next rising one.
    always @(negedge gclk) begin
        beat_t want;
        if (out_valid === 1'b1 && out_ready === 1'b1) begin
            if (expected.size() == 0) begin
                fail($sformatf("beat at 0x%08h with no beat expected", out_address));
            end else begin
                want = expected.pop_front();
                if ({out_data, out_address, out_kind, out_last} !== want) begin
                    fail($sformatf("beat at 0x%08h kind %0d last %b data %h, expected 0x%08h kind %0d last %b data %h",
                                   out_address, out_kind, out_last, out_data, want.address, want.kind, want.last,
                                   want.data));
                end
                beats_checked++;
            end
        end
    end

    task automatic wait_written(string what);
        int idle;
        idle = 0;
        while (expected.size() > 0) begin
            @(posedge gclk);
            idle++;
            if (idle > 6000) begin
                fail($sformatf("%s: %0d beats missing after 6000 cycles", what, expected.size()));
                $display("DOMAIN OFF FAIL");
                $finish;
            end
        end
        repeat (20) @(posedge gclk);
        note($sformatf("%s: every beat arrived, %0d checked so far", what, beats_checked));
    endtask

    // Single-sample tile from the interface rules
    // With MSAA off, a pixel whose mask has bit 0 set takes the color, and every
    // beat carries c[0] of its four pixels.
    task automatic single_sample_tile(bit [31:0] base, bit [31:0] clear, int quads);
        bit [31:0]  color_zero [256][4];
        bit [127:0] color;
        bit [15:0]  coverage;
        bit [7:0]   quad;
        beat_t      beat;
        for (int address = 0; address < 256; address++) begin
            for (int pixel = 0; pixel < 4; pixel++) begin
                color_zero[address][pixel] = clear;
            end
        end
        apply_set(1'b0, base, clear);
        for (int count = 0; count < quads; count++) begin
            quad = 8'($urandom_range(255));
            color = {$urandom, $urandom, $urandom, $urandom};
            coverage = 16'($urandom);
            for (int pixel = 0; pixel < 4; pixel++) begin
                if (coverage[4 * pixel]) begin
                    color_zero[quad][pixel] = color[32 * pixel +: 32];
                end
            end
            send(1'b0, quad, color, coverage);
        end
        for (int address = 0; address < 256; address++) begin
            beat.data = {color_zero[address][3], color_zero[address][2], color_zero[address][1], color_zero[address][0]};
            beat.address = {base[31:4], 4'h0} + 32'(16 * address);
            beat.kind = 3'd1;
            beat.last = (address == 255);
            expected.push_back($bits(beat_t)'(beat));
        end
        send(1'b1, 8'h0, '0, '0);
        note($sformatf("single-sample tile: %0d quads sent, 256 beats expected", quads));
    endtask

    // Resolved tile worked by hand from the interface rules
    // The clear color is 10203040. Quads 0 and 17 get two transfers each, and
    // every other quad keeps the clear color, whose average is itself.
    //
    // Quad 0, first transfer, then second:
    //   pixel 0: 11223344 on 1111, then nothing. One color, average 11223344.
    //   pixel 1: 80808080 on 0011, then 20406080 on 0100. Slots 0 and 1 are
    //     kept by other samples, so the second color takes slot 2 and an
    //     extension entry. Samples are 8080..., 8080..., 2040..., 1020...:
    //     (80+80+20+10+2)>>2 = 4C, (80+80+40+20+2)>>2 = 58,
    //     (80+80+60+30+2)>>2 = 64, (80+80+80+40+2)>>2 = 70, so 4C586470.
    //   pixel 2: 00FF00FF on 0001, then FF0000FF on 0010, again in slot 2 with
    //     an entry. Samples 00FF00FF, FF0000FF, clear, clear:
    //     (00+FF+10+10+2)>>2 = 48, (FF+00+20+20+2)>>2 = 50,
    //     (00+00+30+30+2)>>2 = 18, (FF+FF+40+40+2)>>2 = A0, so 485018A0.
    //   pixel 3: nothing, then 01020304 on 1000. Three clear samples:
    //     (30+01+2)>>2 = 0C, (60+02+2)>>2 = 19, (90+03+2)>>2 = 25,
    //     (C0+04+2)>>2 = 31, so 0C192531.
    // Quad 17, first transfer, then second:
    //   pixel 0: 40404040 on 0101, then the same color on 1010, which matches
    //     slot 1, so every sample is 40404040.
    //   pixel 1: 40404040 on 1111, then 00000000 on 0001:
    //     (40+40+40+00+2)>>2 = 30 in every channel, so 30303030.
    //   pixel 2: nothing, then 00000000 on 1111, so 00000000.
    //   pixel 3: 80000000 on 1110, then the clear color on 0001, which matches
    //     slot 0. Samples clear, 80000000 three times:
    //     (10+180+2)>>2 = 64, (20+2)>>2 = 08, (30+2)>>2 = 0C, (40+2)>>2 = 10,
    //     so 64080C10.
    localparam bit [31:0] HAND_CLEAR = 32'h1020_3040;

    task automatic resolved_tile(bit [31:0] base);
        beat_t beat;
        apply_set(1'b1, base, HAND_CLEAR);
        send(1'b0, 8'd0, {32'h0000_0000, 32'h00FF_00FF, 32'h8080_8080, 32'h1122_3344}, {4'b0000, 4'b0001, 4'b0011, 4'b1111});
        send(1'b0, 8'd0, {32'h0102_0304, 32'hFF00_00FF, 32'h2040_6080, 32'h5555_5555}, {4'b1000, 4'b0010, 4'b0100, 4'b0000});
        send(1'b0, 8'd17, {32'h8000_0000, 32'h7777_7777, 32'h4040_4040, 32'h4040_4040}, {4'b1110, 4'b0000, 4'b1111, 4'b0101});
        send(1'b0, 8'd17, {32'h1020_3040, 32'h0000_0000, 32'h0000_0000, 32'h4040_4040}, {4'b0001, 4'b1111, 4'b0001, 4'b1010});
        for (int address = 0; address < 256; address++) begin
            case (address)
                0: beat.data = {32'h0C19_2531, 32'h4850_18A0, 32'h4C58_6470, 32'h1122_3344};
                17: beat.data = {32'h6408_0C10, 32'h0000_0000, 32'h3030_3030, 32'h4040_4040};
                default: beat.data = {4{HAND_CLEAR}};
            endcase
            beat.address = base + 32'(16 * address);
            beat.kind = 3'd0;
            beat.last = (address == 255);
            expected.push_back($bits(beat_t)'(beat));
        end
        send(1'b1, 8'h0, '0, '0);
        note("resolved tile: 4 quads sent, 256 beats expected, quads 0 and 17 worked by hand");
    endtask

    // Force the domain unknown while it is off
    // The rail is taken as off from time zero and from each power-down's clamp
    // until power good rises again.
    bit domain_forced;
    bit clamp_previous;
    int power_ups;
    bit reset_state_checked;

    initial begin
        domain_forced = 1'b1;
        force_domain();
    end

    always @(negedge gclk) begin
        if (clamp_previous === 1'b1 && clamp_open === 1'b0 && !domain_forced) begin
            domain_forced = 1'b1;
            force_domain();
            note($sformatf("clamps closed, %0d domain cell outputs forced unknown", DOMAIN_CELLS));
        end
        clamp_previous = clamp_open;
    end

    always @(posedge msaa_power_good) begin
        if (domain_forced) begin
            release_domain();
            domain_forced = 1'b0;
            power_ups++;
            note("power good rose, domain released with every flop and macro word unknown");
            fork
                check_reset_state();
            join_none
        end
    end

    // Check the domain's flops during its reset
    // The domain clock runs with the reset held for four cycles, so the third
    // edge is well inside the reset.
    task automatic check_reset_state();
        int wrong;
        int unknown;
        int data_unknown;
        int seen;
        fork : wait_clock
            repeat (3) @(posedge domain_clock);
            begin
                repeat (400) @(posedge gclk);
                fail("the domain clock did not run within 400 cycles of power good");
            end
        join_any
        disable wait_clock;
        #0.2;
        wrong = 0;
        unknown = 0;
        data_unknown = 0;
        for (int index = 0; index < DOMAIN_FLOPS; index++) begin
            if (DOMAIN_CHECKED[index]) begin
                if (domain_state[index] !== 1'b0 && domain_state[index] !== 1'b1) begin
                    unknown++;
                end else if (domain_state[index] !== DOMAIN_EXPECTED[index]) begin
                    wrong++;
                end
                if (domain_state[index] !== DOMAIN_EXPECTED[index] && seen < 10) begin
                    seen++;
                    fail($sformatf("domain flop %s is %b in reset, expected %b", flop_name(ALWAYS_ON_FLOPS + index),
                                   domain_state[index], DOMAIN_EXPECTED[index]));
                end
            end else if (domain_state[index] !== 1'b0 && domain_state[index] !== 1'b1) begin
                data_unknown++;
            end
        end
        if (wrong == 0 && unknown == 0) begin
            note($sformatf("power-up %0d: all %0d domain flops with a reset are at their reset values, %0d of %0d without a reset unknown",
                           power_ups, $countones(DOMAIN_CHECKED), data_unknown, DOMAIN_FLOPS - $countones(DOMAIN_CHECKED)));
        end else begin
            fail($sformatf("power-up %0d: %0d domain flops unknown and %0d wrong in reset", power_ups, unknown, wrong));
        end
        reset_state_checked = 1'b1;
    endtask

    // Name of each observed flop, from the generator's list
    string flop_names [ALWAYS_ON_FLOPS + DOMAIN_FLOPS + CLAMPS];
    int    names_read;

    function automatic string flop_name(int index);
        if (index < names_read) begin
            return flop_names[index];
        end
        return $sformatf("flop %0d", index);
    endfunction

    task automatic read_names();
        int handle;
        string line;
        string kind;
        string name;
        string path;
        if (!$value$plusargs("names=%s", path)) begin
            fail("no +names= file");
            return;
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot read %s", path));
            return;
        end
        names_read = 0;
        while ($fgets(line, handle)) begin
            if ($sscanf(line, "%s %s", kind, name) == 2 && names_read < ALWAYS_ON_FLOPS + DOMAIN_FLOPS + CLAMPS) begin
                flop_names[names_read] = name;
                names_read++;
            end
        end
        $fclose(handle);
        if (names_read != ALWAYS_ON_FLOPS + DOMAIN_FLOPS + CLAMPS) begin
            fail($sformatf("%s lists %0d flops and clamps, the probes observe %0d", path, names_read,
                           ALWAYS_ON_FLOPS + DOMAIN_FLOPS + CLAMPS));
        end
    endtask

    // Watch the always-on side while clamped
    // A flop or output port that has been known since the clamps closed must
    // not become unknown, and every clamp gate must give a known value. Control
    // outputs must be known at every edge after reset.
    localparam int OUTPUT_BITS = 1 + 1 + 128 + 32 + 3 + 1 + 1 + 1 + 32 + 1 + 16;

    wire [OUTPUT_BITS-1:0] outputs = {frag_ready, out_valid, out_data, out_address, out_kind, out_last, hreadyout,
                                      hresp, hrdata, msaa_power_request, scan_out};
    bit                       watching;
    bit                       clamped_window;
    bit [ALWAYS_ON_FLOPS-1:0] flops_known;
    bit [ALWAYS_ON_FLOPS-1:0] flops_now;
    bit [ALWAYS_ON_FLOPS-1:0] flops_lost;
    bit [OUTPUT_BITS-1:0]     outputs_known;
    bit [OUTPUT_BITS-1:0]     outputs_now;
    bit [OUTPUT_BITS-1:0]     outputs_lost;
    int                       clamped_cycles;
    int                       lost_reports;

    always @(negedge gclk) begin
        if (watching) begin
            // Icarus misjudges $isunknown of a concatenation, so the reduction is used
            if ((^{frag_ready, out_valid, hreadyout, hresp, msaa_power_request}) === 1'bx) begin
                fail($sformatf("control output unknown: frag_ready %b out_valid %b hreadyout %b hresp %b msaa_power_request %b",
                               frag_ready, out_valid, hreadyout, hresp, msaa_power_request));
            end
            if (clamp_open !== 1'b0 && clamp_open !== 1'b1) begin
                fail("the clamp enable is unknown");
            end

            // Keep two-state copies, 1 for a known bit and 0 for an unknown one
            flops_now = ~(always_on_state ^ always_on_state);
            outputs_now = ~(outputs ^ outputs);
            if (clamp_open === 1'b0) begin
                if (!clamped_window) begin
                    clamped_window = 1'b1;
                    flops_known = flops_now;
                    outputs_known = outputs_now;
                end
                clamped_cycles++;

                // Every clamp gate must give a known value
                if ((^clamp_outputs) === 1'bx) begin
                    for (int index = 0; index < CLAMPS && lost_reports < 20; index++) begin
                        if (clamp_outputs[index] !== 1'b0 && clamp_outputs[index] !== 1'b1) begin
                            lost_reports++;
                            fail($sformatf("clamp %s gives %b while clamped", flop_name(ALWAYS_ON_FLOPS + DOMAIN_FLOPS + index),
                                           clamp_outputs[index]));
                        end
                    end
                end

                flops_lost = flops_known & ~flops_now;
                outputs_lost = outputs_known & ~outputs_now;
                if (flops_lost != 0 || outputs_lost != 0) begin
                    for (int index = 0; index < ALWAYS_ON_FLOPS && lost_reports < 20; index++) begin
                        if (flops_lost[index]) begin
                            lost_reports++;
                            fail($sformatf("always-on flop %s went unknown while clamped", flop_name(index)));
                        end
                    end
                    for (int index = 0; index < OUTPUT_BITS && lost_reports < 20; index++) begin
                        if (outputs_lost[index]) begin
                            lost_reports++;
                            fail($sformatf("output bit %0d of {frag_ready, out_valid, out_data, out_address, out_kind, out_last, hreadyout, hresp, hrdata, msaa_power_request, scan_out} went unknown while clamped",
                                           index));
                        end
                    end
                end
                flops_known |= flops_now;
                outputs_known |= outputs_now;
            end else if (clamped_window) begin
                clamped_window = 1'b0;
                note($sformatf("clamps open, %0d of %0d always-on flops were known in the clamped window and none went unknown after",
                               $countones(flops_known), ALWAYS_ON_FLOPS));
            end
        end
    end

    // Run the power cycles
    initial begin
        errors = 0;
        phase = "reset";
        watching = 1'b0;
        clamped_window = 1'b0;
        clamped_cycles = 0;
        lost_reports = 0;
        beats_checked = 0;
        power_ups = 0;
        clamp_previous = 1'b0;
        reset_state_checked = 1'b0;
        frag_valid = 1'b0;
        frag_tile_end = 1'b0;
        frag_quad = 8'h0;
        frag_color = '0;
        frag_coverage = 16'h0;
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
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 16'h0;
        read_names();
        note($sformatf("%0d always-on flops, %0d domain flops and %0d clamp gates observed, %0d domain cells",
                       ALWAYS_ON_FLOPS, DOMAIN_FLOPS, CLAMPS, DOMAIN_CELLS));

        // Reset both clock domains with the rail off
        grst_n = 1'b0;
        hresetn = 1'b0;
        repeat (8) @(posedge hclk);
        #0.2;
        hresetn = 1'b1;
        @(posedge gclk);
        #0.3;
        grst_n = 1'b1;
        repeat (10) @(posedge gclk);
        watching = 1'b1;
        note("both resets released, always-on side watched from here");

        // Run single-sample traffic before the first power-up
        phase = "off before the first power-up";
        single_sample_tile(32'h0001_0000, 32'h0A0B_0C0D, 96);
        wait_written("single-sample tile with the rail never up");

        // Power up and merge a resolved tile
        phase = "first power-up";
        ahb_write(POWER, 32'h1);
        wait_power_state(STATE_ON, "first power-up");
        if (!reset_state_checked) begin
            fail("the domain reached ON without its reset being checked");
        end
        phase = "on after the first power-up";
        resolved_tile(32'h0002_0000);
        wait_written("resolved tile after the first power-up");

        // Power down and run single-sample traffic while clamped
        phase = "power-down";
        ahb_write(POWER, 32'h0);
        wait_power_state(STATE_SAFE, "power-down reached SAFE");
        phase = "off after power-down";
        single_sample_tile(32'h0003_0000, 32'hF0E0_D0C0, 128);
        wait_written("single-sample tile with the domain off");
        wait_power_state(STATE_OFF, "rail off");
        single_sample_tile(32'h0004_0000, 32'h0102_0304, 64);
        wait_written("second single-sample tile with the domain off");

        // Power up again and check that the domain works from its reset state
        phase = "second power-up";
        reset_state_checked = 1'b0;
        ahb_write(POWER, 32'h1);
        wait_power_state(STATE_ON, "second power-up");
        if (!reset_state_checked) begin
            fail("the domain reached ON without its reset being checked");
        end
        phase = "on after the second power-up";
        resolved_tile(32'h0005_0000);
        wait_written("resolved tile after the second power-up");

        // Report
        watching = 1'b0;
        note($sformatf("%0d beats checked, %0d gclk cycles watched while clamped, %0d power-ups", beats_checked,
                       clamped_cycles, power_ups));
        if (power_ups != 2) begin
            fail($sformatf("%0d power-ups seen, expected 2", power_ups));
        end
        if (errors == 0) begin
            $display("DOMAIN OFF PASS");
        end else begin
            $display("DOMAIN OFF FAIL");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #60000;
        fail("watchdog expired after 60 us");
        $display("DOMAIN OFF FAIL");
        $finish;
    end

endmodule
