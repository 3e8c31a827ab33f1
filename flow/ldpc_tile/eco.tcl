source $::env(SETTINGS)
set corners $repair_corners
source flow/common/load.tcl
source flow/common/corner_report.tcl
source flow/common/eco_pins.tcl
set build $::env(BUILD_DIR)
set ::clock_tree_built 1
read_design $build/6_route.odb
foreach corner $corners {
  read_spef -corner $corner $build/6_route.spef
}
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

# SCAN FLOP SIZING
# A scan flop whose output slew is over 150 ps and whose worst setup slack is
# under 20 ps is moved to SDFHx2, which keeps the pins of SDFHx1. The swap is made by name, because SDF* stays
# on the dont-use list, where it keeps repair from inserting scan flops.
sta::find_timing
set resized {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} {
    continue
  }
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set slew [get_property $output slew_max]
  if {$slew > 150 && [get_property $output slack_max] < 20} {
    replace_cell [get_cells [$inst getName]] SDFHx2_ASAP7_75t_R
    lappend resized [$inst getName]
  }
}
puts "eco: [llength $resized] scan flops resized to SDFHx2"

# SLEW AND SETUP
# repair_design only touches nets over a limit, here the scan_en branches
# whose last SE pins were over the 320 ps slew limit.
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin -verbose

# HOLD
# Hold is repaired to 15 ps here, above the flow's 10 ps. Sign-off read the
# routed tile 2.4 ps worse at FF than the flow, and the cluster's flat timing
# reads hold inside a block another 4 to 6 ps worse than the block alone.
set eco_hold_margin 15           ;# ps
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# LEGALIZATION
# Cells that the ECO left alone are locked, so that only new and resized
# cells move. Those are kept one site clear of their neighbours, to give the
# router room at pins next to them.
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
set_placement_padding -instances $movable -left 1 -right 1
detailed_placement
set_placement_padding -instances $movable -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Every net on a new, resized or moved cell loses its old wiring and is routed
# again.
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

# Nets whose old wiring the router would take for a connection to a pin
# without reaching one of its access points (flow/common/eco_pins.tcl) are
# routed again too.
set at_risk [eco_pins_at_risk $block]
dict for {name net} $at_risk {
  dict set touched $name $net
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $added_cells cells added, $changed_cells resized or moved"
puts "eco: [dict size $touched] nets rerouted, $changed_nets of them on changed cells"

# ROUTING
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "unrouted nets after the ECO route"
}
check_antennas -report_file $build/reports/eco_antennas.txt

# FILL
# Plain fill cells only, because decap cells placed after routing can break
# spacing to the wires above them.
filler_placement $fill_cells
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches from the session.
write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v

# REPORT
set markers 0
if {[file exists $build/reports/eco_drc.rpt]} {
  set drc [open $build/reports/eco_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
extract_corners $build/final.spef
corner_report $build final
set report [open $build/reports/final.txt a]
puts $report "\nscan flops resized [llength $resized]: [join $resized { }]"
puts $report "cells added $added_cells, resized or moved $changed_cells"
puts $report "nets rerouted [dict size $touched], $changed_nets of them on changed cells, [dict size $at_risk] for pins at risk"
puts $report "router DRC markers $markers"
close $report
puts "router DRC markers $markers"
