`verilator_config

// The activity build's own configuration keeps the bench out of the trace by
// the pattern "tb/*", which the patched copy's bench, under build/eco1/src/tb,
// does not match. Traced, the bench stops Verilator 5.046 with an internal
// error in its V3Localize pass, as the release bench did before that pattern.
// This file goes into every netlist bench build of the ECO'd cluster, where
// it changes only what the activity build traces.
tracing_off -file "*/src/tb/*"
