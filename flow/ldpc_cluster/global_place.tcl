source $::env(SETTINGS)
source flow/common/load.tcl
source flow/common/report.tcl
set build $::env(BUILD_DIR)
foreach lib $macro_libs {
  read_liberty $lib
}
read_design $build/3_pdn.odb
set block [ord::get_db_block]

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# MACROS
# Every macro is fixed, on the manufacturing grid, inside the core and clear
# of the others.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$box xMax] > [$next xMin] && [$box yMin] < [$next yMax] && [$box yMax] > [$next yMin]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "checks: [llength $macros] macros legal"

# GLOBAL PLACEMENT
set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source flow/ldpc_cluster/scan_stitch.tcl
global_connect

# CHECKS
# Every endpoint has a constraint and every input and output a delay.
sta::redirect_string_begin
check_setup -verbose
set setup_messages [sta::redirect_string_end]
if {[string trim $setup_messages] ne ""} {
  error "check_setup:\n$setup_messages"
}

# Every supply pin is on a supply net, and each supply net is one connected
# grid. Cells reach the rails only once legalized, so detailed placement
# checks the cells. The grid is fed at the bumps, which are no block pins.
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies]} {
  error "[llength $open_supplies] supply pins on no supply net, first:\n[join [lrange $open_supplies 0 19] \n]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

write_db $build/4_1_global.odb
stage_report $build global_place
