source $::env(SETTINGS)
set corners $repair_corners
source flow/common/load.tcl
source flow/common/corner_report.tcl
source flow/ldpc_cluster/macros.tcl
source flow/ldpc_cluster/clock_report.tcl
set build $::env(BUILD_DIR)
read_macro_views
read_design $build/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_placement_padding -global -left $cell_padding -right $cell_padding

# BANK AND TILE GATE CLOCK PINS
# The tree builder would put the banks and the tile gates on its macro tree,
# ahead of the registers. The banks must be clocked with the registers that
# write and read them, and the tiles a whole tile insertion earlier, so both
# are taken off the tree here and connected again below.
set tiles {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ldpc_tile { lappend tiles $inst }
    fakeram7_64x256 { lappend banks $inst }
  }
}
set tile_gates {}
foreach tile $tiles {
  set gate [[[$tile findITerm $tile_clock_pin] getNet] getFirstOutput]
  lappend tile_gates [$gate getInst]
}
set clock_port_net [[$block findBTerm dec_clk] getNet]
set bank_clock_pins {}
foreach bank $banks {
  set pin [$bank findITerm $bank_clock_pin]
  if {[$pin getNet] ne $clock_port_net} {
    error "[$bank getName]/$bank_clock_pin is not on the dec_clk port"
  }
  $pin disconnect
  lappend bank_clock_pins $pin
}
set gate_clock_pins {}
foreach gate $tile_gates {
  set pin [$gate findITerm CLK]
  if {[$pin getNet] ne $clock_port_net} {
    error "[$gate getName]/CLK is not on the dec_clk port"
  }
  $pin disconnect
  lappend gate_clock_pins $pin
}
puts "clock tree: [llength $bank_clock_pins] bank clock pins and [llength $gate_clock_pins] tile gates taken off dec_clk"

# REGISTER TREES
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -repair_clock_nets

# TILE GATE TREE
# The eight tile gates get a trunk of their own from the dec_clk port: a root
# buffer by the port, one at the centre of the gates and one at the centre of
# each half, which drives the gates of that half. The gates stand in pairs
# about the spine's centre line, so the branches are of equal length. A
# second run of the tree builder in the session stops in its
# characterization (CTS-0065), which is why the trunk is built here.
set buffer_master [[ord::get_db] findMaster $clock_buffer]
proc clock_buffer {name input x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $output
}
proc centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [$pin getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  return [list [mean $xs] [mean $ys]]
}

set port_box [[lindex [[$block findBTerm dec_clk] getBPins] 0] getBBox]
set root_net [clock_buffer tile_clock_root $clock_port_net [$port_box xMin] [expr {[$port_box yMax] + 2 * $dbu}]]
set tile_root [$block findInst tile_clock_root]
lassign [centre $gate_clock_pins] centre_x centre_y
set centre_net [clock_buffer tile_clock_centre $root_net $centre_x $centre_y]
set halves [dict create west {} east {}]
foreach pin $gate_clock_pins {
  dict lappend halves [expr {[[$pin getBBox] xCenter] < $centre_x ? "west" : "east"}] $pin
}
dict for {half pins} $halves {
  lassign [centre $pins] x y
  set branch_net [clock_buffer tile_clock_$half $centre_net $x $y]
  foreach pin $pins {
    $pin connect $branch_net
  }
}
detailed_placement

# GATE GROUPS
# The tree builder balances the gated groups against each other only
# coarsely: after it, the mean latency of a gate's registers ranged over
# about 100 ps at SS. A group that is early by more than the tolerance gets
# delay buffers in front of its gate, one for each step of the delay buffer,
# and a late gate is moved up the builder's chain of delay buffers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc gate_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $::tile_gates $inst] >= 0} continue
    set sinks {}
    set next [list [[$inst findITerm GCLK] getNet]]
    while {[llength $next]} {
      set net [lindex $next 0]
      set next [lrange $next 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[get_property [get_lib_cells -of_objects [get_cells [$load getName]]] is_buffer]} {
          if {[$load getFirstOutput] ne "NULL"} {
            lappend next [[$load getFirstOutput] getNet]
          }
        } else {
          lappend sinks [$load getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    dict set groups $inst $sinks
  }
  return $groups
}
proc group_means {groups} {
  set pins [top_register_pins dec_clk]
  set arrival {}
  foreach pin $pins latency [dict get [clock_arrivals $pins] slow] {
    dict set arrival [get_full_name $pin] $latency
  }
  set means {}
  dict for {gate sinks} $groups {
    set values {}
    foreach sink $sinks {
      set name [string map {\\ {}} $sink]
      if {[dict exists $arrival $name]} {
        lappend values [dict get $arrival $name]
      }
    }
    if {[llength $values]} {
      dict set means $gate [mean $values]
    }
  }
  return $means
}

set groups [gate_groups]
set means [group_means $groups]
set target [mean [dict get [clock_arrivals [top_register_pins dec_clk]] slow]]
set added 0
set moved 0
set late {}
dict for {gate latency} $means {
  if {$latency - $target > $delay_tolerance} {
    lappend late $gate [expr {$latency - $target}]
  }
}

# An early gate takes its steps in two rounds, because a delay buffer ahead
# of a gate's light clock pin gives less than a step in a chain.
foreach round {1 2} {
  set current [group_means $groups]
  dict for {gate latency} $current {
    set steps [expr {int(round(($target - $latency) / $delay_step))}]
    if {$target - $latency <= $delay_tolerance || $steps < 1} continue
    lassign [$gate getLocation] x y
    for {set step 0} {$step < $steps} {incr step} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name gate_delay_$added -net_name gate_delay_${added}_net
      incr added
    }
  }
  estimate_parasitics -placement
}

# A late gate is moved up its chain of clock buffers, to the net that
# arrives earlier by about its excess, and fed from there by a clock buffer
# of its own group. Hung on the upstream net directly, 32 gates loaded one
# net to 99 fF and made it 50 ps slower at the slew of 123 ps (run 009).
# Gates that move to one net are grouped by place, a buffer to each group,
# and the buffer's delay is counted in the choice of the net.
estimate_parasitics -placement
set moves {}
foreach {gate excess} $late {
  set clock_pin [$gate findITerm CLK]
  set own [lindex [dict get [clock_arrivals [list [get_pins [$gate getName]/CLK]]] slow] 0]
  set net [$clock_pin getNet]
  set chosen {}
  while {[$net getFirstOutput] ne "NULL"} {
    set buffer [[$net getFirstOutput] getInst]
    if {![get_property [get_lib_cells -of_objects [get_cells [$buffer getName]]] is_buffer]} break
    set upstream [lindex [dict get [clock_arrivals [list [get_pins [$buffer getName]/A]]] slow] 0]
    if {$own - $upstream - $regroup_delay > $excess + $delay_tolerance} break
    set chosen [[$buffer findITerm A] getNet]
    set net $chosen
  }
  if {$chosen ne {}} {
    dict lappend moves $chosen $clock_pin
  }
}
proc by_x {a b} {
  return [expr {[[$a getBBox] xCenter] - [[$b getBBox] xCenter]}]
}
set moved 0
set regrouped 0
dict for {net pins} $moves {
  set pins [lsort -command by_x $pins]
  for {set first 0} {$first < [llength $pins]} {incr first $regroup_size} {
    set group [lrange $pins $first [expr {$first + $regroup_size - 1}]]
    lassign [centre $group] x y
    foreach pin $group {
      $pin disconnect
    }
    set output [clock_buffer gate_regroup_$regrouped $net $x $y]
    foreach pin $group {
      $pin connect $output
      incr moved
    }
    incr regrouped
  }
}

# UNLOADED BUFFERS
# A late gate that moves up its chain can leave the builder's leaf or delay
# buffers behind it with nothing on their outputs (34 of them on run 024:
# 28 leaf and 6 delay buffers), each still a load on the net above it. They
# are removed here, up the chain until every buffer drives a load. The
# builder's dummy loads have no output net and stay.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set buffer_masters [dict create]
  while {1} {
    set unloaded {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $buffer_masters $master]} {
        set cells [get_lib_cells -quiet */$master]
        dict set buffer_masters $master [expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]}]
      }
      if {![dict get $buffer_masters $master]} continue
      set net [[$inst getFirstOutput] getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        lappend unloaded $inst
      }
    }
    if {![llength $unloaded]} break
    foreach inst $unloaded {
      set net [[$inst getFirstOutput] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}
set unloaded [remove_unloaded_buffers]
puts "unloaded buffers removed: $unloaded"

estimate_parasitics -placement
set after [group_means $groups]
puts [format "gate groups: %d gates, group means %.1f to %.1f ps at SS before, %.1f to %.1f after, %d delay buffers added, %d late gates moved up their chains behind %d clock buffers" \
  [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
  [tcl::mathfunc::min {*}[dict values $after]] [tcl::mathfunc::max {*}[dict values $after]] $added $moved $regrouped]

# Each step is one delay buffer in front of the given pins. The loop stops
# within the tolerance, or where the next step would overshoot by more than
# it gains. The first step also unloads the port, so it is not taken as the
# size of a step.
proc delay_to_target {prefix loads location measure} {
  set remaining [{*}$measure]
  set step 0.0
  set count 0
  puts [format "%s: %.1f ps short at SS" $prefix $remaining]
  while {$remaining > $::delay_tolerance && ($count < 2 || $remaining > $step / 2) && $count < 40} {
    insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $loads] -location $location \
      -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net
    incr count
    estimate_parasitics -placement
    set next [{*}$measure]
    set step [expr {$remaining - $next}]
    set remaining $next
    puts [format "%s: %d delay buffers, %.1f ps short at SS" $prefix $count $remaining]
  }
  return $count
}

# EARLY LEAVES
# Some leaf nets of the register tree drive a few registers near the root
# and arrive ahead of the rest: in run 009, 21 registers on three such nets
# came about 35 ps before the top's mean at SS. A leaf net whose loads are
# all registers, and whose mean arrival is ahead of the top's mean by more
# than the leaf allowance, gets delay buffers ahead of its loads.
estimate_parasitics -placement
set register_pins [top_register_pins dec_clk]
set top_mean [mean [dict get [clock_arrivals $register_pins] slow]]
set register_names {}
foreach pin $register_pins {
  dict set register_names [get_full_name $pin] $pin
}
proc leaf_shortfall {loads} {
  return [expr {$::top_mean - $::leaf_allowance - [mean [dict get [clock_arrivals [get_pins $loads]] slow]]}]
}
set delayed_leaves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set loads {}
  set iterms {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![dict exists $register_names $name]} {
      set leaf 0
      break
    }
    lappend loads [dict get $register_names $name]
    lappend iterms $iterm
  }
  if {!$leaf || ![llength $loads] || [leaf_shortfall $loads] <= $delay_tolerance} continue
  lassign [centre $iterms] x y
  delay_to_target leaf_delay_$delayed_leaves $loads [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    [list leaf_shortfall $loads]
  incr delayed_leaves
}
puts "early leaves: $delayed_leaves leaf nets delayed"

# TILE ALIGNMENT
# A tile's registers are clocked the tile's own insertion delay after its
# clock pin, which its view gives as min_clock_tree_path and
# max_clock_tree_path. The tree builder does read that delay from a macro's
# clock pin, but here each pin hangs alone behind its gate, where the builder
# skips the net. The branch that arrives early, the tile gates or the top's
# registers, is therefore delayed at the port by a chain of buffers until the
# mean arrival at the tile registers meets that of the top's registers at SS.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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

set top_roots {}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm getInst] ne $tile_root} {
    lappend top_roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
puts "tile alignment: the dec_clk port drives [join $top_roots {, }] besides the tile trunk"

set root_location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMax]) / $dbu + 2}]]
if {[arrival_difference] > 0} {
  delay_to_target tile_delay [list [$tile_root getName]/A] $root_location {arrival_difference}
} else {
  delay_to_target top_delay $top_roots $root_location {tile_lead}
}
puts [format "tile alignment: top mean minus tile mean %.1f ps at SS" [arrival_difference]]

# BANK CLOCKS
# Each bank gets a clock buffer at its clock pin, fed from the nearest net of
# the ungated tree and delayed until the bank is clocked with the top's
# registers, less the bank margin. A bank clocked later than the registers
# that write it needs hold buffers on every input.
proc ungated_nets {net} {
  set nets {}
  set next [list $net]
  while {[llength $next]} {
    set net [lindex $next 0]
    set next [lrange $next 1 end]
    if {[$net getFirstOutput] ne "NULL"} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
        lappend next [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $nets
}

proc bank_shortfall {pin} {
  set top [mean [dict get [clock_arrivals [top_register_pins dec_clk]] slow]]
  set bank [lindex [dict get [clock_arrivals [list [get_pins $pin]]] slow] 0]
  return [expr {$top - $::bank_clock_margin - $bank}]
}

set candidates [ungated_nets $clock_port_net]
foreach pin $bank_clock_pins {
  set bank [[$pin getInst] getName]
  set bank_box [$pin getBBox]
  set nearest {}
  foreach net $candidates {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set length [expr {abs($x - [$bank_box xCenter]) + abs($y - [$bank_box yCenter])}]
    if {$nearest eq {} || $length < $distance} {
      set nearest $net
      set distance $length
    }
  }
  set name bank_clock_[lsearch $bank_clock_pins $pin]
  $pin connect [clock_buffer $name $nearest [$bank_box xCenter] [$bank_box yCenter]]
  puts [format "bank clock: %s fed from %s, %.1f um away" $bank [$nearest getName] [expr {double($distance) / $dbu}]]
  estimate_parasitics -placement
  set location [list [expr {double([$bank_box xCenter]) / $dbu}] [expr {double([$bank_box yCenter]) / $dbu}]]
  delay_to_target ${name}_delay [list $name/A] $location [list bank_shortfall $bank/$bank_clock_pin]
}
detailed_placement

# PORT BUDGETS
# The budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints $constraints
estimate_parasitics -placement

# REPAIR
# The tree builder clones clock gates to cluster their registers, and the
# enable nets of the clones are long, so slew and capacitance are repaired
# first. The SDC holds scan_en at 0, which hides the scan paths from repair.
# The case is lifted for the repair of slew and capacitance and for the hold
# repair, so that the scan enable and the shift paths through SI are repaired
# as well, and set again for setup.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin -verbose
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $build/5_cts.odb
corner_report $build cts
cluster_clock_report $build cts
