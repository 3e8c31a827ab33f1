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
# moved at both. Hold is repaired at every endpoint, shift paths included,
# and slew on the nets that the ECO changed. Released nets that the ECO did
# not change are not touched.
set list [open $build/eco_nets.txt r]
set changed_names [dict create]
foreach name [split [string trim [read $list]] \n] {
  dict set changed_names $name 1
}
close $list
set frozen_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_names [$net getName]]} continue
  $net setDoNotTouch 1
  incr frozen_nets
}
puts "eco_hold: $frozen_nets released nets kept as they are"
unset_case_analysis [get_ports $scan_enable_port]
foreach corner [sta::scenes] {
  puts [format "eco_hold: %s hold wns %.1f ps before the repair" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports $scan_enable_port]

# repair_design builds each net's tree from the global route, and stopped on
# a net of the edit stage whose route tree reached one of its two pins
# (RSZ-0074), so it runs only where the extracted wires break a slew or
# capacitance limit. OpenSTA's fanout count crashes in this session.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco_hold: $electrical slew and capacitance violations on the extracted wires"
if {$electrical} {
  repair_design -slew_margin 10
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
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
# Only when the repair changed something; otherwise the routed database and
# its parasitics go on as they are.
set names {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]} continue
  if {[dict exists $start_masters $name]} { incr resized }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
  }
}
if {[llength $names]} {
  lassign [eco_reroute eco_hold [lsort -unique $names]] changed at_risk rerouted markers
} else {
  lassign {0 0 0 0} changed at_risk rerouted markers
}
write_db $build/3_hold.odb

# REPORT
extract_corners $build/3_hold.spef
corner_report $build eco_hold
cluster_clock_report $build eco_hold
set report [open $build/reports/eco_hold.txt a]
puts $report "cells added $added, resized $resized, changed nets $changed, nets for pins at risk $at_risk, wired nets routed again $rerouted"
puts $report "router DRC markers $markers"
close $report
