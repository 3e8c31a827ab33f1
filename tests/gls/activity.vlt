`verilator_config

// Only the design is traced. With the bench traced too, Verilator 5.046 stops
// on the cluster netlist with an internal error in its V3Localize pass.
tracing_off -file "tb/*"

// The cluster's core, one level below the bench's instance, is kept apart
// from its wrapper, so that its own nets and cells are traced
// (tests/gls/activity_wrapper.py).
no_inline -module "ldpc_cluster_core"
