// AHB-Lite register file

module tbu_registers #(
    parameter int RESOLVE_LANES = 4
) (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [2:0]  hburst,
    input  logic [3:0]  hprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    output logic        apply,
    output logic        set_msaa,
    output logic        set_compressed,
    output logic [31:4] set_base,
    output logic [31:0] set_clear,
    input  logic        apply_busy,

    output logic        power_request,
    input  logic [2:0]  power_state,
    input  logic        power_fault,
    input  logic        power_good,
    input  logic [1:0]  sets_queued,
    input  logic [15:0] overflow_count_gray,
    output logic        overflow_clear_request,
    input  logic        overflow_clear_request_synced,
    input  logic        overflow_clear_acknowledge,
    input  logic        grst_n,
    input  logic        rail_request,
    input  logic        scan_mode,
    output logic        request_pin,
    output logic        fabric_reset_n,
    output logic        msaa_power_request
);

    localparam logic [2:0] CONTROL = 3'd0;
    localparam logic [2:0] MODE = 3'd1;
    localparam logic [2:0] BASE = 3'd2;
    localparam logic [2:0] CLEAR = 3'd3;
    localparam logic [2:0] POWER = 3'd4;
    localparam logic [2:0] STATUS = 3'd5;
    localparam logic [2:0] OVERFLOW_COUNT = 3'd6;
    localparam logic [2:0] CONFIG = 3'd7;

    logic        selected;
    logic        write_phase;
    logic        read_phase;
    logic [2:0]  word;
    logic [2:0]  state_synced;
    logic [2:0]  state_previous;
    logic [2:0]  power_state_copy;
    logic [1:0]  queued_synced;
    logic [1:0]  queued_previous;
    logic [1:0]  sets_queued_copy;
    logic [15:0] overflow_gray_synced;
    logic [15:0] overflow_count;
    logic        overflow_hidden;
    logic        fault_synced;
    logic        good_synced;

    // Answer every transfer at once
    assign hreadyout = 1'b1;
    assign hresp = 1'b0;

    // Register the address phase
    // Offsets above 0x01C are left out here, so that they read as zero and ignore writes.
    assign selected = hsel & hready & htrans[1] & (haddr[11:5] == 7'd0);

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            write_phase <= 1'b0;
            read_phase <= 1'b0;
            word <= CONTROL;
        end else begin
            write_phase <= selected & hwrite;
            read_phase <= selected & ~hwrite;
            word <= haddr[4:2];
        end
    end

    // Write in the data phase
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            set_msaa <= 1'b0;
            set_compressed <= 1'b0;
            set_base <= '0;
            set_clear <= '0;
            power_request <= 1'b0;
        end else if (write_phase) begin
            case (word)
                MODE: begin
                    set_msaa <= hwdata[0];
                    set_compressed <= hwdata[1];
                end
                BASE: set_base <= hwdata[31:4];
                CLEAR: set_clear <= hwdata;
                POWER: power_request <= hwdata[0];
                default: ;
            endcase
        end
    end

    // Queue the set on APPLY
    assign apply = write_phase & (word == CONTROL) & hwdata[0] & ~apply_busy;

    // Copy multi-bit status when two samples agree
    // The synchronizers and copies have no reset, so that STATUS is correct in the first read after hresetn.
    tbu_sync #(.WIDTH(3)) u_state_sync (
        .clock    (hclk),
        .reset_n  (1'b1),
        .data_in  (power_state),
        .data_out (state_synced)
    );

    tbu_sync #(.WIDTH(2)) u_queued_sync (
        .clock    (hclk),
        .reset_n  (1'b1),
        .data_in  (sets_queued),
        .data_out (queued_synced)
    );

    always_ff @(posedge hclk) begin
        state_previous <= state_synced;
        queued_previous <= queued_synced;
        if (state_synced == state_previous) begin
            power_state_copy <= state_synced;
        end
        if (queued_synced == queued_previous) begin
            sets_queued_copy <= queued_synced;
        end
    end

    // Synchronize the overflow count as Gray code
    tbu_sync #(.WIDTH(16)) u_overflow_sync (
        .clock    (hclk),
        .reset_n  (1'b1),
        .data_in  (overflow_count_gray),
        .data_out (overflow_gray_synced)
    );

    always_comb begin
        for (int index = 0; index < 16; index++) begin
            overflow_count[index] = ^(overflow_gray_synced >> index);
        end
    end

    // Clear the count by a four-phase handshake
    // A write that finds the handshake busy sets the pending bit, which raises the request once the handshake is idle. After hresetn has cut a request, the core can still acknowledge it, and that late acknowledge would end a new request unserved. The echo and the settle time therefore keep the handshake busy until the cut request can no longer be answered.
    logic       overflow_clear_write;
    logic       overflow_clear_pending;
    logic       overflow_clear_acknowledge_synced;
    logic       overflow_clear_echo;
    logic       overflow_clear_busy;
    logic       overflow_clear_start;
    logic       overflow_clear_done;
    logic       overflow_clear_dropped;
    logic [3:0] overflow_clear_settle;

    assign overflow_clear_write = write_phase & (word == OVERFLOW_COUNT);

    tbu_sync u_overflow_clear_acknowledge_sync (
        .clock    (hclk),
        .reset_n  (1'b1),
        .data_in  (overflow_clear_acknowledge),
        .data_out (overflow_clear_acknowledge_synced)
    );

    tbu_sync u_overflow_clear_echo_sync (
        .clock    (hclk),
        .reset_n  (1'b1),
        .data_in  (overflow_clear_request_synced),
        .data_out (overflow_clear_echo)
    );

    assign overflow_clear_busy = overflow_clear_request | overflow_clear_acknowledge_synced | overflow_clear_echo | (|overflow_clear_settle);
    assign overflow_clear_start = (overflow_clear_write | overflow_clear_pending) & ~overflow_clear_busy;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            overflow_clear_request <= 1'b0;
            overflow_clear_pending <= 1'b0;
        end else begin
            if (overflow_clear_start) begin
                overflow_clear_request <= 1'b1;
            end else if (overflow_clear_acknowledge_synced) begin
                overflow_clear_request <= 1'b0;
            end
            if (overflow_clear_write && overflow_clear_busy) begin
                overflow_clear_pending <= 1'b1;
            end else if (overflow_clear_start) begin
                overflow_clear_pending <= 1'b0;
            end
        end
    end

    // Hide the count until its synchronizer holds the cleared value
    // A clear changes many Gray bits on one edge, so the synchronizer can catch a mixed code. The count reads zero while a clear is requested or pending and for one cycle after the request falls. A request cut by hresetn can still be served about four gclk cycles later, so it waits four hclk cycles. The shift register has no reset, so that hresetn cannot cut a wait short.
    assign overflow_clear_done = overflow_clear_request & overflow_clear_acknowledge_synced & hresetn;
    assign overflow_clear_dropped = overflow_clear_request & ~hresetn;

    always_ff @(posedge hclk) begin
        overflow_clear_settle <= {overflow_clear_settle[2:0], overflow_clear_dropped} | {overflow_clear_done, 3'b000};
    end

    // Hide the count across a core reset
    // grst_n sets the Gray count to zero on one gclk edge, and the synchronizer can show a mixed code before a synchronized copy of the reset would arrive. The settle register therefore takes the hclk copy of the core reset at the next edge, and hides the count until three cycles after its release. It has no reset, so that hresetn cannot cut the wait short.
    // In test mode the tester drives grst_n as a gclk input, so scan_mode holds this copy released and keeps grst_n off the hclk flops.
    logic       core_reset_seen_n;
    logic [2:0] core_reset_settle;
    logic       core_reset_in_n;

    assign core_reset_in_n = grst_n | scan_mode;

    tbu_reset_sync u_core_reset_sync (
        .clock       (hclk),
        .reset_n_in  (core_reset_in_n),
        .scan_mode   (scan_mode),
        .reset_n_out (core_reset_seen_n)
    );

    always_ff @(posedge hclk) begin
        core_reset_settle <= {core_reset_settle[1:0], ~core_reset_seen_n};
    end

    assign overflow_hidden = overflow_clear_request | overflow_clear_pending | (|overflow_clear_settle) | (|core_reset_settle);

    // Synchronize single status bits
    tbu_sync u_fault_sync (
        .clock    (hclk),
        .reset_n  (1'b1),
        .data_in  (power_fault),
        .data_out (fault_synced)
    );

    tbu_sync u_good_sync (
        .clock    (hclk),
        .reset_n  (1'b1),
        .data_in  (power_good),
        .data_out (good_synced)
    );

    // Read in the data phase
    always_comb begin
        hrdata = '0;
        if (read_phase) begin
            case (word)
                CONTROL: hrdata[0] = apply_busy;
                MODE: hrdata[1:0] = {set_compressed, set_msaa};
                BASE: hrdata[31:4] = set_base;
                CLEAR: hrdata = set_clear;
                POWER: hrdata[0] = power_request;
                STATUS: hrdata[9:0] = {sets_queued_copy, 2'b00, fault_synced, (|overflow_gray_synced) & ~overflow_hidden, good_synced, power_state_copy};
                OVERFLOW_COUNT: hrdata[15:0] = overflow_hidden ? 16'b0 : overflow_count;
                CONFIG: hrdata[2:0] = 3'(RESOLVE_LANES);
            endcase
        end
    end

    // Drive the power request pin
    // The sequencer's request crosses as a level, and the synchronizer has no reset, because hresetn must not drop the request while the domain is up.
    tbu_sync u_power_request_sync (
        .clock    (hclk),
        .reset_n  (1'b1),
        .data_in  (rail_request),
        .data_out (request_pin)
    );

    // Copy hresetn for the power sequencer
    // The core takes the copy through a synchronizer. hresetn itself arrives late in the hclk cycle, so the crossing starts from this register.
    always_ff @(posedge hclk) begin
        fabric_reset_n <= hresetn;
    end

    // Hold the request high in test mode
    // The sequencer's register is on a scan chain. Without the OR gate a shift could drop the request and switch off the rail under the domain's own chains.
    assign msaa_power_request = request_pin | scan_mode;

endmodule
