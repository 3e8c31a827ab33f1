# Interface: source after load.tcl, the settings, clock_report.tcl and the
# design with its parasitics; needs ::block and ::dbu. align_tiles PREFIX puts
# the centre of the tiles' register range on the centre of the top's at SS,
# with buffers named PREFIX_tile_delay_* or PREFIX_top_delay_* at the dec_clk
# port, and returns the difference of the centres before and after and the
# number of buffers.
#
# The skew across the cluster is that of the top's registers alone as long
# as every tile register lies inside the top's range, since the top's span
# (96.1 ps at SS in run 017) is wider than the tiles' (68.1 ps, flat). Runs
# 016 and 017 lined up the means instead, and the top's range is lopsided
# (37 ps below its mean, 59 ps above), so the earliest tile registers came
# 6.8 ps ahead of the top's earliest and the skew read 102.9 ps. A tile's
# range is its clock pin's arrival plus the earliest and latest insertion of
# its view.
#
# The branch that arrives early gets the buffers at the dec_clk port. A net
# that a buffer splits loses its extracted parasitics and counts as a wire
# without load, which holds here, since the buffers stand by the port. The
# clock buffers that the ECO puts halfway along long leaf wires split such
# nets too, far from the port, so the ECO's own estimate of the top's latest
# registers is early: in run 018 it read the centres 2.2 ps apart after one
# buffer, and the same edits in run 017 came out 13.7 ps apart once routed.
# The hold stage therefore lines the tiles up once more, on the parasitics
# extracted after the ECO's route.

proc tile_instances {} {
  set tiles {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "ldpc_tile"} {
      lappend tiles $inst
    }
  }
  return $tiles
}

proc centre_difference {} {
  lassign [tile_insertion slow] early late
  set tile_pins {}
  foreach tile [tile_instances] {
    lappend tile_pins [get_pins [$tile getName]/$::tile_clock_pin]
  }
  set top [dict get [clock_arrivals [top_register_pins dec_clk]] slow]
  set pins [dict get [clock_arrivals $tile_pins] slow]
  set top_centre [expr {([tcl::mathfunc::min {*}$top] + [tcl::mathfunc::max {*}$top]) / 2}]
  set tile_centre [expr {([tcl::mathfunc::min {*}$pins] + $early + [tcl::mathfunc::max {*}$pins] + $late) / 2}]
  return [expr {$top_centre - $tile_centre}]
}

proc tile_lead {} {
  return [expr {-[centre_difference]}]
}

# Each step is one buffer in front of the given pins. A step is taken while
# the shortfall is over half the last step (at first the nominal delay step),
# so the loop ends within half a step of the target. The new buffer takes
# over the loads, so the next step goes in front of them again.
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

proc align_tiles {prefix} {
  set clock_port_net [[$::block findBTerm dec_clk] getNet]
  set tile_root [$::block findInst tile_clock_root]
  if {$tile_root eq "NULL"} {
    error "no tile_clock_root in the block"
  }
  # The tile trunk's first cell on the port: the root itself, or the first
  # buffer that an earlier alignment put in front of it.
  set trunk_pin {}
  set top_roots {}
  foreach iterm [$clock_port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {$inst eq $tile_root || [string match *_tile_delay_* $name]} {
      lappend trunk_pin $name/[[$iterm getMTerm] getName]
    } else {
      lappend top_roots $name/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $trunk_pin] != 1} {
    error "the dec_clk port drives [llength $trunk_pin] cells of the tile trunk, one expected"
  }
  set port_box [[lindex [[$::block findBTerm dec_clk] getBPins] 0] getBBox]
  set location [list [expr {double([$port_box xMin]) / $::dbu}] [expr {double([$port_box yMax]) / $::dbu + 2}]]

  set before [centre_difference]
  if {$before > 0} {
    set branch ${prefix}_tile_delay
    set loads $trunk_pin
    set measure centre_difference
  } else {
    set branch ${prefix}_top_delay
    set loads $top_roots
    set measure tile_lead
  }
  set count [delay_to_centre $branch $loads $location $measure $::delay_buffer $::delay_step]

  # The fine step: one clock buffer, kept only if it brings the centres
  # closer. Otherwise its loads go back to its input net and it is removed.
  set remaining [{*}$measure]
  if {$remaining > 0} {
    insert_buffer -buffer_cell $::clock_buffer -load_pins [get_pins $loads] -location $location \
      -buffer_name ${branch}_fine -net_name ${branch}_fine_net
    set next [{*}$measure]
    if {abs($next) < $remaining} {
      incr count
      puts [format "%s_fine: one %s, %.1f ps short at SS" $branch $::clock_buffer $next]
    } else {
      # The buffer is found as the driver of its loads, since insert_buffer
      # appends a number to the name that it is given.
      set load [lindex $loads 0]
      set load_inst [$::block findInst [file dirname $load]]
      set fine [[[[$load_inst findITerm [file tail $load]] getNet] getFirstOutput] getInst]
      if {[[$fine getMaster] getName] ne $::clock_buffer} {
        error "the fine step's buffer in front of [lindex $loads 0] is [$fine getName], a [[$fine getMaster] getName]"
      }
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
      puts [format "%s_fine: one %s would leave %.1f ps, not kept" $branch $::clock_buffer $next]
    }
  }
  set after [centre_difference]
  puts [format "%s: centre of the top's register range minus the tiles' %.1f ps at SS before, %.1f after, %d buffers" \
    $prefix $before $after $count]
  return [list $before $after $count]
}
