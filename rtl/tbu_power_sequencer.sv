// MSAA power sequencer

module tbu_power_sequencer (
    input  logic       gclk,
    input  logic       reset_n,
    input  logic       fabric_reset_n,
    input  logic       request,
    input  logic       request_pin,
    input  logic       power_good,
    input  logic       msaa_busy,
    input  logic       lost_tiles,
    input  logic       domain_clock_running,
    input  logic       scan_mode,
    output logic [3:0] clamp_enable_lane,
    output logic       clamp_enable_control,
    output logic       clamp_enable_extension,
    output logic       clamp_enable_stream,
    output logic       domain_reset_n,
    output logic       domain_clock_enable,
    output logic       power_changing,
    output logic       power_lost,
    output logic       power_on,
    output logic [2:0] state,
    output logic       fault,
    output logic       rail_request
);

    localparam logic [2:0] OFF = 3'd0;
    localparam logic [2:0] UP = 3'd1;
    localparam logic [2:0] ON = 3'd2;
    localparam logic [2:0] DOWN = 3'd3;
    localparam logic [2:0] SAFE = 3'd4;

    logic       request_synced;
    logic       good_synced;
    logic       fabric_reset_synced_n;
    logic       pin_synced;
    logic       pin_followed;
    logic       rail_rested;
    logic [1:0] reset_count;

    // Synchronize request and power good
    tbu_sync u_request_sync (
        .clock    (gclk),
        .reset_n  (1'b1),
        .data_in  (request),
        .data_out (request_synced)
    );

    tbu_sync u_good_sync (
        .clock    (gclk),
        .reset_n  (1'b1),
        .data_in  (power_good),
        .data_out (good_synced)
    );

    // Follow the request pin
    // rail_request reaches msaa_power_request through a synchronizer on hclk, and the pin comes back through this one. The register changes only once the pin shows its last level, so that the PMIC sees every level for at least one hclk cycle. The rail is at rest once the pin and good are both seen low.
    tbu_sync u_pin_sync (
        .clock    (gclk),
        .reset_n  (1'b1),
        .data_in  (request_pin),
        .data_out (pin_synced)
    );

    assign pin_followed = (pin_synced == rail_request);
    assign rail_rested = ~rail_request & ~pin_synced & ~good_synced;

    // See both resets together
    // Neither reset alone changes the request. Both together, as at power-on, clear it, which also gives the register a known value in a four-state simulation.
    tbu_sync u_fabric_reset_sync (
        .clock    (gclk),
        .reset_n  (1'b1),
        .data_in  (fabric_reset_n),
        .data_out (fabric_reset_synced_n)
    );

    // Detect a loss of power
    // The domain clock is enabled only in UP after good was seen, in ON and in DOWN, so good low with the clock enabled is a loss of power.
    assign power_lost = domain_clock_enable & ~good_synced;

    // Step through the power states
    // OFF starts a power-up only once no tile lost at a fault remains, because such a tile still holds pointers that the new allocator does not know.
    // rail_request keeps its level through grst_n, so that a core reset does not switch the rail off. OFF then uses a kept request while REQUEST is 1 and good answers it, and drops it otherwise.
    always_ff @(posedge gclk) begin
        if (!reset_n) begin
            state <= OFF;
            if (!fabric_reset_synced_n) begin
                rail_request <= 1'b0;
            end
            domain_reset_n <= 1'b0;
            domain_clock_enable <= 1'b0;
            fault <= 1'b0;
        end else if (power_lost) begin
            state <= SAFE;
            domain_reset_n <= 1'b0;
            domain_clock_enable <= 1'b0;
            fault <= 1'b1;
        end else begin
            case (state)
                OFF: begin
                    if (rail_request) begin
                        if (request_synced && good_synced && !lost_tiles) begin
                            state <= UP;
                        end else if (pin_followed) begin
                            rail_request <= 1'b0;
                        end
                    end else if (request_synced && rail_rested && !lost_tiles) begin
                        state <= UP;
                        rail_request <= 1'b1;
                        fault <= 1'b0;
                    end
                end
                UP: begin
                    if (!domain_clock_enable) begin
                        domain_clock_enable <= good_synced;
                    end else if (!domain_reset_n) begin
                        domain_reset_n <= (reset_count == 2'd3);
                    end else begin
                        state <= ON;
                    end
                end
                ON: begin
                    if (!request_synced) begin
                        state <= DOWN;
                    end
                end
                DOWN: begin
                    if (request_synced) begin
                        state <= ON;
                    end else if (!msaa_busy) begin
                        state <= SAFE;
                        domain_reset_n <= 1'b0;
                        domain_clock_enable <= 1'b0;
                    end
                end
                // SAFE, and any unused code
                // SAFE drops the request once the pin shows it high, and holds it low until the rail is at rest. After a fault, SAFE also waits for REQUEST to fall. Otherwise the next power-up would start at once and clear the fault before software can read it.
                default: begin
                    if (rail_request) begin
                        if (pin_followed) begin
                            rail_request <= 1'b0;
                        end
                    end else if (rail_rested && !(fault && request_synced)) begin
                        state <= OFF;
                    end
                end
            endcase
        end
    end

    // Count the domain clock edges in reset
    // The count follows the gate's own enable register, so the domain sees four edges in reset whatever the gate's delay.
    always_ff @(posedge gclk) begin
        if (!reset_n) begin
            reset_count <= 2'd0;
        end else if (domain_clock_running && !domain_reset_n) begin
            reset_count <= reset_count + 2'd1;
        end else if (!domain_clock_enable) begin
            reset_count <= 2'd0;
        end
    end

    // Decide the clamps for the next cycle
    // The clamps are open exactly in ON and DOWN.
    logic clamp_next;

    always_comb begin
        case (state)
            UP: clamp_next = ~(domain_clock_enable & domain_reset_n);
            ON: clamp_next = 1'b0;
            DOWN: clamp_next = ~request_synced & ~msaa_busy;
            default: clamp_next = 1'b1;
        endcase
        if (power_lost) begin
            clamp_next = 1'b1;
        end
    end

    // Keep one clamp enable register per clamp group
    // Each copy is placed beside its own clamps. Synthesis would merge the identical copies, so each process is kept.
    logic [3:0] clamp_register_lane;
    logic       clamp_register_control;
    logic       clamp_register_extension;
    logic       clamp_register_stream;

    for (genvar lane = 0; lane < 4; lane++) begin : lane_clamp
        (* keep *)
        always_ff @(posedge gclk) begin
            if (!reset_n) begin
                clamp_register_lane[lane] <= 1'b1;
            end else begin
                clamp_register_lane[lane] <= clamp_next;
            end
        end
    end

    (* keep *)
    always_ff @(posedge gclk) begin
        if (!reset_n) begin
            clamp_register_control <= 1'b1;
        end else begin
            clamp_register_control <= clamp_next;
        end
    end

    (* keep *)
    always_ff @(posedge gclk) begin
        if (!reset_n) begin
            clamp_register_extension <= 1'b1;
        end else begin
            clamp_register_extension <= clamp_next;
        end
    end

    (* keep *)
    always_ff @(posedge gclk) begin
        if (!reset_n) begin
            clamp_register_stream <= 1'b1;
        end else begin
            clamp_register_stream <= clamp_next;
        end
    end

    // Decode outputs
    assign power_on = (state == ON);
    assign power_changing = (state == UP) | (state == DOWN);

    // Open the clamps in test mode
    assign clamp_enable_lane = clamp_register_lane & ~{4{scan_mode}};
    assign clamp_enable_control = clamp_register_control & ~scan_mode;
    assign clamp_enable_extension = clamp_register_extension & ~scan_mode;
    assign clamp_enable_stream = clamp_register_stream & ~scan_mode;

endmodule
