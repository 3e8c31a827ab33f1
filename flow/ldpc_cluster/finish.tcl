source $::env(SETTINGS)
set corners $repair_corners
source flow/common/load.tcl
source flow/common/corner_report.tcl
source flow/ldpc_cluster/macros.tcl
source flow/ldpc_cluster/clock_report.tcl
set build $::env(BUILD_DIR)
set ::clock_tree_built 1
read_macro_views
read_design $build/6_eco_hold.odb

# FILL
# Plain fill cells only, because decap cells placed after routing can break
# spacing to the wires above them. The grid is fed at the bumps, which are no
# pins of the block, so it is checked without terminals.
filler_placement $fill_cells
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches from the session.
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
extract_corners $build/final.spef
corner_report $build final
cluster_clock_report $build final
