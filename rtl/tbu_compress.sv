// Flushed quad stream

module tbu_compress #(
    parameter int RESOLVE_LANES = 4
) (
    input  logic                                 clock,
    input  logic                                 reset_n,

    // staged quad
    input  logic                                 staged_valid,
    input  logic [3:0][82:0]                     staged_quad,
    input  logic                                 staged_compressed,
    input  logic                                 staged_last,
    output logic                                 staged_ready,

    // extension reads of flushed pixels
    input  logic [3:0]                           prefetch_grant,
    output logic [3:0]                           flush_request,
    output logic [3:0][7:0]                      flush_pointer,
    input  logic [3:0]                           flush_grant,
    input  logic [1:0][63:0]                     extension_data,
    output logic [3:0]                           free_valid,
    output logic [3:0][7:0]                      free_pointer,

    // resolve lanes
    output logic [RESOLVE_LANES-1:0][3:0][31:0]  lane_colors,
    output logic [RESOLVE_LANES-1:0][7:0]        lane_samples,
    input  logic [RESOLVE_LANES-1:0][31:0]       lane_average,

    // beats
    output logic                                 beat_valid,
    output logic [127:0]                         beat_data,
    output logic [2:0]                           beat_kind,
    output logic                                 beat_last,
    input  logic                                 beat_ready,

    output logic                                 busy
);

    localparam int RESOLVE_STEPS = (4 + RESOLVE_LANES - 1) / RESOLVE_LANES;

    localparam logic [2:0] KIND_RESOLVED = 3'd0;
    localparam logic [2:0] KIND_COLOR_0 = 3'd2;
    localparam logic [2:0] KIND_COLOR_1 = 3'd3;
    localparam logic [2:0] KIND_META = 3'd4;
    localparam logic [2:0] KIND_EXTENSION = 3'd5;

    logic                    quad_valid;
    logic [3:0][82:0]        quad;
    logic                    quad_compressed;
    logic                    quad_last;
    logic [3:0]              pending;
    logic [3:0]              fresh;
    logic [3:0][63:0]        extension_word;
    logic [2:0]              step;

    // Find the pixels with an extension entry
    logic [3:0] staged_extended;
    logic [3:0] quad_extended;

    always_comb begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            staged_extended[pixel] = (staged_quad[pixel][74:72] >= 3'd3);
            quad_extended[pixel] = (quad[pixel][74:72] >= 3'd3);
        end
    end

    // Read the entries of the staged quad, or those still pending
    // A resolved quad reads its entries while it waits in the staging register, and the first of them as it enters it. A compressed quad sends them last and reads them once taken.
    logic       finishing;
    logic       take;
    logic       serve_staged;
    logic [3:0] ahead;

    assign staged_ready = ~quad_valid | finishing;
    assign take = staged_valid & staged_ready;
    assign serve_staged = ~(quad_valid & (|pending));

    always_comb begin
        if (!serve_staged) begin
            flush_request = pending;
            for (int pixel = 0; pixel < 4; pixel++) begin
                flush_pointer[pixel] = quad[pixel][82:75];
            end
        end else begin
            flush_request = (staged_valid & ~staged_compressed) ? (staged_extended & ~ahead) : 4'b0;
            for (int pixel = 0; pixel < 4; pixel++) begin
                flush_pointer[pixel] = staged_quad[pixel][82:75];
            end
        end
    end

    // Capture entry data in the cycle after the read
    // Every step uses the captured copy, so the macro outputs only reach a register. Data read for the staged quad is kept only if the quad is taken in the cycle it arrives, and is read again otherwise. Pixels with fewer than three colors never select colors 2 and 3, so a stale copy does no harm.
    logic loading;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            ahead <= 4'b0;
        end else if (!staged_valid || take) begin
            ahead <= prefetch_grant;
        end else begin
            ahead <= serve_staged ? flush_grant : 4'b0;
        end
    end

    always_ff @(posedge clock) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            if (take && ahead[pixel]) begin
                extension_word[pixel] <= extension_data[staged_quad[pixel][82]];
            end else if (fresh[pixel]) begin
                extension_word[pixel] <= extension_data[quad[pixel][82]];
            end
        end
    end

    // Free each entry as its data is captured
    always_comb begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            free_valid[pixel] = (take & ahead[pixel]) | fresh[pixel];
            free_pointer[pixel] = fresh[pixel] ? quad[pixel][82:75] : staged_quad[pixel][82:75];
        end
    end

    assign loading = (|pending) | (|fresh);

    // Feed the resolve lanes
    always_comb begin
        for (int lane = 0; lane < RESOLVE_LANES; lane++) begin
            lane_colors[lane] = '0;
            lane_samples[lane] = '0;
            for (int pixel = 0; pixel < 4; pixel++) begin
                if (int'(step) * RESOLVE_LANES + lane == pixel) begin
                    lane_colors[lane] = {extension_word[pixel], quad[pixel][63:0]};
                    lane_samples[lane] = quad[pixel][71:64];
                end
            end
        end
    end

    // Order the extension beats
    // Pixels with an entry are sent two a beat in pixel order, the first in the lower half.
    logic [3:0][63:0] extension_order;
    logic [2:0]       extended_count;
    logic [2:0]       last_step;

    always_comb begin
        extension_order = '0;
        extended_count = 3'd0;
        for (int pixel = 0; pixel < 4; pixel++) begin
            if (quad_extended[pixel]) begin
                extension_order[extended_count[1:0]] = extension_word[pixel];
                extended_count = extended_count + 3'd1;
            end
        end
        if (quad_compressed) begin
            last_step = 3'd2 + ((extended_count + 3'd1) >> 1);
        end else begin
            last_step = 3'(RESOLVE_STEPS - 1);
        end
    end

    // Build the beat for this step
    logic [3:0][31:0] partial_words;
    logic [127:0]     step_data;
    logic [2:0]       step_kind;

    always_comb begin
        step_data = '0;
        step_kind = KIND_RESOLVED;
        if (!quad_compressed) begin
            for (int pixel = 0; pixel < 4; pixel++) begin
                if (RESOLVE_STEPS > 1) begin
                    step_data[32*pixel +: 32] = partial_words[pixel];
                end
                for (int lane = 0; lane < RESOLVE_LANES; lane++) begin
                    if (int'(step) * RESOLVE_LANES + lane == pixel) begin
                        step_data[32*pixel +: 32] = lane_average[lane];
                    end
                end
            end
        end else begin
            case (step)
                3'd0: begin
                    step_kind = KIND_COLOR_0;
                    for (int pixel = 0; pixel < 4; pixel++) begin
                        step_data[32*pixel +: 32] = quad[pixel][31:0];
                    end
                end
                3'd1: begin
                    step_kind = KIND_COLOR_1;
                    for (int pixel = 0; pixel < 4; pixel++) begin
                        step_data[32*pixel +: 32] = quad[pixel][63:32];
                    end
                end
                3'd2: begin
                    step_kind = KIND_META;
                    for (int pixel = 0; pixel < 4; pixel++) begin
                        step_data[32*pixel +: 32] = {21'b0, quad[pixel][74:64]};
                    end
                end
                3'd3: begin
                    step_kind = KIND_EXTENSION;
                    step_data = {extension_order[1], extension_order[0]};
                end
                default: begin
                    step_kind = KIND_EXTENSION;
                    step_data = {extension_order[3], extension_order[2]};
                end
            endcase
        end
    end

    // Step through the quad
    // A resolved quad with fewer than four lanes gathers its words over several steps and sends one beat.
    logic advance;
    logic emit;

    // A compressed quad sends its colors and meta while its entries are still being read.
    assign advance = quad_valid & (~loading | (quad_compressed & (step < 3'd3))) & (~beat_valid | beat_ready);
    assign finishing = advance & (step == last_step);
    assign emit = advance & (quad_compressed | finishing);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            quad_valid <= 1'b0;
            pending <= 4'b0;
            fresh <= 4'b0;
            step <= 3'd0;
        end else begin
            fresh <= (serve_staged & ~take) ? 4'b0 : flush_grant;
            if (take) begin
                quad_valid <= 1'b1;
                pending <= staged_extended & ~ahead & ~flush_grant;
                step <= 3'd0;
            end else begin
                pending <= pending & ~flush_grant;
                if (finishing) begin
                    quad_valid <= 1'b0;
                end else if (advance) begin
                    step <= step + 3'd1;
                end
            end
        end
    end

    always_ff @(posedge clock) begin
        if (take) begin
            quad <= staged_quad;
            quad_compressed <= staged_compressed;
            quad_last <= staged_last;
        end
        if (RESOLVE_STEPS > 1 && advance && !quad_compressed) begin
            for (int pixel = 0; pixel < 4; pixel++) begin
                for (int lane = 0; lane < RESOLVE_LANES; lane++) begin
                    if (int'(step) * RESOLVE_LANES + lane == pixel) begin
                        partial_words[pixel] <= lane_average[lane];
                    end
                end
            end
        end
    end

    // Hold the beat until the write-out takes it
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            beat_valid <= 1'b0;
        end else if (emit) begin
            beat_valid <= 1'b1;
        end else if (beat_ready) begin
            beat_valid <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (emit) begin
            beat_data <= step_data;
            beat_kind <= step_kind;
            beat_last <= quad_last & finishing;
        end
    end

    assign busy = quad_valid | beat_valid;

endmodule
