source $::env(SETTINGS)
set corners $repair_corners
source flow/common/load.tcl
source flow/common/corner_report.tcl
source flow/ldpc_cluster/macros.tcl
source flow/ldpc_cluster/clock_report.tcl
set build $::env(BUILD_DIR)
set ::clock_tree_built 1
read_macro_views
read_design $build/6_eco.odb
foreach corner $corners {
  read_spef -corner $corner $build/6_eco.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# STARTING POINT
set start_masters [dict create]
set start_locations [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_locations [$inst getName] [$inst getLocation]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# TILE ALIGNMENT
# On the parasitics of the ECO's route (see flow/ldpc_cluster/tile_alignment.tcl).
set dbu [$block getDbUnitsPerMicron]
source flow/ldpc_cluster/tile_alignment.tcl
lassign [align_tiles eco_hold] before after aligned

# EARLY GATE GROUP
# A top gate group that comes out ahead of every other register is delayed
# (see flow/ldpc_cluster/gate_alignment.tcl), and the tiles are lined up
# again on the top's new range.
source flow/ldpc_cluster/gate_alignment.tcl
set gate_delays [delay_early_gates eco_hold_gate_delay]
lassign [align_tiles eco_hold_again] again_before after again_aligned
incr aligned $again_aligned

# SLEW
# On the parasitics of the ECO's route (see flow/ldpc_cluster/routed_slew.tcl).
source flow/ldpc_cluster/routed_slew.tcl
lassign [repair_routed_slew eco_hold_slew] slew_resized slew_buffers

# HOLD
# The first ECO repairs hold before its route, when the nets that its clock
# buffers split have no parasitics and count as wires without load. Their
# real wires make those sinks' clocks later, so hold is repaired once more
# here on the parasitics extracted after the ECO's route, with the scan_en
# case lifted as there.
unset_case_analysis [get_ports $scan_enable_port]
foreach corner [sta::scenes] {
  puts [format "eco_hold: %s hold wns %.1f ps before the repair" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports $scan_enable_port]

set eco_stage eco_hold
source flow/ldpc_cluster/eco_route.tcl
set report [open $build/reports/eco_hold.txt a]
puts $report [format "centre of the top's register range minus the tiles' %.1f ps at SS before the hold stage, %.1f after its buffers (%d)" $before $after $aligned]
puts $report "delay buffers in front of an early top gate group: $gate_delays"
puts $report "buffers resized for slew on the routed wires $slew_resized, clock buffers for slow sinks $slew_buffers"
close $report
