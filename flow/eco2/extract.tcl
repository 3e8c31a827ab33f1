# ECO 2, extract: the routed database as the final one, its netlist and
# parasitics, and the report at every corner (timing, clock insertion and
# the tile clock pins' arrivals, flow/ldpc_cluster/clock_report.tcl).
source $::env(SETTINGS)
set corners $repair_corners
source flow/eco1/load.tcl
source flow/common/corner_report.tcl
source flow/ldpc_cluster/clock_report.tcl
set build $::env(BUILD_DIR)
read_macro_views
read_db $build/1_route.odb
set_dont_use $dont_use_cells

# OUTPUTS
write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v

# REPORT
# The constraints are read after the extracted parasitics.
extract_corners $build/final.spef
set ::clock_tree_built 1
read_constraints $constraints
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
corner_report $build final
cluster_clock_report $build final
