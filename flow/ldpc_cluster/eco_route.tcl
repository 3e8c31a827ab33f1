source flow/common/eco_pins.tcl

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
# Every net on a new, resized or moved cell loses its wiring and is routed
# again, and so does every net whose old wiring the router would take for a
# connection to a pin without reaching one of its access points
# (flow/common/eco_pins.tcl).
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
set at_risk [eco_pins_at_risk $block]
dict for {name net} $at_risk {
  dict set touched $name $net
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "$eco_stage: $added_cells cells added, $changed_cells resized or moved, $changed_nets nets on changed cells, [dict size $at_risk] nets for pins at risk, $rerouted nets routed again"

# ROUTING
global_route -end_incremental -congestion_report_file $build/reports/congestion_$eco_stage.rpt
global_connect
detailed_route -output_drc $build/reports/${eco_stage}_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "unrouted nets after the ECO route"
}
check_antennas -report_file $build/reports/${eco_stage}_antennas.txt

# The database is written before extraction, which drops the router's
# patches from the session.
write_db $build/6_$eco_stage.odb

# REPORT
set markers 0
if {[file exists $build/reports/${eco_stage}_drc.rpt]} {
  set drc [open $build/reports/${eco_stage}_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
extract_corners $build/6_$eco_stage.spef
corner_report $build $eco_stage
cluster_clock_report $build $eco_stage
set report [open $build/reports/$eco_stage.txt a]
puts $report "cells added $added_cells, resized or moved $changed_cells, nets on changed cells $changed_nets, nets for pins at risk [dict size $at_risk], nets routed again $rerouted"
puts $report "router DRC markers $markers"
close $report
puts "router DRC markers $markers"
