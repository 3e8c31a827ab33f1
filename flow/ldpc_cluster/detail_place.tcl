source $::env(SETTINGS)
source flow/common/load.tcl
source flow/common/report.tcl
set build $::env(BUILD_DIR)
foreach lib $macro_libs {
  read_liberty $lib
}
read_design $build/4_1_global.odb

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_placement_padding -global -left $cell_padding -right $cell_padding

# REPAIR AND LEGALIZATION
# The SDC holds scan_en at 0, and repair leaves a constant net alone. The
# case is lifted for the repair of slew, capacitance and fanout, so that the
# scan enable gets its buffers, and set again for timing. Legalization moves
# some cells tens of microns, so repair runs once more on the legal placement.
buffer_ports
foreach pass {global legal} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design
  set_case_analysis 0 [get_ports $scan_enable_port]
  detailed_placement
}
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

write_db $build/4_place.odb
write_def $build/4_place.def
stage_report $build place

# CONGESTION
# A global route of the placed database, for its report only.
sta::redirect_string_begin
global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations \
  -congestion_report_file $build/reports/place_congestion.rpt
set route_log [sta::redirect_string_end]
set report [open $build/reports/place.txt a]
puts $report "\n[string range $route_log [string first "Final congestion report" $route_log] end]"
close $report
