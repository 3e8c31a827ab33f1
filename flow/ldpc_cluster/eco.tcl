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
# buffer of its own beside it.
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
  insert_buffer -buffer_cell $clock_buffer -load_pins [list $pin] \
    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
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

# LEGALIZATION
# Cells that the ECO left alone are locked, so that only new and resized
# cells move. Those keep the cell padding of the earlier stages while they
# are legalized, as in the tile's ECO. With the padding on every cell, the
# check after legalization failed on six swapped tile gates (DPL-0011), so it
# is kept on the moving cells alone.
set locked {}
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed]} {
    continue
  }
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend movable [sta::find_instance $name]
  }
}
set_placement_padding -instances $movable -left $cell_padding -right $cell_padding
detailed_placement
set_placement_padding -instances $movable -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Every net on a new, resized or moved cell is counted, and then every net of
# the block loses its wiring and is routed again from its guides. The router
# had stopped twice when only the changed nets were routed again: in its
# third pass, on a pin of a cell that the ECO had not touched (DRT-1231, no
# access point; runs 014 and 015, first on a flop's SE pin, then, with that
# flop's nets routed again too, on another flop's D pin). Nets that are not
# dirty keep the guides of the route stage.
set changed_cells 0
set added_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    incr added_cells
  } elseif {[dict get $start_masters $name] eq [[$inst getMaster] getName]
      && [dict get $start_locations $name] eq [$inst getLocation]} {
    continue
  } else {
    incr changed_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set changed_nets [dict size $touched]
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $added_cells cells added, $changed_cells resized or moved, $changed_nets nets on changed cells, $rerouted nets routed again"

# ROUTING
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
global_connect
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "unrouted nets after the ECO route"
}
check_antennas -report_file $build/reports/eco_antennas.txt

# The database is written before extraction, which drops the router's
# patches from the session.
write_db $build/6_eco.odb

# REPORT
set markers 0
if {[file exists $build/reports/eco_drc.rpt]} {
  set drc [open $build/reports/eco_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
extract_corners $build/6_eco.spef
corner_report $build eco
cluster_clock_report $build eco
set report [open $build/reports/eco.txt a]
puts $report [format "\ntop mean minus tile mean %.1f ps at SS before the ECO, %.1f after its delay buffers (%d)" $before $after $aligned]
puts $report "cells added $added_cells, resized or moved $changed_cells, nets on changed cells $changed_nets, nets routed again $rerouted"
puts $report "router DRC markers $markers"
close $report
puts "router DRC markers $markers"
