// Synchronizer model with late bits

module tbu_sync #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clock,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] first_stage;
    logic [WIDTH-1:0] second_stage;
    logic [WIDTH-1:0] settled;
    logic [WIDTH-1:0] latest;
    logic [WIDTH-1:0] late_choice;
    logic [WIDTH-1:0] late;
    logic [WIDTH-1:0] taken;
    realtime          change_time;
    bit               fresh;
    int unsigned      random_state;
    int unsigned      late_percent;
    longint           changes;
    longint           wide_changes;
    longint           late_bits;
    longint           mixed_samples;

    // Draw the next number of this instance
    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // Seed from the run's seed and the instance name
    initial begin
        string name;
        int unsigned seed;
        name = $sformatf("%m");
        seed = 1;
        late_percent = 50;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("late_percent=%d", late_percent));
        random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
        for (int index = 0; index < name.len(); index++) begin
            random_state = (random_state ^ 32'(name[index])) * 32'h0100_0193;
        end
        if (random_state == 0) begin
            random_state = 32'h1234_5678;
        end
        settled = '0;
        latest = '0;
        late_choice = '0;
        change_time = 0;
        fresh = 1'b0;
        changes = 0;
        wide_changes = 0;
        late_bits = 0;
        mixed_samples = 0;
    end

    // Choose the late bits of every input change
    // Only the last change before an edge can be caught late. A bit that changed in an earlier step of the same destination cycle has settled, as the max-delay bound of the crossing guarantees.
    always begin
        @(data_in);
        if ($realtime != change_time) begin
            settled = latest;
        end
        latest = data_in;
        change_time = $realtime;
        fresh = 1'b1;
        for (int index = 0; index < WIDTH; index++) begin
            late_choice[index] = (next_random() % 100) < late_percent;
        end
    end

    // Sample each bit twice, taking the late bits at their old value
    always @(posedge clock) begin
        late = fresh ? (late_choice & (data_in ^ settled)) : '0;
        taken = (data_in & ~late) | (settled & late);
        if (fresh && ((data_in ^ settled) != '0)) begin
            changes++;
            if ($countones(data_in ^ settled) > 1) begin
                wide_changes++;
            end
            late_bits += $countones(late);
            if (late != '0 && late != (data_in ^ settled)) begin
                mixed_samples++;
            end
        end
        fresh = 1'b0;
        if (!reset_n) begin
            first_stage <= RESET_VALUE;
            second_stage <= RESET_VALUE;
        end else begin
            first_stage <= taken;
            second_stage <= first_stage;
        end
    end

    assign data_out = second_stage;

    // Report what the model did
    final begin
        if (WIDTH > 1 && changes > 0) begin
            $display("sync model %m: %0d changes sampled, %0d of several bits, %0d bits late, %0d mixed samples",
                     changes, wide_changes, late_bits, mixed_samples);
        end
    end

endmodule
