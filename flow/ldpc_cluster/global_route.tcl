source $::env(SETTINGS)
set corners $repair_corners
source flow/common/load.tcl
source flow/common/corner_report.tcl
source flow/ldpc_cluster/macros.tcl
source flow/ldpc_cluster/clock_report.tcl
set build $::env(BUILD_DIR)
set ::clock_tree_built 1
read_macro_views
read_design $build/5_cts.odb

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_placement_padding -global -left $cell_padding -right $cell_padding

# GLOBAL ROUTE
# Without -allow_congestion the router stops with an error on any overflow.
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR
# Only the cells that repair adds or moves are legalized and routed again.
# The scan_en case is lifted for slew and hold, as in the clock tree stage.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin -verbose
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports $scan_enable_port]
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
global_connect

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this check can find
# nothing. It stays in the flow to show that, and for a kit that has them.
check_antennas -report_file $build/reports/grt_antennas.txt

estimate_parasitics -global_routing
write_db $build/6_1_grt.odb
corner_report $build grt
cluster_clock_report $build grt
