source $::env(SETTINGS)
set corners $repair_corners
source flow/eco1/load.tcl
source flow/common/corner_report.tcl
source flow/ldpc_cluster/clock_report.tcl
source flow/eco1/reroute.tcl
set build $::env(BUILD_DIR)
read_macro_views
read_eco_design $build/2_route.odb $build/2_route.spef
set block [ord::get_db_block]

# STARTING POINT
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# HOLD AND SLEW ON THE EXTRACTED WIRES
# The new registers share leaf nets with released ones, so capture clocks
# moved at both, and hold is repaired at every endpoint, shift paths
# included. Released cells keep their size.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]] || [string match *iteration_count* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
unset_case_analysis [get_ports $scan_enable_port]
foreach corner [sta::scenes] {
  puts [format "eco_hold: %s hold wns %.1f ps before the repair" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports $scan_enable_port]
repair_design -slew_margin 10
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# LEGALIZATION
set movable {}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  if {[dict exists $start_masters [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend movable [sta::find_instance [$inst getName]]
  }
}
set added [llength $movable]
if {$added} {
  set_placement_padding -instances $movable -left $cell_padding -right $cell_padding
  detailed_placement
  set_placement_padding -instances $movable -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
set names {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
  }
}
lassign [eco_reroute eco_hold [lsort -unique $names]] changed at_risk rerouted markers
write_db $build/3_hold.odb

# REPORT
extract_corners $build/3_hold.spef
corner_report $build eco_hold
cluster_clock_report $build eco_hold
set report [open $build/reports/eco_hold.txt a]
puts $report "cells added $added, changed nets $changed, nets for pins at risk $at_risk, wired nets routed again $rerouted"
puts $report "router DRC markers $markers"
close $report
