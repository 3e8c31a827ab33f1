`verilator_config

// Only the design is traced. With the bench traced too, Verilator 5.046 stops
// on the cluster netlist with an internal error in its V3Localize pass.
tracing_off -file "tb/*"
