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
# early gets delay buffers at the dec_clk port, now measured on the routed
# parasitics. A net that a buffer splits loses its extracted parasitics and
# counts as a wire without load, which holds here, since the buffers stand
# by the port.
#
# The skew across the cluster is that of the top's registers alone as long
# as every tile register lies inside the top's range, since the top's span
# (96.1 ps at SS in run 017) is wider than the tiles' (68.1 ps, flat). Runs
# 016 and 017 lined up the means instead, and the top's range is lopsided
# (37 ps below its mean, 59 ps above), so the earliest tile registers came
# 6.8 ps ahead of the top's earliest and the skew read 102.9 ps. The centre
# of the tiles' range, each tile's clock pin plus the earliest and latest
# insertion of its view, is therefore put on the centre of the top's range.
# Buffers are added while the next one brings the centres closer, coarse
# delay buffers first and then one clock buffer, whose step is shorter.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_tile"} {
    lappend tiles $inst
  }
}
lassign [tile_insertion slow] tile_early tile_late
proc centre_difference {} {
  set tile_pins {}
  foreach tile $::tiles {
    lappend tile_pins [get_pins [$tile getName]/$::tile_clock_pin]
  }
  set top [dict get [clock_arrivals [top_register_pins dec_clk]] slow]
  set pins [dict get [clock_arrivals $tile_pins] slow]
  set top_centre [expr {([tcl::mathfunc::min {*}$top] + [tcl::mathfunc::max {*}$top]) / 2}]
  set tile_centre [expr {([tcl::mathfunc::min {*}$pins] + $::tile_early + [tcl::mathfunc::max {*}$pins] + $::tile_late) / 2}]
  return [expr {$top_centre - $tile_centre}]
}
proc tile_lead {} {
  return [expr {-[centre_difference]}]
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

# Each step is one buffer in front of the given pins. A step is taken while
# the shortfall is over half the last step (at first the nominal delay step),
# so the loop ends within half a step of the target. The last insertion's
# loads are the new buffer's, so the next step goes in front of it.
proc delay_to_centre {prefix loads location measure cell step} {
  set remaining [{*}$measure]
  set count 0
  puts [format "%s: %.1f ps short at SS" $prefix $remaining]
  while {$remaining > $step / 2 && $count < 10} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location $location \
      -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net
    incr count
    set next [{*}$measure]
    set step [expr {$remaining - $next}]
    set remaining $next
    puts [format "%s: %d buffers of %s, %.1f ps short at SS" $prefix $count $cell $remaining]
  }
  return $count
}
set before [centre_difference]
if {$before > 0} {
  set branch eco_tile_delay
  set loads [list [$tile_root getName]/A]
  set measure centre_difference
} else {
  set branch eco_top_delay
  set loads $top_roots
  set measure tile_lead
}
set aligned [delay_to_centre $branch $loads $root_location $measure $delay_buffer $delay_step]

# The fine step: one clock buffer, kept only if it brings the centres
# closer. Otherwise its loads go back to its input net and it is removed.
set remaining [{*}$measure]
if {$remaining > 0} {
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $loads] -location $root_location \
    -buffer_name ${branch}_fine -net_name ${branch}_fine_net
  set next [{*}$measure]
  if {abs($next) < $remaining} {
    incr aligned
    puts [format "%s_fine: one %s, %.1f ps short at SS" $branch $clock_buffer $next]
  } else {
    set fine [$block findInst ${branch}_fine]
    set input [[$fine findITerm A] getNet]
    set output [[$fine findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $fine} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $fine
    odb::dbNet_destroy $output
    puts [format "%s_fine: one %s would leave %.1f ps, not kept" $branch $clock_buffer $next]
  }
}
set after [centre_difference]
puts [format "eco: centre of the top's register range minus the tiles' %.1f ps at SS before, %.1f after, %d buffers" $before $after $aligned]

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
