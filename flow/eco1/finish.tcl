source $::env(SETTINGS)
set corners $repair_corners
source flow/eco1/load.tcl
source flow/common/corner_report.tcl
source flow/ldpc_cluster/clock_report.tcl
set build $::env(BUILD_DIR)
read_macro_views
read_eco_design $build/3_hold.odb $build/3_hold.spef

# FILL
# The filler taken out in the edit stage goes back into every gap, with the
# new cells' supply pins joined to the grid.
filler_placement $fill_cells
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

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
extract_corners $build/final.spef
corner_report $build final
cluster_clock_report $build final
