// Core reset synchronizer

module tbu_reset_sync (
    input  logic clock,
    input  logic reset_n_in,
    input  logic scan_mode,
    output logic reset_n_out
);

    logic first_stage_n;
    logic second_stage_q_n;
    logic synchronized_n;

    // Assert at once, release after two edges
    // The first stage is set while in reset, so its QN already reads as an active-low reset.
    DFFASRHQNx1_ASAP7_75t_R u_first_stage (
        .CLK    (clock),
        .D      (1'b0),
        .RESETN (1'b1),
        .SETN   (reset_n_in),
        .QN     (first_stage_n)
    );

    DFFASRHQNx1_ASAP7_75t_R u_second_stage (
        .CLK    (clock),
        .D      (first_stage_n),
        .RESETN (reset_n_in),
        .SETN   (1'b1),
        .QN     (second_stage_q_n)
    );

    assign synchronized_n = ~second_stage_q_n;

    // Bypass in test mode
    assign reset_n_out = scan_mode ? reset_n_in : synchronized_n;

endmodule
