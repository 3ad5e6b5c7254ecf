`verilator_config

// Leave the bench untraced
tracing_off -file "tb/*"
tracing_off -file "tests/power/bench_port.sv"

// Trace the netlist's nets and not the inside of its cells
tracing_off -file "*/cells/*"
tracing_off -file "tests/power/flop_models.v"
tracing_off -file "memory/*"
