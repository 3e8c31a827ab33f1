# Interface: source after load.tcl, the settings, clock_report.tcl,
# tile_alignment.tcl and the design with its parasitics; needs ::block and
# ::dbu. delay_early_gates PREFIX puts delay buffers named PREFIX_N in front
# of the clock pin of a top clock gate whose registers all arrive, at SS,
# before every other dec_clk register of the cluster, and returns the number
# of buffers.
#
# The clock tree stage lines the gate groups up on parasitics estimated from
# placement. Once routed, one group can come out ahead of all the others: in
# run 019 the 192 registers of the clone of the dispatch's broadcast gate
# arrived at 450.0 to 462.4 ps at SS, the next register of the top at
# 464.8 ps and the first of a tile at 465.6 ps, and those 192 registers alone
# made the low end of the skew across the cluster (96.3 ps). Such a group
# gets one delay buffer in front of its gate for each step of the delay
# buffer, while the gap between its earliest register and the earliest of
# all the others is more than half a step. Only a group that lies wholly
# before the rest is moved, so that no other group is passed over, and only
# while the worst setup slack of the paths that its registers launch stays
# above the setup margin after a full step. A step makes the paths that its
# registers capture later, and hold is repaired after this step.

# The top's clock gates and the register clock pins behind each, through the
# clock buffers. Tile gates drive the tiles alone and give no group.
proc top_gate_groups {registers} {
  set groups [dict create]
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks {}
    set next [list [[$inst findITerm GCLK] getNet]]
    while {[llength $next]} {
      set net [lindex $next 0]
      set next [lrange $next 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set pin [string map {\\ {}} [$load getName]/[[$iterm getMTerm] getName]]
        if {[dict exists $registers $pin]} {
          lappend sinks $pin
        } elseif {[get_property [get_lib_cells -of_objects [get_cells [$load getName]]] is_buffer]
            && [$load getFirstOutput] ne "NULL"} {
          lappend next [[$load getFirstOutput] getNet]
        }
      }
    }
    if {[llength $sinks]} {
      dict set groups [$inst getName] $sinks
    }
  }
  return $groups
}

# The worst setup slack in ps at the outputs of the registers of the given
# clock pins (names), empty if none of their paths is constrained.
proc launch_slack {names} {
  set worst {}
  foreach name $names {
    set register [[dict get $::gate_alignment_pins $name] instance]
    foreach output [get_pins -of_objects $register -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$slack eq "INF" || $slack eq ""} continue
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc delay_early_gates {prefix} {
  set pins [top_register_pins dec_clk]
  set registers [dict create]
  foreach pin $pins {
    dict set registers [get_full_name $pin] $pin
  }
  set ::gate_alignment_pins $registers
  set groups [top_gate_groups $registers]
  set count 0
  while {$count < 4} {
    # Arrivals at SS: the top's registers by pin, and the tiles' earliest
    # register from each tile's clock pin and its view's earliest insertion.
    set arrival [dict create]
    foreach pin $pins latency [dict get [clock_arrivals $pins] slow] {
      dict set arrival [get_full_name $pin] $latency
    }
    lassign [tile_insertion slow] early late
    set tile_pins {}
    foreach tile [tile_instances] {
      lappend tile_pins [get_pins [$tile getName]/$::tile_clock_pin]
    }
    set tile_low [expr {[tcl::mathfunc::min {*}[dict get [clock_arrivals $tile_pins] slow]] + $early}]

    # The group with the earliest register, and the earliest of all others.
    set first {}
    set first_low {}
    dict for {gate sinks} $groups {
      set low [tcl::mathfunc::min {*}[lmap sink $sinks {dict get $arrival $sink}]]
      if {$first eq {} || $low < $first_low} {
        set first $gate
        set first_low $low
      }
    }
    set members [dict get $groups $first]
    set first_high [tcl::mathfunc::max {*}[lmap sink $members {dict get $arrival $sink}]]
    set others $tile_low
    dict for {pin latency} $arrival {
      if {$pin ni $members && $latency < $others} {
        set others $latency
      }
    }
    set gap [expr {$others - $first_low}]
    puts [format "%s: gate %s, registers %.1f to %.1f ps at SS, every other register from %.1f ps (tiles from %.1f)" \
      $prefix $first $first_low $first_high $others $tile_low]
    if {$first_high >= $others} {
      puts "$prefix: the earliest group overlaps the others, no step"
      break
    }
    if {$gap <= $::delay_step / 2} {
      puts [format "%s: %.1f ps ahead, within half a step" $prefix $gap]
      break
    }
    set slack [launch_slack $members]
    if {$slack ne {} && $slack < $::setup_margin + $::delay_step} {
      puts [format "%s: worst setup slack of its registers' paths %.1f ps, short of a step, no step" \
        $prefix $slack]
      break
    }
    set gate [$::block findInst $first]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $first/CLK] \
      -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net
    incr count
    puts [format "%s: one %s in front of %s, which was %.1f ps ahead (worst launch slack %s ps)" \
      $prefix $::delay_buffer $first $gap [expr {$slack eq {} ? "none" : [format %.1f $slack]}]]
  }
  return $count
}
