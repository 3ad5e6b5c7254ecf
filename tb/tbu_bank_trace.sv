// Bank access trace

package tbu_bank_trace_pkg;

  typedef struct {
    realtime at;
    bit [3:0] read;
    bit [3:0] write;
    bit [3:0][7:0] address;
  } bank_access_t;

  // Filled only in a build that binds tests/latency/bank_probe.sv into the design
  bit attached = 1'b0;
  bit recording = 1'b0;
  int writes = 0;
  bank_access_t accesses[$];

endpackage
