// Bank access probe

module tbu_bank_probe (
    input logic            clock,
    input logic [3:0]      enable,
    input logic [3:0]      write_enable,
    input logic [3:0][7:0] address
);
  import tbu_bank_trace_pkg::*;

  initial attached = 1'b1;

  // Log each macro access at the edge that performs it
  always @(posedge clock) begin
    bank_access_t access;
    if (recording && enable != 4'b0) begin
      access.at = $realtime;
      access.read = enable & ~write_enable;
      access.write = enable & write_enable;
      access.address = address;
      accesses.push_back(access);
      if (access.write != 4'b0)
        writes++;
    end
  end

endmodule

bind tbu tbu_bank_probe u_bank_probe (
    .clock        (merge_clock[0]),
    .enable       (macro_enable),
    .write_enable (macro_write_enable),
    .address      (macro_address)
);
