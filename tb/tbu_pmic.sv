// VDD_MSAA supply model

module tbu_pmic (
    input  logic        request,
    input  int unsigned rise_delay_ps,
    input  int unsigned fall_delay_ps,
    input  logic        dropout,
    input  logic        force_good,
    output logic        good
);

  int unsigned stable_ps;
  logic settled_request;

  // Follow the request after a delay in each direction
  initial begin
    good = 1'b0;
    stable_ps = 0;
    settled_request = 1'b0;
    forever begin
      #0.1;
      if (request !== settled_request) begin
        settled_request = request;
        stable_ps = 0;
      end else if (stable_ps < 32'hF000_0000) begin
        stable_ps += 100;
      end

      // Supply collapse overrides the request
      if (dropout)
        good = 1'b0;
      else if (force_good)
        good = 1'b1;
      else if (settled_request === 1'b1 && stable_ps >= rise_delay_ps)
        good = 1'b1;
      else if (settled_request !== 1'b1 && stable_ps >= fall_delay_ps)
        good = 1'b0;
    end
  end

endmodule
