source $::env(SETTINGS)
set corners $repair_corners
source flow/eco1/load.tcl
source flow/common/corner_report.tcl
source flow/ldpc_cluster/clock_report.tcl
set build $::env(BUILD_DIR)
read_macro_views
read_db $build/1_edit.odb
set_dont_use $dont_use_cells

# DETAILED ROUTE
# On the global route of the edit stage, which covers the changed nets.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_connect
detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
  write_db $build/eco_route_unrouted.odb
  error "eco_route: unrouted nets after the ECO route"
}
check_antennas -report_file $build/reports/eco_route_antennas.txt
set markers 0
if {[file exists $build/reports/eco_route_drc.rpt]} {
  set drc [open $build/reports/eco_route_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}

# The database is written before extraction, which drops the router's
# patches from the session.
write_db $build/2_route.odb

# REPORT
# The constraints are read after the extracted parasitics.
extract_corners $build/2_route.spef
set ::clock_tree_built 1
read_constraints $constraints
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
corner_report $build eco_route
cluster_clock_report $build eco_route
set report [open $build/reports/eco_route.txt a]
puts $report "router DRC markers $markers"
close $report
puts "router DRC markers $markers"
