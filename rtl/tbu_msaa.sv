// Switched MSAA domain

module tbu_msaa #(
    parameter int RESOLVE_LANES = 4
) (
    input  logic             clock,
    input  logic             reset_n,

    // lane accesses to the extension macros
    input  logic [1:0][3:0]  lane_read_select,
    input  logic [1:0]       lane_read_busy,
    input  logic [3:0][7:0]  lane_read_pointer,
    input  logic [3:0]       lane_write_request,
    input  logic [3:0][7:0]  lane_write_pointer,
    input  logic [3:0][63:0] lane_write_data,
    output logic [3:0]       lane_write_blocked,
    output logic [1:0][63:0] extension_data,

    // entry allocation at M5
    input  logic            allocation_ready,
    input  logic [3:0]      allocation_want,
    input  logic [3:0]      entry_kept,
    input  logic [3:0]      entry_macro,
    input  logic [3:0]      entry_free,
    input  logic [3:0][7:0] entry_pointer,
    output logic            allocation_hold,
    output logic [3:0]      allocation_grant,
    output logic [3:0][7:0] allocation_pointer,

    // staged quad
    input  logic             staged_valid,
    input  logic [3:0][82:0] staged_quad,
    input  logic             staged_compressed,
    input  logic             staged_last,
    output logic             staged_ready,

    // entries of the next quad to stage
    input  logic [3:0]       prefetch_request,
    input  logic [3:0][7:0]  prefetch_pointer,

    // beats
    output logic             beat_valid,
    output logic [127:0]     beat_data,
    output logic [2:0]       beat_kind,
    output logic             beat_last,
    input  logic             beat_ready,

    output logic             busy,
    output logic             allocation_pending
);

    logic [3:0]       flush_request;
    logic [3:0][7:0]  flush_pointer;
    logic [3:0]       flush_grant;
    logic [3:0]       prefetch_grant;
    logic [3:0]       granted;
    logic [3:0][7:0]  write_pointer;
    logic [3:0]       free_valid;
    logic [3:0][7:0]  free_pointer;
    logic [1:0]       macro_enable;
    logic [1:0]       macro_write_enable;
    logic [1:0][6:0]  macro_address;
    logic [1:0][63:0] macro_write_data;

    // Write new entries at the pointers that the allocator holds
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            write_pointer[lane] = granted[lane] ? allocation_pointer[lane] : lane_write_pointer[lane];
        end
    end

    // Extension macros
    tbu_extension_port u_extension_port (
        .lane_read_select   (lane_read_select),
        .lane_read_busy     (lane_read_busy),
        .lane_read_pointer  (lane_read_pointer),
        .lane_write_request (lane_write_request),
        .lane_write_pointer (write_pointer),
        .lane_write_data    (lane_write_data),
        .lane_write_blocked (lane_write_blocked),
        .flush_request      (flush_request),
        .flush_pointer      (flush_pointer),
        .flush_grant        (flush_grant),
        .prefetch_request   (prefetch_request),
        .prefetch_pointer   (prefetch_pointer),
        .prefetch_grant     (prefetch_grant),
        .macro_enable       (macro_enable),
        .macro_write_enable (macro_write_enable),
        .macro_address      (macro_address),
        .macro_write_data   (macro_write_data)
    );

    tbu_sram_128x64 u_extension_ram0 (
        .clock        (clock),
        .enable       (macro_enable[0]),
        .write_enable (macro_write_enable[0]),
        .address      (macro_address[0]),
        .write_data   (macro_write_data[0]),
        .read_data    (extension_data[0])
    );

    tbu_sram_128x64 u_extension_ram1 (
        .clock        (clock),
        .enable       (macro_enable[1]),
        .write_enable (macro_write_enable[1]),
        .address      (macro_address[1]),
        .write_data   (macro_write_data[1]),
        .read_data    (extension_data[1])
    );

    // Entry allocation
    tbu_extension_allocator u_extension_allocator (
        .clock            (clock),
        .reset_n          (reset_n),
        .allocation_ready (allocation_ready),
        .allocation_want  (allocation_want),
        .entry_kept       (entry_kept),
        .entry_macro      (entry_macro),
        .entry_free       (entry_free),
        .entry_pointer    (entry_pointer),
        .hold             (allocation_hold),
        .grant            (allocation_grant),
        .granted          (granted),
        .grant_pointer    (allocation_pointer),
        .flush_free       (free_valid),
        .flush_pointer    (free_pointer),
        .pending          (allocation_pending)
    );

    // Flushed quad stream
    logic [RESOLVE_LANES-1:0][3:0][31:0] lane_colors;
    logic [RESOLVE_LANES-1:0][7:0]       lane_samples;
    logic [RESOLVE_LANES-1:0][31:0]      lane_average;

    tbu_compress #(
        .RESOLVE_LANES (RESOLVE_LANES)
    ) u_compress (
        .clock             (clock),
        .reset_n           (reset_n),
        .staged_valid      (staged_valid),
        .staged_quad       (staged_quad),
        .staged_compressed (staged_compressed),
        .staged_last       (staged_last),
        .staged_ready      (staged_ready),
        .prefetch_grant    (prefetch_grant),
        .flush_request     (flush_request),
        .flush_pointer     (flush_pointer),
        .flush_grant       (flush_grant),
        .extension_data    (extension_data),
        .free_valid        (free_valid),
        .free_pointer      (free_pointer),
        .lane_colors       (lane_colors),
        .lane_samples      (lane_samples),
        .lane_average      (lane_average),
        .beat_valid        (beat_valid),
        .beat_data         (beat_data),
        .beat_kind         (beat_kind),
        .beat_last         (beat_last),
        .beat_ready        (beat_ready),
        .busy              (busy)
    );

    // Resolve lanes
    for (genvar lane = 0; lane < RESOLVE_LANES; lane++) begin : resolve
        tbu_resolve_lane u_resolve_lane (
            .colors  (lane_colors[lane]),
            .samples (lane_samples[lane]),
            .average (lane_average[lane])
        );
    end

endmodule
