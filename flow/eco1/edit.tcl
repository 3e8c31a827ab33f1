source $::env(SETTINGS)
set corners $repair_corners
source flow/eco1/load.tcl
source flow/common/corner_report.tcl
source flow/ldpc_cluster/clock_report.tcl
set build $::env(BUILD_DIR)
set released $::env(RELEASED_DIR)
file mkdir $build/reports
read_macro_views
read_eco_design $released/final.odb $released/final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global routing follows the connections made after its incremental start,
# so every edit happens inside that window, as in the cluster's own ECO.
source flow/common/eco_pins.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# RELEASED CELLS AND NETS
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set start_pins [$net getName] [net_pins $net] }
}

# NET REFERENCES
# new:NET is a net of the ECO, pin:INSTANCE/PIN the net on a released pin,
# port:NAME the net behind an input port's buffer, driver:NAME the net into
# an output port's buffer, clock: and se: the clock or scan enable net of a
# released register.
proc port_buffer {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: no port $name" }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [[$bterm getNet] getITerms]] == 1} {
      return $inst
    }
  }
  return ""
}

proc resolve {reference} {
  lassign [split $reference :] kind name
  switch $kind {
    new { set net [$::block findNet $name] }
    pin - clock - se {
      if {$kind eq "pin"} {
        regexp {^(.*)/(\w+)$} $name -> instance pin
      } else {
        set instance $name
        set pin [dict get {clock CLK se SE} $kind]
      }
      set inst [$::block findInst $instance]
      if {$inst eq "NULL"} { error "eco: no instance $instance" }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set buffer [port_buffer $name]
      if {$buffer ne ""} {
        set net [[$buffer findITerm Y] getNet]
      } else {
        set net [[$::block findBTerm $name] getNet]
      }
    }
    driver {
      set driver [[[$::block findBTerm $name] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "eco: output $name is not driven by a buffer"
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    default { error "eco: unknown reference $reference" }
  }
  if {$net eq "NULL"} { error "eco: $reference is on no net" }
  return $net
}

set new_cells {}
set registers [dict create]
proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {master name pins} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} { error "eco: cannot create $name ($master)" }
  dict for {pin reference} $pins {
    [$cell findITerm $pin] connect [resolve $reference]
  }
  lappend ::new_cells $cell
}

set register_siblings [dict create]
proc eco_register {name group sibling} {
  dict lappend ::registers $group [$::block findInst $name]
  dict set ::register_siblings $name $sibling
}

proc eco_move {instance pin net} {
  set iterm [[$::block findInst $instance] findITerm $pin]
  $iterm disconnect
  $iterm connect [$::block findNet $net]
}

proc eco_port_input {port net} {
  set buffer [[[[$::block findBTerm $port] getNet] getFirstOutput] getInst]
  eco_move [$buffer getName] A $net
}

# EDITS
# The new registers with their logic, and the read path by hand
# (flow/eco1/edits.py).
source $build/edits.tcl
puts "eco: [llength $new_cells] cells added, $eco_synthesized_cells from the patched synthesis and $eco_hand_cells by hand"

# SUPPLIES
global_connect

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# FIRST PLACES
# Each new register starts on the released register of the same bit whose
# clock leaf it shares (edits.py names it), and each other new cell at the
# mean of the placed new cells it connects to, or, where it joins none, of
# the released cells it connects to. The counter's logic so lies with the
# frame count and the crossing, not halfway to the output registers.
proc mean_place {inst placed new_only} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} continue
      if {$new_only && [dict exists $::start_status [$neighbour getName]]} continue
      lassign [dict get $placed $neighbour] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr count
    }
  }
  if {$count == 0} { return "" }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst [$inst getLocation]
  }
}
dict for {name sibling} $register_siblings {
  dict set placed [$block findInst $name] [[$block findInst $sibling] getLocation]
}
set waiting {}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} { lappend waiting $inst }
}
proc place_pass {new_only} {
  set progress 0
  set next {}
  set found [dict create]
  foreach inst $::waiting {
    set place [mean_place $inst $::placed $new_only]
    if {$place eq ""} {
      lappend next $inst
    } else {
      dict set found $inst $place
      incr progress
    }
  }
  dict for {inst place} $found {
    dict set ::placed $inst $place
  }
  set ::waiting $next
  return $progress
}
for {set pass 0} {$pass < 40 && [llength $waiting]} {incr pass} {
  if {![place_pass 1]} {
    place_pass 0
  }
}
if {[llength $waiting]} {
  error "eco: [llength $waiting] new cells connect to nothing placed"
}
foreach inst $new_cells {
  $inst setLocation {*}[dict get $placed $inst]
  $inst setPlacementStatus PLACED
}

# NEAREST COPIES
# A new data or scan enable input on a released net moves to the copy of
# that net, through the released buffers, whose driver is nearest, so that
# the reset and scan enable trees take the new loads at their leaves.
proc buffered_copies {net} {
  set found [list $net]
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"
            && [string match BUF* [[$inst getMaster] getName]] && [dict exists $::start_status [$inst getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && [lsearch -exact $found $output] < 0} {
            lappend found $output
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set released_nets [dict create]
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}
set moved_inputs 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match eco1_* [$net getName]]} continue
    set best $net
    set best_distance ""
    foreach copy [buffered_copies $net] {
      set driver [$copy getFirstOutput]
      if {$driver eq "NULL"} continue
      set d [distance [[$driver getInst] getLocation] [$inst getLocation]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $copy
        set best_distance $d
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_inputs
    }
  }
}
puts "eco: $moved_inputs new inputs moved to a nearer copy of their released net"

# LEAD BUFFERS
# Released nets are not touched by repair, so a released driver far from the
# new cells it now drives gets a buffer of its own beside it, whose new net
# repair may then buffer. In the first route the four out_status registers,
# about 100 um east of the counter, drove it unbuffered at up to 437 ps of
# slew at SS against the limit of 320 ps.
set lead_distance [expr {20 * $dbu}]
set lead_buffers 0
set far_loads [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [string match eco1_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[distance [[$driver getInst] getLocation] [$inst getLocation]] > $lead_distance} {
      dict lappend far_loads [$net getName] $iterm
    }
  }
}
dict for {name iterms} $far_loads {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set lead [odb::dbNet_create $block eco1_lead$lead_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco1_lead_buffer$lead_buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $lead
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $lead
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  incr lead_buffers
}
puts "eco: $lead_buffers lead buffers beside released drivers"

# LEGALIZATION
# Filler comes out and goes back in the finish stage. Every released cell is
# locked, so that only the new cells move, with the cell padding of the
# earlier stages.
remove_fillers
proc legalize {} {
  set movable {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
    } else {
      lappend movable [sta::find_instance [$inst getName]]
    }
  }
  set_placement_padding -instances $movable -left $::cell_padding -right $::cell_padding
  detailed_placement
  set_placement_padding -instances $movable -left 0 -right 0
  dict for {name status} $::start_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
  }
  check_placement -verbose
}
legalize

# SCAN
# The 64 new dec_clk registers end the top's two dec_clk chains, 32 each, and
# the 32 fab_clk registers end the fab_clk chain. Each group goes to the
# chain whose present last register is nearest, in nearest-neighbour order
# from there, after the buffers that led to the chain's output buffer; that
# buffer then takes the group's last register.
proc chain_tail {chain} {
  set buffer [[[[$::block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set into_buffer [[$buffer findITerm A] getNet]
  set net $into_buffer
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return [list $buffer $into_buffer $driver]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco: scan_out\[$chain\] reaches no register"
}

proc centre {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]
}


set tails [dict create]
foreach chain {16 17 18} {
  dict set tails $chain [chain_tail $chain]
}
set counter [dict get $registers u_output_stage.iteration_count]
set hold [dict get $registers u_status_crossing.hold]
set copy [dict get $registers u_status_crossing.dest_data]
set at16 [[lindex [dict get $tails 16] 2] getLocation]
set at17 [[lindex [dict get $tails 17] 2] getLocation]
if {[distance $at16 [centre $counter]] + [distance $at17 [centre $hold]]
    <= [distance $at17 [centre $counter]] + [distance $at16 [centre $hold]]} {
  set groups [list 16 $counter 17 $hold 18 $copy]
} else {
  set groups [list 16 $hold 17 $counter 18 $copy]
}
set scan_report {}
foreach {chain members} $groups {
  lassign [dict get $tails $chain] buffer net tail
  set at [$tail getLocation]
  set left $members
  set previous $net
  while {[llength $left]} {
    set best ""
    foreach inst $left {
      set d [distance $at [$inst getLocation]]
      if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    [$best findITerm SI] connect $previous
    set previous [[$best findITerm QN] getNet]
    set at [$best getLocation]
    set left [lsearch -all -inline -not -exact $left $best]
  }
  set output [$buffer findITerm A]
  $output disconnect
  $output connect $previous
  lappend scan_report "chain $chain: [llength $members] registers after [$tail getName]"
  puts "eco: chain $chain gains [llength $members] registers after [$tail getName]"
}

# REPAIR
# The new nets have no parasitics yet, so they are estimated from placement,
# and the released nets keep their extracted ones. Slew, capacitance and
# fanout are repaired on the new nets; setup and hold at the new endpoints
# and at every endpoint whose paths they joined.
# Released nets are not touched: repair buffers go on new nets only, so
# released cells keep their nets and sizes. A released net that a new cell
# joins is checked again on the extracted wires in the hold stage.
set frozen_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match eco1_* [$net getName]]} continue
  if {![dict exists $start_pins [$net getName]]} continue
  $net setDoNotTouch 1
  incr frozen_nets
}
puts "eco: $frozen_nets released nets kept as they are"
estimate_parasitics -placement
foreach corner [sta::scenes] {
  puts [format "eco: %s setup wns %.1f ps, hold wns %.1f ps before repair" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $corner max]] [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
}
repair_design -slew_margin 10
set setup_worst 1e9
foreach corner [sta::scenes] {
  set setup_worst [expr {min($setup_worst, [sta::time_sta_ui [sta::worst_slack_scene $corner max]])}]
}
if {$setup_worst < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports $scan_enable_port]
legalize
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# CHANGED NETS
# Every net whose pins differ from the released net of its name, and every
# new net, for the route stage.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend changed $name
  }
}
set moved {}
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: released cell $name was removed" }
}
set list [open $build/eco_nets.txt w]
puts $list [join $changed \n]
close $list
puts "eco: [llength $changed] nets changed or new"

# GLOBAL ROUTE
# The changed nets lose their wiring, with every net whose old wiring the
# router would take for a connection to a pin without reaching one of its
# access points (flow/common/eco_pins.tcl), and are routed globally. The
# detailed route follows in the route stage.
set rerouted 0
set at_risk [eco_pins_at_risk $block]
set destroyed [dict create]
foreach name $changed {
  dict set destroyed $name [$block findNet $name]
}
dict for {name net} $at_risk {
  dict set destroyed $name $net
}
dict for {name net} $destroyed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $changed] changed nets, [dict size $at_risk] nets for pins at risk, $rerouted wired nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_edit.rpt

# REPORT
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} { incr added }
}
write_db $build/1_edit.odb
corner_report $build eco_edit
set report [open $build/reports/eco_edit.txt a]
puts $report "cells added $added: $eco_synthesized_cells from the patched synthesis, $eco_hand_cells by hand, the rest by repair"
puts $report [join $scan_report \n]
puts $report "changed nets [llength $changed], nets for pins at risk [dict size $at_risk], wired nets routed again $rerouted"
close $report
