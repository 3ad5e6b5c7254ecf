// Afton-TBU tile buffer

module tbu #(
    parameter int RESOLVE_LANES = 4
) (
    input  logic         gclk,
    input  logic         grst_n,

    input  logic         frag_valid,
    output logic         frag_ready,
    input  logic [7:0]   frag_quad,
    input  logic [127:0] frag_color,
    input  logic [15:0]  frag_coverage,
    input  logic         frag_tile_end,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [127:0] out_data,
    output logic [31:0]  out_address,
    output logic [2:0]   out_kind,
    output logic         out_last,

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
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,

    output logic         msaa_power_request,
    input  logic         msaa_power_good,

    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);


    // Core reset
    logic core_reset_n;

    tbu_reset_sync u_reset_sync (
        .clock       (gclk),
        .reset_n_in  (grst_n),
        .scan_mode   (scan_mode),
        .reset_n_out (core_reset_n)
    );

    // Root clock gates
    logic       merge_clock_enable;
    logic       merge_clock_enable_next;
    logic       flush_clock_enable_next;
    logic       msaa_clock_enable;
    logic       overflow_clearing;
    logic [3:0] merge_gate_enable;
    logic [1:0] flush_gate_enable;
    logic [3:0] merge_clock;
    logic       flush_clock;
    logic       writeout_clock;
    logic       msaa_clock;

    // Register the merge enables beside their gates
    // The enables reset to on, so that the gated registers see their synchronous reset. Every copy takes the clear term, although only bank band 2 holds the count, so that each register keeps the edges that it had behind one merge gate. The keep attribute stops synthesis from merging the equal registers, which stand at different taps.
    for (genvar band = 0; band < 4; band++) begin : merge_gate_register
        (* keep *)
        always_ff @(posedge gclk) begin
            if (!core_reset_n) begin
                merge_gate_enable[band] <= 1'b1;
            end else begin
                merge_gate_enable[band] <= merge_clock_enable_next | overflow_clearing;
            end
        end
    end

    // Register the flush enables beside their gates
    for (genvar copy = 0; copy < 2; copy++) begin : flush_gate_register
        (* keep *)
        always_ff @(posedge gclk) begin
            if (!core_reset_n) begin
                flush_gate_enable[copy] <= 1'b1;
            end else begin
                flush_gate_enable[copy] <= flush_clock_enable_next;
            end
        end
    end

    // Gate the merge clock of each bank band
    tbu_clock_gate u_gate_merge0 (
        .clock       (gclk),
        .enable      (merge_gate_enable[0]),
        .test_enable (scan_en),
        .gated_clock (merge_clock[0])
    );

    tbu_clock_gate u_gate_merge1 (
        .clock       (gclk),
        .enable      (merge_gate_enable[1]),
        .test_enable (scan_en),
        .gated_clock (merge_clock[1])
    );

    tbu_clock_gate u_gate_merge2 (
        .clock       (gclk),
        .enable      (merge_gate_enable[2]),
        .test_enable (scan_en),
        .gated_clock (merge_clock[2])
    );

    tbu_clock_gate u_gate_merge3 (
        .clock       (gclk),
        .enable      (merge_gate_enable[3]),
        .test_enable (scan_en),
        .gated_clock (merge_clock[3])
    );

    // Gate the flush column and the write-out
    tbu_clock_gate u_gate_flush (
        .clock       (gclk),
        .enable      (flush_gate_enable[0]),
        .test_enable (scan_en),
        .gated_clock (flush_clock)
    );

    tbu_clock_gate u_gate_writeout (
        .clock       (gclk),
        .enable      (flush_gate_enable[1]),
        .test_enable (scan_en),
        .gated_clock (writeout_clock)
    );

    // Gate the switched domain
    tbu_clock_gate u_gate_msaa (
        .clock       (gclk),
        .enable      (msaa_clock_enable),
        .test_enable (scan_en),
        .gated_clock (msaa_clock)
    );

    // Register file and tile sets
    logic        apply;
    logic        apply_busy;
    logic        register_msaa;
    logic        register_compressed;
    logic [31:4] register_base;
    logic [31:0] register_clear;
    logic        power_request;
    logic [2:0]  power_state;
    logic        power_fault;
    logic        rail_request;
    logic        request_pin;
    logic        fabric_reset_n;
    logic [15:0] overflow_count_gray;
    logic        overflow_clear_request;
    logic        overflow_clear_request_synced;
    logic        overflow_clear_acknowledge;

    logic        set_valid;
    logic        set_msaa;
    logic        set_compressed;
    logic [31:4] set_base;
    logic [31:0] set_clear;
    logic [1:0]  set_count;
    logic        set_msaa_queued;
    logic        set_lost;
    logic        tile_end_taken;
    logic        head_load;
    logic        power_lost;

    tbu_registers #(
        .RESOLVE_LANES (RESOLVE_LANES)
    ) u_registers (
        .hclk                (hclk),
        .hresetn             (hresetn),
        .hsel                (hsel),
        .haddr               (haddr),
        .htrans              (htrans),
        .hwrite              (hwrite),
        .hsize               (hsize),
        .hburst              (hburst),
        .hprot               (hprot),
        .hwdata              (hwdata),
        .hready              (hready),
        .hreadyout           (hreadyout),
        .hresp               (hresp),
        .hrdata              (hrdata),
        .apply               (apply),
        .set_msaa            (register_msaa),
        .set_compressed      (register_compressed),
        .set_base            (register_base),
        .set_clear           (register_clear),
        .apply_busy          (apply_busy),
        .power_request       (power_request),
        .power_state         (power_state),
        .power_fault         (power_fault),
        .power_good          (msaa_power_good),
        .sets_queued         (set_count),
        .overflow_count_gray (overflow_count_gray),
        .overflow_clear_request        (overflow_clear_request),
        .overflow_clear_request_synced (overflow_clear_request_synced),
        .overflow_clear_acknowledge    (overflow_clear_acknowledge),
        .grst_n              (grst_n),
        .rail_request        (rail_request),
        .scan_mode           (scan_mode),
        .request_pin         (request_pin),
        .fabric_reset_n      (fabric_reset_n),
        .msaa_power_request  (msaa_power_request)
    );

    tbu_apply_sync u_apply_sync (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .apply             (apply),
        .set_msaa_in       (register_msaa),
        .set_compressed_in (register_compressed),
        .set_base_in       (register_base),
        .set_clear_in      (register_clear),
        .busy              (apply_busy),
        .gclk              (gclk),
        .grst_sync_n       (core_reset_n),
        .set_valid         (set_valid),
        .set_msaa          (set_msaa),
        .set_compressed    (set_compressed),
        .set_base          (set_base),
        .set_clear         (set_clear),
        .set_count         (set_count),
        .set_msaa_queued   (set_msaa_queued),
        .set_lost          (set_lost),
        .set_pop           (tile_end_taken),
        .tile_load         (head_load),
        .power_lost        (power_lost)
    );

    // Power sequencer
    logic [3:0] clamp_enable_lane;
    logic       clamp_enable_control;
    logic       clamp_enable_extension;
    logic       clamp_enable_stream;
    logic       domain_reset_n;
    logic       domain_clock_enable;
    logic       power_changing;
    logic       power_on;
    logic       msaa_busy;
    logic       flush_msaa_busy;
    logic       flush_lost;
    logic       domain_busy;
    logic       allocation_pending;
    logic       lost_tiles;

    assign msaa_busy = set_msaa_queued | flush_msaa_busy | domain_busy;
    assign lost_tiles = set_lost | flush_lost;

    tbu_power_sequencer u_power_sequencer (
        .gclk                   (gclk),
        .reset_n                (core_reset_n),
        .fabric_reset_n         (fabric_reset_n),
        .request                (power_request),
        .request_pin            (request_pin),
        .power_good             (msaa_power_good),
        .msaa_busy              (msaa_busy),
        .lost_tiles             (lost_tiles),
        .domain_clock_running   (msaa_clock_enable),
        .scan_mode              (scan_mode),
        .clamp_enable_lane      (clamp_enable_lane),
        .clamp_enable_control   (clamp_enable_control),
        .clamp_enable_extension (clamp_enable_extension),
        .clamp_enable_stream    (clamp_enable_stream),
        .domain_reset_n         (domain_reset_n),
        .domain_clock_enable    (domain_clock_enable),
        .power_changing         (power_changing),
        .power_lost             (power_lost),
        .power_on               (power_on),
        .state                  (power_state),
        .fault                  (power_fault),
        .rail_request           (rail_request)
    );

    // Run the domain clock only for work
    // The register stands beside u_gate_msaa, and each term leaves a register at its source, so the terms get a whole cycle to cross the block. The gate opens two cycles after a quad with MSAA on is accepted, and the quad reaches M3 two cycles later at the earliest.
    logic msaa_merging;

    assign msaa_merging = merge_clock_enable & set_valid & set_msaa;

    always_ff @(posedge gclk) begin
        if (!core_reset_n) begin
            msaa_clock_enable <= 1'b0;
        end else begin
            msaa_clock_enable <= domain_clock_enable & (power_changing | msaa_merging | flush_msaa_busy | domain_busy | allocation_pending);
        end
    end

    // Input queue
    logic [7:0]   head_address;
    logic [15:0]  head_row;
    logic [15:0]  head_column;
    logic [3:0]   head_any_sample;
    logic [3:0]   head_first_sample;
    logic [127:0] head_color;
    logic [15:0]  head_coverage;
    logic         head_quad_valid;
    logic         i1_ready;
    logic         pipeline_empty;
    logic         flush_reading;
    logic         flush_busy;
    logic         stream_busy;

    assign flush_busy = stream_busy | domain_busy;

    tbu_input u_input (
        .clock                   (gclk),
        .reset_n                 (core_reset_n),
        .frag_valid              (frag_valid),
        .frag_ready              (frag_ready),
        .frag_quad               (frag_quad),
        .frag_color              (frag_color),
        .frag_coverage           (frag_coverage),
        .frag_tile_end           (frag_tile_end),
        .head_address            (head_address),
        .head_row                (head_row),
        .head_column             (head_column),
        .head_any_sample         (head_any_sample),
        .head_first_sample       (head_first_sample),
        .head_color              (head_color),
        .head_coverage           (head_coverage),
        .head_quad_valid         (head_quad_valid),
        .head_load               (head_load),
        .i1_ready                (i1_ready),
        .set_valid               (set_valid),
        .set_msaa                (set_msaa),
        .power_on                (power_on),
        .pipeline_empty          (pipeline_empty),
        .flush_reading           (flush_reading),
        .tile_end_taken          (tile_end_taken),
        .flush_busy              (flush_busy),
        .merge_clock_enable      (merge_clock_enable),
        .merge_clock_enable_next (merge_clock_enable_next),
        .flush_clock_enable_next (flush_clock_enable_next)
    );

    // Merge pipeline control
    logic [3:0]       head_written;
    logic [3:0]       flush_written;
    logic [3:0]       flush_lookup_written;
    logic [7:0]       flush_lookup_address;
    logic             flush_clear;
    logic [3:0]       valid_set;
    logic             flush_want;
    logic [4:0]       flushed_rows;
    logic             flush_go;
    logic [3:0]       merge_read_next;
    logic [3:0]       skip_read_next;
    logic [3:0]       write_next;
    logic [3:0]       flush_read_next;
    logic [7:0]       m1_address;
    logic [7:0]       m6_address;
    logic             m1_load;
    logic             m1_from_head;
    logic             m3_capture;
    logic             m3_restore;
    logic             m5_load;
    logic             m6_load;
    logic [3:0]       m1_read;
    logic             m1_msaa;
    logic             m3_msaa;
    logic             m5_msaa;
    logic [3:0]       m2_forward;
    logic [3:0]       m4_forward;
    logic [3:0]       m4_extension_served;
    logic [3:0]       extension_read_need;
    logic [3:0]       extension_read_skip;
    logic [3:0]       m5_known;
    logic [3:0]       m6_known;
    logic [3:0][7:0]  extension_read_pointer;
    logic [3:0]       extension_read_macro;
    logic [1:0][3:0]  extension_read_select;
    logic [1:0]       extension_read_busy;
    logic [3:0]       extension_write_want;
    logic [3:0]       extension_write_request;
    logic [3:0]       extension_write_blocked;
    logic             allocation_ready;
    logic             allocation_hold;
    logic [3:0]       overflow;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            extension_read_macro[lane] = extension_read_pointer[lane][7];
        end
    end

    tbu_merge_control u_merge_control (
        .clock                   (merge_clock[2]),
        .reset_n                 (core_reset_n),
        .gclk                    (gclk),
        .head_quad_valid         (head_quad_valid),
        .head_load               (head_load),
        .head_address            (head_address),
        .head_any_sample         (head_any_sample),
        .head_first_sample       (head_first_sample),
        .head_msaa               (set_msaa),
        .i1_ready                (i1_ready),
        .head_written            (head_written),
        .flush_written           (flush_written),
        .clear_enable            (flush_clear),
        .clear_address           (flush_read_address),
        .valid_set               (valid_set),
        .flush_want              (flush_want),
        .flushed_rows            (flushed_rows),
        .flush_go                (flush_go),
        .merge_read_next         (merge_read_next),
        .skip_read_next          (skip_read_next),
        .write_next              (write_next),
        .flush_read_next         (flush_read_next),
        .m1_address              (m1_address),
        .m6_address              (m6_address),
        .m1_load                 (m1_load),
        .m1_from_head            (m1_from_head),
        .m3_capture              (m3_capture),
        .m3_restore              (m3_restore),
        .m5_load                 (m5_load),
        .m6_load                 (m6_load),
        .m1_read                 (m1_read),
        .m1_msaa                 (m1_msaa),
        .m3_msaa                 (m3_msaa),
        .m5_msaa                 (m5_msaa),
        .m2_forward              (m2_forward),
        .m4_forward              (m4_forward),
        .m4_extension_served     (m4_extension_served),
        .extension_read_need     (extension_read_need),
        .extension_read_skip     (extension_read_skip),
        .m5_known                (m5_known),
        .m6_known                (m6_known),
        .extension_read_macro    (extension_read_macro),
        .extension_read_select   (extension_read_select),
        .extension_read_busy     (extension_read_busy),
        .extension_write_want    (extension_write_want),
        .extension_write_request (extension_write_request),
        .extension_write_blocked (extension_write_blocked),
        .allocation_ready        (allocation_ready),
        .allocation_hold         (allocation_hold),
        .overflow                (overflow),
        .pipeline_empty          (pipeline_empty),
        .overflow_count_gray     (overflow_count_gray),
        .overflow_clear_request        (overflow_clear_request),
        .overflow_clear_request_synced (overflow_clear_request_synced),
        .overflow_clear_acknowledge    (overflow_clear_acknowledge),
        .overflow_clearing             (overflow_clearing)
    );

    // Banks
    logic [3:0][63:0] bank_color;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][31:0] bank_meta;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0][18:0] bank_state;
    logic [3:0][63:0] write_color;
    logic [3:0][31:0] write_meta;
    logic [3:0]       macro_enable;
    logic [3:0]       macro_write_enable;
    logic [3:0][7:0]  macro_address;
    logic [7:0]       flush_read_address;

    logic [1:0][63:0] extension_data;
    logic [3:0]       allocation_want;
    logic [3:0]       entry_kept;
    logic [3:0]       entry_macro;
    logic [3:0]       entry_free;
    logic [3:0][7:0]  entry_pointer;
    logic [3:0]       allocation_grant;
    logic [3:0][7:0]  allocation_pointer;
    logic [3:0][7:0]  extension_write_pointer;
    logic [3:0][63:0] extension_write_data;

    tbu_merge_lane u_merge_lane0 (
        .clock                   (merge_clock[0]),
        .i1_load                 (head_load),
        .quad_color              (head_color[31:0]),
        .quad_mask               (head_coverage[3:0]),
        .clear_color             (set_clear),
        .m1_load                 (m1_load),
        .m1_from_head            (m1_from_head),
        .m3_capture              (m3_capture),
        .m3_restore              (m3_restore),
        .m5_load                 (m5_load),
        .m6_load                 (m6_load),
        .m1_read                 (m1_read[0]),
        .m1_msaa                 (m1_msaa),
        .m3_msaa                 (m3_msaa),
        .m5_msaa                 (m5_msaa),
        .m2_forward              (m2_forward[0]),
        .m4_forward              (m4_forward[0]),
        .m4_extension_served     (m4_extension_served[0]),
        .bank_color              (bank_color[0]),
        .bank_meta               (bank_state[0]),
        .extension_data          (extension_data),
        .extension_read_need     (extension_read_need[0]),
        .extension_read_skip     (extension_read_skip[0]),
        .m5_known                (m5_known[0]),
        .m6_known                (m6_known[0]),
        .extension_read_pointer  (extension_read_pointer[0]),
        .allocation_want         (allocation_want[0]),
        .entry_kept              (entry_kept[0]),
        .entry_macro             (entry_macro[0]),
        .entry_free              (entry_free[0]),
        .entry_pointer           (entry_pointer[0]),
        .allocation_grant        (allocation_grant[0]),
        .allocation_pointer      (allocation_pointer[0]),
        .overflow                (overflow[0]),
        .extension_write_want    (extension_write_want[0]),
        .write_color             (write_color[0]),
        .write_meta              (write_meta[0]),
        .extension_write_pointer (extension_write_pointer[0]),
        .extension_write_data    (extension_write_data[0])
    );

    tbu_merge_lane u_merge_lane1 (
        .clock                   (merge_clock[1]),
        .i1_load                 (head_load),
        .quad_color              (head_color[63:32]),
        .quad_mask               (head_coverage[7:4]),
        .clear_color             (set_clear),
        .m1_load                 (m1_load),
        .m1_from_head            (m1_from_head),
        .m3_capture              (m3_capture),
        .m3_restore              (m3_restore),
        .m5_load                 (m5_load),
        .m6_load                 (m6_load),
        .m1_read                 (m1_read[1]),
        .m1_msaa                 (m1_msaa),
        .m3_msaa                 (m3_msaa),
        .m5_msaa                 (m5_msaa),
        .m2_forward              (m2_forward[1]),
        .m4_forward              (m4_forward[1]),
        .m4_extension_served     (m4_extension_served[1]),
        .bank_color              (bank_color[1]),
        .bank_meta               (bank_state[1]),
        .extension_data          (extension_data),
        .extension_read_need     (extension_read_need[1]),
        .extension_read_skip     (extension_read_skip[1]),
        .m5_known                (m5_known[1]),
        .m6_known                (m6_known[1]),
        .extension_read_pointer  (extension_read_pointer[1]),
        .allocation_want         (allocation_want[1]),
        .entry_kept              (entry_kept[1]),
        .entry_macro             (entry_macro[1]),
        .entry_free              (entry_free[1]),
        .entry_pointer           (entry_pointer[1]),
        .allocation_grant        (allocation_grant[1]),
        .allocation_pointer      (allocation_pointer[1]),
        .overflow                (overflow[1]),
        .extension_write_want    (extension_write_want[1]),
        .write_color             (write_color[1]),
        .write_meta              (write_meta[1]),
        .extension_write_pointer (extension_write_pointer[1]),
        .extension_write_data    (extension_write_data[1])
    );

    tbu_merge_lane u_merge_lane2 (
        .clock                   (merge_clock[2]),
        .i1_load                 (head_load),
        .quad_color              (head_color[95:64]),
        .quad_mask               (head_coverage[11:8]),
        .clear_color             (set_clear),
        .m1_load                 (m1_load),
        .m1_from_head            (m1_from_head),
        .m3_capture              (m3_capture),
        .m3_restore              (m3_restore),
        .m5_load                 (m5_load),
        .m6_load                 (m6_load),
        .m1_read                 (m1_read[2]),
        .m1_msaa                 (m1_msaa),
        .m3_msaa                 (m3_msaa),
        .m5_msaa                 (m5_msaa),
        .m2_forward              (m2_forward[2]),
        .m4_forward              (m4_forward[2]),
        .m4_extension_served     (m4_extension_served[2]),
        .bank_color              (bank_color[2]),
        .bank_meta               (bank_state[2]),
        .extension_data          (extension_data),
        .extension_read_need     (extension_read_need[2]),
        .extension_read_skip     (extension_read_skip[2]),
        .m5_known                (m5_known[2]),
        .m6_known                (m6_known[2]),
        .extension_read_pointer  (extension_read_pointer[2]),
        .allocation_want         (allocation_want[2]),
        .entry_kept              (entry_kept[2]),
        .entry_macro             (entry_macro[2]),
        .entry_free              (entry_free[2]),
        .entry_pointer           (entry_pointer[2]),
        .allocation_grant        (allocation_grant[2]),
        .allocation_pointer      (allocation_pointer[2]),
        .overflow                (overflow[2]),
        .extension_write_want    (extension_write_want[2]),
        .write_color             (write_color[2]),
        .write_meta              (write_meta[2]),
        .extension_write_pointer (extension_write_pointer[2]),
        .extension_write_data    (extension_write_data[2])
    );

    tbu_merge_lane u_merge_lane3 (
        .clock                   (merge_clock[3]),
        .i1_load                 (head_load),
        .quad_color              (head_color[127:96]),
        .quad_mask               (head_coverage[15:12]),
        .clear_color             (set_clear),
        .m1_load                 (m1_load),
        .m1_from_head            (m1_from_head),
        .m3_capture              (m3_capture),
        .m3_restore              (m3_restore),
        .m5_load                 (m5_load),
        .m6_load                 (m6_load),
        .m1_read                 (m1_read[3]),
        .m1_msaa                 (m1_msaa),
        .m3_msaa                 (m3_msaa),
        .m5_msaa                 (m5_msaa),
        .m2_forward              (m2_forward[3]),
        .m4_forward              (m4_forward[3]),
        .m4_extension_served     (m4_extension_served[3]),
        .bank_color              (bank_color[3]),
        .bank_meta               (bank_state[3]),
        .extension_data          (extension_data),
        .extension_read_need     (extension_read_need[3]),
        .extension_read_skip     (extension_read_skip[3]),
        .m5_known                (m5_known[3]),
        .m6_known                (m6_known[3]),
        .extension_read_pointer  (extension_read_pointer[3]),
        .allocation_want         (allocation_want[3]),
        .entry_kept              (entry_kept[3]),
        .entry_macro             (entry_macro[3]),
        .entry_free              (entry_free[3]),
        .entry_pointer           (entry_pointer[3]),
        .allocation_grant        (allocation_grant[3]),
        .allocation_pointer      (allocation_pointer[3]),
        .overflow                (overflow[3]),
        .extension_write_want    (extension_write_want[3]),
        .write_color             (write_color[3]),
        .write_meta              (write_meta[3]),
        .extension_write_pointer (extension_write_pointer[3]),
        .extension_write_data    (extension_write_data[3])
    );

    // Valid maps, arbiters and bank macros
    // The upper 13 bits of every meta word are written as zero and never read.
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_state[bank] = bank_meta[bank][18:0];
        end
    end

    tbu_valid_map u_valid_map0 (
        .clock         (merge_clock[0]),
        .reset_n       (core_reset_n),
        .set_enable    (valid_set[0]),
        .set_address   (m1_address),
        .clear_enable  (flush_clear),
        .clear_address (flush_read_address),
        .merge_row     (head_row),
        .merge_column  (head_column),
        .merge_written (head_written[0]),
        .flush_address (flush_lookup_address),
        .flush_written (flush_lookup_written[0])
    );

    tbu_bank_arbiter u_bank_arbiter0 (
        .clock              (merge_clock[0]),
        .reset_n            (core_reset_n),
        .merge_read_next    (merge_read_next[0]),
        .skip_read_next     (skip_read_next[0]),
        .write_next         (write_next[0]),
        .flush_read_next    (flush_read_next[0]),
        .merge_read_address (m1_address),
        .write_address      (m6_address),
        .flush_read_address (flush_read_address),
        .macro_enable       (macro_enable[0]),
        .macro_write_enable (macro_write_enable[0]),
        .macro_address      (macro_address[0])
    );

    tbu_sram_256x64 u_color_ram0 (
        .clock        (merge_clock[0]),
        .enable       (macro_enable[0]),
        .write_enable (macro_write_enable[0]),
        .address      (macro_address[0]),
        .write_data   (write_color[0]),
        .read_data    (bank_color[0])
    );

    tbu_sram_256x32 u_meta_ram0 (
        .clock        (merge_clock[0]),
        .enable       (macro_enable[0]),
        .write_enable (macro_write_enable[0]),
        .address      (macro_address[0]),
        .write_data   (write_meta[0]),
        .read_data    (bank_meta[0])
    );

    tbu_valid_map u_valid_map1 (
        .clock         (merge_clock[1]),
        .reset_n       (core_reset_n),
        .set_enable    (valid_set[1]),
        .set_address   (m1_address),
        .clear_enable  (flush_clear),
        .clear_address (flush_read_address),
        .merge_row     (head_row),
        .merge_column  (head_column),
        .merge_written (head_written[1]),
        .flush_address (flush_lookup_address),
        .flush_written (flush_lookup_written[1])
    );

    tbu_bank_arbiter u_bank_arbiter1 (
        .clock              (merge_clock[1]),
        .reset_n            (core_reset_n),
        .merge_read_next    (merge_read_next[1]),
        .skip_read_next     (skip_read_next[1]),
        .write_next         (write_next[1]),
        .flush_read_next    (flush_read_next[1]),
        .merge_read_address (m1_address),
        .write_address      (m6_address),
        .flush_read_address (flush_read_address),
        .macro_enable       (macro_enable[1]),
        .macro_write_enable (macro_write_enable[1]),
        .macro_address      (macro_address[1])
    );

    tbu_sram_256x64 u_color_ram1 (
        .clock        (merge_clock[1]),
        .enable       (macro_enable[1]),
        .write_enable (macro_write_enable[1]),
        .address      (macro_address[1]),
        .write_data   (write_color[1]),
        .read_data    (bank_color[1])
    );

    tbu_sram_256x32 u_meta_ram1 (
        .clock        (merge_clock[1]),
        .enable       (macro_enable[1]),
        .write_enable (macro_write_enable[1]),
        .address      (macro_address[1]),
        .write_data   (write_meta[1]),
        .read_data    (bank_meta[1])
    );

    tbu_valid_map u_valid_map2 (
        .clock         (merge_clock[2]),
        .reset_n       (core_reset_n),
        .set_enable    (valid_set[2]),
        .set_address   (m1_address),
        .clear_enable  (flush_clear),
        .clear_address (flush_read_address),
        .merge_row     (head_row),
        .merge_column  (head_column),
        .merge_written (head_written[2]),
        .flush_address (flush_lookup_address),
        .flush_written (flush_lookup_written[2])
    );

    tbu_bank_arbiter u_bank_arbiter2 (
        .clock              (merge_clock[2]),
        .reset_n            (core_reset_n),
        .merge_read_next    (merge_read_next[2]),
        .skip_read_next     (skip_read_next[2]),
        .write_next         (write_next[2]),
        .flush_read_next    (flush_read_next[2]),
        .merge_read_address (m1_address),
        .write_address      (m6_address),
        .flush_read_address (flush_read_address),
        .macro_enable       (macro_enable[2]),
        .macro_write_enable (macro_write_enable[2]),
        .macro_address      (macro_address[2])
    );

    tbu_sram_256x64 u_color_ram2 (
        .clock        (merge_clock[2]),
        .enable       (macro_enable[2]),
        .write_enable (macro_write_enable[2]),
        .address      (macro_address[2]),
        .write_data   (write_color[2]),
        .read_data    (bank_color[2])
    );

    tbu_sram_256x32 u_meta_ram2 (
        .clock        (merge_clock[2]),
        .enable       (macro_enable[2]),
        .write_enable (macro_write_enable[2]),
        .address      (macro_address[2]),
        .write_data   (write_meta[2]),
        .read_data    (bank_meta[2])
    );

    tbu_valid_map u_valid_map3 (
        .clock         (merge_clock[3]),
        .reset_n       (core_reset_n),
        .set_enable    (valid_set[3]),
        .set_address   (m1_address),
        .clear_enable  (flush_clear),
        .clear_address (flush_read_address),
        .merge_row     (head_row),
        .merge_column  (head_column),
        .merge_written (head_written[3]),
        .flush_address (flush_lookup_address),
        .flush_written (flush_lookup_written[3])
    );

    tbu_bank_arbiter u_bank_arbiter3 (
        .clock              (merge_clock[3]),
        .reset_n            (core_reset_n),
        .merge_read_next    (merge_read_next[3]),
        .skip_read_next     (skip_read_next[3]),
        .write_next         (write_next[3]),
        .flush_read_next    (flush_read_next[3]),
        .merge_read_address (m1_address),
        .write_address      (m6_address),
        .flush_read_address (flush_read_address),
        .macro_enable       (macro_enable[3]),
        .macro_write_enable (macro_write_enable[3]),
        .macro_address      (macro_address[3])
    );

    tbu_sram_256x64 u_color_ram3 (
        .clock        (merge_clock[3]),
        .enable       (macro_enable[3]),
        .write_enable (macro_write_enable[3]),
        .address      (macro_address[3]),
        .write_data   (write_color[3]),
        .read_data    (bank_color[3])
    );

    tbu_sram_256x32 u_meta_ram3 (
        .clock        (merge_clock[3]),
        .enable       (macro_enable[3]),
        .write_enable (macro_write_enable[3]),
        .address      (macro_address[3]),
        .write_data   (write_meta[3]),
        .read_data    (bank_meta[3])
    );

    // Flush
    logic             staged_valid;
    logic [3:0][82:0] staged_quad;
    logic             staged_msaa;
    logic             staged_lost;
    logic             staged_compressed;
    logic             staged_last;
    logic             staged_take;
    logic             staged_to_domain;
    logic             domain_last_taken;
    logic             closing;
    logic             closing_taken;
    logic [3:0]       prefetch_request;
    logic [3:0][7:0]  prefetch_pointer;

    tbu_flush u_flush (
        .clock             (flush_clock),
        .reset_n           (core_reset_n),
        .tile_start        (tile_end_taken),
        .tile_msaa         (set_msaa),
        .tile_lost         (set_lost),
        .tile_compressed   (set_compressed),
        .tile_clear        (set_clear),
        .want              (flush_want),
        .go                (flush_go),
        .lookup_address    (flush_lookup_address),
        .lookup_written    (flush_lookup_written),
        .written           (flush_written),
        .clear             (flush_clear),
        .read_address      (flush_read_address),
        .reading           (flush_reading),
        .flushed_rows      (flushed_rows),
        .bank_color        (bank_color),
        .bank_meta         (bank_state),
        .staged_valid      (staged_valid),
        .staged_quad       (staged_quad),
        .staged_msaa       (staged_msaa),
        .staged_lost       (staged_lost),
        .staged_compressed (staged_compressed),
        .staged_last       (staged_last),
        .staged_take       (staged_take),
        .staged_to_domain  (staged_to_domain),
        .power_lost        (power_lost),
        .domain_last_taken (domain_last_taken),
        .closing           (closing),
        .closing_taken     (closing_taken),
        .lost              (flush_lost),
        .prefetch_request  (prefetch_request),
        .prefetch_pointer  (prefetch_pointer),
        .busy              (stream_busy),
        .msaa_busy         (flush_msaa_busy)
    );

    // Switched domain
    logic [1:0][63:0] domain_extension_data;
    logic [3:0]       domain_write_blocked;
    logic             domain_allocation_hold;
    logic [3:0]       domain_allocation_grant;
    logic [3:0][7:0]  domain_allocation_pointer;
    logic             domain_staged_ready;
    logic             domain_beat_valid;
    logic [127:0]     domain_beat_data;
    logic [2:0]       domain_beat_kind;
    logic             domain_beat_last;
    logic             domain_busy_raw;
    logic             domain_allocation_pending;
    logic             beat_ready;

    tbu_msaa #(
        .RESOLVE_LANES (RESOLVE_LANES)
    ) u_msaa (
        .clock              (msaa_clock),
        .reset_n            (domain_reset_n),
        .lane_read_select   (extension_read_select),
        .lane_read_busy     (extension_read_busy),
        .lane_read_pointer  (extension_read_pointer),
        .lane_write_request (extension_write_request),
        .lane_write_pointer (extension_write_pointer),
        .lane_write_data    (extension_write_data),
        .lane_write_blocked (domain_write_blocked),
        .extension_data     (domain_extension_data),
        .allocation_ready   (allocation_ready),
        .allocation_want    (allocation_want),
        .entry_kept         (entry_kept),
        .entry_macro        (entry_macro),
        .entry_free         (entry_free),
        .entry_pointer      (entry_pointer),
        .allocation_hold    (domain_allocation_hold),
        .allocation_grant   (domain_allocation_grant),
        .allocation_pointer (domain_allocation_pointer),
        .staged_valid       (staged_valid & staged_msaa & ~staged_lost),
        .staged_quad        (staged_quad),
        .staged_compressed  (staged_compressed),
        .staged_last        (staged_last),
        .staged_ready       (domain_staged_ready),
        .prefetch_request   (prefetch_request),
        .prefetch_pointer   (prefetch_pointer),
        .beat_valid         (domain_beat_valid),
        .beat_data          (domain_beat_data),
        .beat_kind          (domain_beat_kind),
        .beat_last          (domain_beat_last),
        .beat_ready         (beat_ready),
        .busy               (domain_busy_raw),
        .allocation_pending (domain_allocation_pending)
    );

    // Clamp every output of the switched domain
    // Every bit clamps to 0, so valid, ready, busy, hold, grant and a blocked write all read as idle while the domain is off.
    logic             staged_ready;
    logic             msaa_beat_valid;
    logic [127:0]     msaa_beat_data;
    logic [2:0]       msaa_beat_kind;
    logic             msaa_beat_last;

    tbu_clamp #(
        .WIDTH (128)
    ) u_clamp_extension (
        .clamp_enable (clamp_enable_extension),
        .data_in      (domain_extension_data),
        .data_out     (extension_data)
    );

    tbu_clamp #(
        .WIDTH (9)
    ) u_clamp_lane0 (
        .clamp_enable (clamp_enable_lane[0]),
        .data_in      ({domain_allocation_grant[0], domain_allocation_pointer[0]}),
        .data_out     ({allocation_grant[0], allocation_pointer[0]})
    );

    tbu_clamp #(
        .WIDTH (9)
    ) u_clamp_lane1 (
        .clamp_enable (clamp_enable_lane[1]),
        .data_in      ({domain_allocation_grant[1], domain_allocation_pointer[1]}),
        .data_out     ({allocation_grant[1], allocation_pointer[1]})
    );

    tbu_clamp #(
        .WIDTH (9)
    ) u_clamp_lane2 (
        .clamp_enable (clamp_enable_lane[2]),
        .data_in      ({domain_allocation_grant[2], domain_allocation_pointer[2]}),
        .data_out     ({allocation_grant[2], allocation_pointer[2]})
    );

    tbu_clamp #(
        .WIDTH (9)
    ) u_clamp_lane3 (
        .clamp_enable (clamp_enable_lane[3]),
        .data_in      ({domain_allocation_grant[3], domain_allocation_pointer[3]}),
        .data_out     ({allocation_grant[3], allocation_pointer[3]})
    );

    tbu_clamp #(
        .WIDTH (6)
    ) u_clamp_control (
        .clamp_enable (clamp_enable_control),
        .data_in      ({domain_allocation_pending, domain_write_blocked, domain_allocation_hold}),
        .data_out     ({allocation_pending, extension_write_blocked, allocation_hold})
    );

    tbu_clamp #(
        .WIDTH (135)
    ) u_clamp_stream (
        .clamp_enable (clamp_enable_stream),
        .data_in      ({domain_staged_ready, domain_busy_raw, domain_beat_valid, domain_beat_last, domain_beat_kind, domain_beat_data}),
        .data_out     ({staged_ready, domain_busy, msaa_beat_valid, msaa_beat_last, msaa_beat_kind, msaa_beat_data})
    );

    // Clamp copies of the beat valid for the write-out words
    logic [3:0] msaa_word_valid;

    tbu_clamp #(
        .WIDTH (4)
    ) u_clamp_select (
        .clamp_enable (clamp_enable_stream),
        .data_in      ({4{domain_beat_valid}}),
        .data_out     (msaa_word_valid)
    );

    // Route staged quads with MSAA off past the domain
    // A quad with MSAA on also takes the bypass while the clamps are closed, which happens only after a power fault, and so does every quad of a tile lost at a fault. The flush then cannot hang, and a lost tile never reaches the domain after power returns.
    logic         bypass_staged;
    logic         bypass_valid;
    logic [127:0] bypass_data;

    assign bypass_staged = staged_valid & (~staged_msaa | staged_lost | clamp_enable_stream) & ~domain_busy & ~closing;
    assign bypass_valid = bypass_staged | closing;
    assign staged_to_domain = staged_valid & staged_msaa & ~staged_lost & staged_ready;
    assign staged_take = staged_to_domain | (bypass_staged & beat_ready);

    // Close a tile whose last quad the fault dropped
    assign closing_taken = closing & beat_ready;
    assign domain_last_taken = msaa_beat_valid & msaa_beat_last & beat_ready;

    always_comb begin
        for (int pixel = 0; pixel < 4; pixel++) begin
            bypass_data[32*pixel +: 32] = staged_quad[pixel][31:0];
        end
    end

    // Write-out
    tbu_writeout u_writeout (
        .clock           (gclk),
        .flush_clock     (writeout_clock),
        .reset_n         (core_reset_n),
        .tile_start      (tile_end_taken),
        .tile_base       (set_base),
        .msaa_valid      (msaa_beat_valid),
        .msaa_word_valid (msaa_word_valid),
        .msaa_data       (msaa_beat_data),
        .msaa_kind       (msaa_beat_kind),
        .msaa_last       (msaa_beat_last),
        .bypass_valid    (bypass_valid),
        .bypass_data     (bypass_data),
        .bypass_kind     ({2'b0, ~staged_msaa & ~closing}),
        .bypass_last     (staged_last | closing),
        .beat_ready      (beat_ready),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_data        (out_data),
        .out_address     (out_address),
        .out_kind        (out_kind),
        .out_last        (out_last)
    );

    // Scan chains are stitched after placement
    assign scan_out = 16'b0;

endmodule
