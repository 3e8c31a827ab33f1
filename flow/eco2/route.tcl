# ECO 2, route: the nets that the find stage picked, and the nets whose pins
# an ECO route cannot reach from their old wiring (flow/common/eco_pins.tcl),
# lose their wires and are routed again on ECO 1's final database, with the
# clock tree's neighbour tracks closed to them by blockages
# (flow/eco2/blockages.py). No cell is added, removed, moved or resized, and
# no clock tree net is routed again; the stage stops if either happens.
source $::env(SETTINGS)
set corners $repair_corners
source flow/eco1/load.tcl
source flow/common/eco_pins.tcl
source flow/eco2/digest.tcl
source flow/eco2/fix_wires.tcl
set build $::env(BUILD_DIR)
set start $::env(ECO2_START)
file mkdir $build/reports
read_macro_views
read_db $start
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# STARTING POINT
# Every cell's master, place, orientation and status, and every net's
# routing.
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}
proc net_digests {block} {
  set digests [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set digests [$net getName] [list [$net getSigType] [net_digest $net]]
    }
  }
  return $digests
}
set start_cells [cell_states $block]
set start_nets [net_digests $block]

# NETS
set list [open $build/nets.txt r]
set routed [dict create]
foreach name [split [string trim [read $list]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco2_route: no net $name" }
  if {[$net getSigType] eq "CLOCK"} { error "eco2_route: $name is a clock tree net" }
  dict set routed $name $net
}
close $list
set picked [dict size $routed]
set at_risk [eco_pins_at_risk $block]
set risky_clocks {}
dict for {name net} $at_risk {
  if {[$net getSigType] eq "CLOCK"} {
    lappend risky_clocks $name
  }
  dict set routed $name $net
}
if {[llength $risky_clocks]} {
  error "eco2_route: clock tree nets with pins at risk, which this ECO may not route: [join $risky_clocks {, }]"
}
set list [open $build/routed.txt w]
puts $list [join [lsort [dict keys $routed]] \n]
close $list
puts "eco2_route: $picked nets picked, [dict size $at_risk] nets for pins at risk, [dict size $routed] nets to route"

# SHAPES
# The starting database's shapes for the blockages, and the clock tree nets'
# wire patches (flow/eco2/shapes.py), read before anything changes.
set layers {}
set on 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] eq $min_clock_layer} { set on 1 }
  if {$on && [$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
  if {[$layer getName] eq $max_routing_layer} break
}
exec env SHAPES_DATABASE=$start SHAPES_DEF=[file rootname $start].def SHAPES_NETS=$build/routed.txt SHAPES_LAYERS=$layers SHAPES_OUT=$build/shapes.txt \
  openroad -python -no_init flow/eco2/shapes.py >@ stdout 2>@ stderr

# EVERY OTHER NET KEPT AS IT IS
# The router routes again any net whose wiring takes part in a violation. In
# ECO 1's route, and in this stage's fifth try, it changed the wiring of nets
# that were not routed: 192 clock tree nets (103 of them on M4 and above) and
# 37 signal nets, one of which then ran beside the clock trunk's first net.
# For the route, every net that is not routed has its wire encoded again with
# every path FIXED, which the router keeps as it is (flow/eco2/fix_wires.tcl);
# after the route each is encoded again as ROUTED, its type in ECO 1's
# database. The patches' offsets come from ECO 1's DEF (flow/eco2/shapes.py).
set rects [dict create]
set file [open $build/shapes.txt r]
foreach line [split [read $file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "patch"} {
    dict lappend rects [lindex $fields 6] [lrange $fields 7 10]
  }
}
close $file
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]]} continue
  set net_rects {}
  if {[dict exists $rects [$net getName]]} { set net_rects [dict get $rects [$net getName]] }
  set_wire_type $net FIXED $net_rects
  lappend kept [list $net $net_rects]
}
puts "eco2_route: [llength $kept] nets kept with FIXED wires for the route"

# GLOBAL ROUTE
# As ECO 1 routed: the same layers and global-route adjustment, the routed
# nets' wires removed between the incremental global route's start and end.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental
set destroyed 0
dict for {name net} $routed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco2_route.rpt

# BLOCKAGES
# On the layers of the clock tree's routing, every track closer to a clock
# wire than the extraction's coupling reach is closed to the routed nets,
# near their guides. The shapes were read from the starting database, whose
# wires, apart from the routed nets', are the session's.
set file [open $build/guides.txt w]
set guides 0
dict for {name net} $routed {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $file "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name"
    incr guides
  }
}
close $file
if {$guides == 0} {
  error "eco2_route: the routed nets have no guides"
}
exec $::env(PYTHON_EXE) flow/eco2/blockages.py $build/shapes.txt $platform/rcx_patterns.rules $build/guides.txt \
  $build/blockages.txt >@ stdout 2>@ stderr
set tech [ord::get_db_tech]
set obstructions {}
set file [open $build/blockages.txt r]
# Each blockage is one track wide and takes the layer's minimum width as its
# design-rule width, so that the router asks the spacing of a wire of that
# width beside it; without one it takes a blockage for wide metal.
foreach line [split [string trim [read $file]] \n] {
  lassign $line name x1 y1 x2 y2
  set layer [$tech findLayer $name]
  set obstruction [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  $obstruction setEffectiveWidth [$layer getWidth]
  lappend obstructions $obstruction
}
close $file
puts "eco2_route: $guides guides, [llength $obstructions] blockages on $layers"

# DETAILED ROUTE
detailed_route -output_drc $build/reports/eco2_route_drc.rpt -verbose 1
set markers 0
if {[file exists $build/reports/eco2_route_drc.rpt]} {
  set drc [open $build/reports/eco2_route_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach entry $kept {
  lassign $entry net net_rects
  set_wire_type $net ROUTED $net_rects
}
if {![file exists $build/reports/eco2_route_drc.rpt]} {
  error "eco2_route: the router wrote no marker report"
}
if {![design_is_routed -verbose]} {
  write_db $build/eco2_route_unrouted.odb
  error "eco2_route: unrouted nets after the ECO route"
}
check_antennas -report_file $build/reports/eco2_route_antennas.txt

# METAL ONLY
set cells_changed {}
set end_cells [cell_states $block]
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend cells_changed "$name removed"
  } elseif {[dict get $end_cells $name] ne $state} {
    lappend cells_changed "$name: $state -> [dict get $end_cells $name]"
  }
}
foreach name [dict keys $end_cells] {
  if {![dict exists $start_cells $name]} { lappend cells_changed "$name added" }
}
# Nets whose routing differs from the start, whether routed here or touched
# by the router's repair; none of them may be a clock tree net.
set clocks_changed {}
set nets_changed {}
dict for {name entry} [net_digests $block] {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $entry} {
    lappend nets_changed $name
    if {[lindex $entry 0] eq "CLOCK"} { lappend clocks_changed $name }
  }
}
if {[llength $cells_changed] || [llength $clocks_changed]} {
  write_db $build/eco2_route_changed.odb
  error "eco2_route: [llength $cells_changed] cells changed ([join [lrange $cells_changed 0 4] {; }]),\
    [llength $clocks_changed] clock tree nets routed again ([join [lrange $clocks_changed 0 4] {, }])"
}

set list [open $build/changed.txt w]
puts $list [join [lsort $nets_changed] \n]
close $list
set beyond [llength [lmap name $nets_changed {expr {[dict exists $routed $name] ? [continue] : $name}}]]
if {$beyond} {
  error "eco2_route: $beyond nets that were not routed changed their routing"
}

write_db $build/1_route.odb
set report [open $build/reports/eco2_route.txt w]
puts $report "nets picked $picked, nets for pins at risk [dict size $at_risk], wired nets routed again $destroyed"
puts $report "blockages [llength $obstructions] on $layers"
puts $report "router DRC markers $markers"
puts $report "nets whose routing changed [llength $nets_changed], $beyond of them outside the routed nets"
puts $report "cells changed 0, clock tree nets routed again 0"
close $report
puts "eco2_route: $destroyed wired nets routed again, router DRC markers $markers"
