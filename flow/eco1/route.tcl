source $::env(SETTINGS)
set corners $repair_corners
source flow/eco1/load.tcl
source flow/common/corner_report.tcl
source flow/ldpc_cluster/clock_report.tcl
source flow/eco1/reroute.tcl
set build $::env(BUILD_DIR)
set released $::env(RELEASED_DIR)
read_macro_views
read_eco_design $build/1_edit.odb $released/final.spef
set block [ord::get_db_block]

# ROUTING
# The nets that the edit stage changed or added, by the flow's ECO rule.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental
set list [open $build/eco_nets.txt r]
set names [split [string trim [read $list]] \n]
close $list
lassign [eco_reroute eco_route $names] changed at_risk rerouted markers

# The database is written before extraction, which drops the router's
# patches from the session.
write_db $build/2_route.odb

# REPORT
extract_corners $build/2_route.spef
corner_report $build eco_route
cluster_clock_report $build eco_route
set report [open $build/reports/eco_route.txt a]
puts $report "changed nets $changed, nets for pins at risk $at_risk, wired nets routed again $rerouted"
puts $report "router DRC markers $markers"
close $report
puts "router DRC markers $markers"
