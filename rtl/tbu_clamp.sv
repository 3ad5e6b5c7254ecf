// Domain output clamp

module tbu_clamp #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] CLAMP_VALUE = '0
) (
    input  logic             clamp_enable,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic clamp_open;

    assign clamp_open = ~clamp_enable;

    // Place one gate per bit
    for (genvar index = 0; index < WIDTH; index++) begin : clamp_bit
        if (CLAMP_VALUE[index]) begin : high
            OR2x2_ASAP7_75t_R u_gate (
                .A (data_in[index]),
                .B (clamp_enable),
                .Y (data_out[index])
            );
        end else begin : low
            AND2x2_ASAP7_75t_R u_gate (
                .A (data_in[index]),
                .B (clamp_open),
                .Y (data_out[index])
            );
        end
    end

endmodule
