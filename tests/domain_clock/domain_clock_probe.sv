// Domain clock probe

module tbu_domain_clock_probe (
    input logic clock
);
  import tbu_domain_clock_pkg::*;

  initial attached = 1'b1;

  // Count the edges that leave u_gate_msaa
  always @(posedge clock)
    edges++;

endmodule

bind tbu tbu_domain_clock_probe u_domain_clock_probe (
    .clock (msaa_clock)
);
