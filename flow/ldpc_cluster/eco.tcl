source $::env(SETTINGS)
set corners $repair_corners
source flow/common/load.tcl
source flow/common/corner_report.tcl
source flow/ldpc_cluster/macros.tcl
source flow/ldpc_cluster/clock_report.tcl
set build $::env(BUILD_DIR)
set ::clock_tree_built 1
read_macro_views
read_design $build/6_route.odb
foreach corner $corners {
  read_spef -corner $corner $build/6_route.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# CLOCK SLEW
# Sign-off holds every clock sink to 60 ps of slew at TT. After the route of
# run 013, 19 sinks were over it: the eight tile clock pins (108 ps at SS),
# each driven by its gate alone, and eleven registers at the far ends of
# four leaf nets of the register tree (82 to 128 ps at SS, where TT read
# almost the same, since the wire sets these slews). The tile gates are
# swapped for a stronger gate of the same pins, by name, because ICG* stays
# on the dont-use list. Each sink still over the target then gets a clock
# buffer of its own, halfway along the wire from its driver. A buffer beside
# the sink, as first tried, added the whole wire's delay to the buffer's and
# put these sinks up to 60 ps behind the rest of the top (skew across the
# cluster 121.5 ps at SS, hold -20.5 ps at FF on 14 shift paths into them).
# Halfway, each half of the wire has a quarter of its delay.
set clock_slew_target 50         ;# ps at SS
set tile_gate_cell ICGx3_ASAP7_75t_R
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ldpc_tile"} continue
  set gate [[[[$inst findITerm $tile_clock_pin] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]/$tile_clock_pin is not driven by a clock gate"
  }
  replace_cell [get_cells [$gate getName]] $tile_gate_cell
  incr swapped
}
sta::find_timing
set sinks [sta::all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_tile"} {
    lappend sinks [get_pins [$inst getName]/$tile_clock_pin]
  }
}
set slow_sinks {}
foreach pin $sinks {
  if {[get_property $pin slew_max] > $clock_slew_target} {
    lappend slow_sinks $pin
  }
}
set sink_buffers 0
foreach pin $slow_sinks {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set driver_box [[[$iterm getNet] getFirstOutput] getBBox]
  set x [expr {([$box xCenter] + [$driver_box xCenter]) / 2.0 / $dbu}]
  set y [expr {([$box yCenter] + [$driver_box yCenter]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $clock_buffer -load_pins [list $pin] -location [list $x $y] \
    -buffer_name eco_sink_buffer_$sink_buffers -net_name eco_sink_buffer_${sink_buffers}_net
  incr sink_buffers
}
puts "eco: $swapped tile gates swapped for $tile_gate_cell, $sink_buffers clock sinks over $clock_slew_target ps at SS buffered"

# TILE ALIGNMENT
# The tree was lined up with placement and global-route estimates. With the
# extracted parasitics the top's long clock wires are faster than estimated:
# in run 013 the top's mean arrival at SS came 35 ps ahead of the tiles'
# after routing, where it had been 6.8 ps behind at global route, and the
# skew across the cluster rose from 82.6 to 109.5 ps. The tiles are lined up
# again here on the routed parasitics, and once more in the hold stage on the
# parasitics of this stage's route (see flow/ldpc_cluster/tile_alignment.tcl).
source flow/ldpc_cluster/tile_alignment.tcl
lassign [align_tiles eco] before after aligned

# SLEW, SETUP AND HOLD
# On the routed parasitics, with the margins of the earlier stages. The
# scan_en case is lifted for slew and hold, as there, so that the scan
# enable and the shift paths are repaired too. After the route of run 013 one
# output buffer's input was over the slew limit in sign-off (0.378 ns against
# 0.32 ns); repair_design touches only nets over a limit.
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin -verbose
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports $scan_enable_port]

set eco_stage eco
source flow/ldpc_cluster/eco_route.tcl
set report [open $build/reports/eco.txt a]
puts $report [format "centre of the top's register range minus the tiles' %.1f ps at SS before the ECO, %.1f after its buffers (%d)" $before $after $aligned]
close $report
