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
# skew across the cluster rose from 82.6 to 109.5 ps. The branch that arrives
# early gets delay buffers at the dec_clk port, as in the clock tree stage,
# now measured on the routed parasitics. A net that a buffer splits loses its
# extracted parasitics and counts as a wire without load, which holds here,
# since the buffers stand by the port.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_tile"} {
    lappend tiles $inst
  }
}
lassign [tile_insertion slow] tile_early tile_late
set tile_mean [expr {($tile_early + $tile_late) / 2}]
proc arrival_difference {} {
  set tile_pins {}
  foreach tile $::tiles {
    lappend tile_pins [get_pins [$tile getName]/$::tile_clock_pin]
  }
  set top [mean [dict get [clock_arrivals [top_register_pins dec_clk]] slow]]
  set tile [expr {[mean [dict get [clock_arrivals $tile_pins] slow]] + $::tile_mean}]
  return [expr {$top - $tile}]
}
proc tile_lead {} {
  return [expr {-[arrival_difference]}]
}
set clock_port_net [[$block findBTerm dec_clk] getNet]
set tile_root [$block findInst tile_clock_root]
if {$tile_root eq "NULL"} {
  error "no tile_clock_root on the dec_clk port"
}
set top_roots {}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm getInst] ne $tile_root} {
    lappend top_roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
set port_box [[lindex [[$block findBTerm dec_clk] getBPins] 0] getBBox]
set root_location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMax]) / $dbu + 2}]]

# Each step is one delay buffer in front of the given pins, as in the clock
# tree stage.
proc delay_to_target {prefix loads location measure} {
  set remaining [{*}$measure]
  set step 0.0
  set count 0
  puts [format "%s: %.1f ps short at SS" $prefix $remaining]
  while {$remaining > $::delay_tolerance && ($count < 2 || $remaining > $step / 2) && $count < 10} {
    insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $loads] -location $location \
      -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net
    incr count
    set next [{*}$measure]
    set step [expr {$remaining - $next}]
    set remaining $next
    puts [format "%s: %d delay buffers, %.1f ps short at SS" $prefix $count $remaining]
  }
  return $count
}
set before [arrival_difference]
if {$before > 0} {
  set aligned [delay_to_target eco_tile_delay [list [$tile_root getName]/A] $root_location {arrival_difference}]
} else {
  set aligned [delay_to_target eco_top_delay $top_roots $root_location {tile_lead}]
}
set after [arrival_difference]
puts [format "eco: top mean minus tile mean %.1f ps at SS before, %.1f after, %d delay buffers" $before $after $aligned]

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
puts $report [format "top mean minus tile mean %.1f ps at SS before the ECO, %.1f after its delay buffers (%d)" $before $after $aligned]
close $report
