`verilator_config

// The bench's package holds state, which the SAIF would give as a second
// top scope, and the benches' own signals are no part of the design.
tracing_off -file "*_pkg.sv"
tracing_off -scope "idle_power_load.bench" -levels 1
tracing_off -scope "idle_power_tb" -levels 1
