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

# CHANGED NETS
# Every net that the ECO changed still has a driver and a load, so that no
# released cell was left without a load when its pins moved.
set list [open $build/eco_nets.txt r]
set open_nets {}
foreach name [split [string trim [read $list]] \n] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} continue
  set drivers [llength [$net getBTerms]]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers == 0 || $loads == 0} {
    lappend open_nets "$name ($drivers drivers, $loads loads)"
  }
}
close $list
if {[llength $open_nets]} {
  error "finish: changed nets without a driver or a load: [join $open_nets {, }]"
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
