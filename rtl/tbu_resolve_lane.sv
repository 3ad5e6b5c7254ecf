// Resolve lane

module tbu_resolve_lane (
    input  logic [3:0][31:0] colors,
    input  logic [7:0]       samples,
    output logic [31:0]      average
);

    // Average each channel over the four samples
    logic [3:0][31:0] sample_color;
    logic [9:0]       sum;

    always_comb begin
        for (int sample = 0; sample < 4; sample++) begin
            sample_color[sample] = colors[samples[2*sample +: 2]];
        end
        for (int channel = 0; channel < 4; channel++) begin
            sum = 10'd2;
            for (int sample = 0; sample < 4; sample++) begin
                sum = sum + {2'b0, sample_color[sample][8*channel +: 8]};
            end
            average[8*channel +: 8] = sum[9:2];
        end
    end

endmodule
