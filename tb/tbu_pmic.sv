// VDD_MSAA supply model

module tbu_pmic (
    input  logic        request,
    input  int unsigned rise_delay_ps,
    input  int unsigned fall_delay_ps,
    input  logic        dropout,
    input  logic        force_good,
    input  logic        handshake,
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

      // Leave good to the handshake processes in handshake mode
      if (handshake !== 1'b1) begin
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
  end

  // Handshake mode

  int unsigned request_falls = 0;
  logic rail_failed = 1'b0;

  // Count the falls of the request
  initial begin
    forever begin
      @(negedge request);
      request_falls++;
    end
  end

  // Fail the rail at a dropout and keep it off until the request has fallen
  initial begin
    int unsigned falls_at_failure;
    forever begin
      @(posedge dropout);
      if (handshake === 1'b1) begin
        rail_failed = 1'b1;
        good = 1'b0;
        falls_at_failure = request_falls;
        wait (dropout !== 1'b1 && (request !== 1'b1 || request_falls != falls_at_failure));
        rail_failed = 1'b0;
      end
    end
  end

  // Answer each rise and each fall of the request in turn
  // A rise that the request takes back before the rail is up gets no good. Every fall
  // gets good low after the fall delay, even when the request has risen again by then.
  // The loop starts at the rise of handshake, so that a random start value cannot run it.
  initial begin
    int unsigned falls_at_rise;
    @(posedge handshake);
    forever begin
      wait (handshake === 1'b1 && request === 1'b1 && rail_failed !== 1'b1 && dropout !== 1'b1);
      falls_at_rise = request_falls;
      #(rise_delay_ps / 1000.0);
      if (request_falls == falls_at_rise && rail_failed !== 1'b1 && dropout !== 1'b1)
        good = 1'b1;
      wait (request_falls != falls_at_rise);
      #(fall_delay_ps / 1000.0);
      good = 1'b0;
    end
  end

endmodule
