# SLEW ON THE ROUTED WIRES
# repair_design judges slew on estimated wires, and the ECO routes again only
# the nets it changes, so a net whose routed wire sets its slew can stay over
# a limit after the ECO. In run 024 these were two buffers into four tiles'
# pins (0.329 and 0.322 ns at SS against 0.32 ns) and three result-row
# registers at the far end of one leaf net (64.8 ps at SS, 60.7 ps at TT
# against 60 ps). On the parasitics of the ECO's route, each buffer whose
# output is over the signal limit less the margin is swapped for a stronger
# buffer of its flavour, and the clock sinks over 60 ps at SS get one clock
# buffer for each net, halfway from its driver to their centre. Sign-off
# holds clock pins to 60 ps at TT, where these wires read about 6% less than
# at SS. The ECO's own target of 50 ps at SS, tried here first, also put a
# second buffer in front of a register that the ECO had already given one,
# which made it the cluster's latest register (skew 101.0 ps at SS against
# 100 ps).
proc repair_routed_slew {stage} {
  set signal_limit 320          ;# ps, the constraints' limit
  set signal_margin 30          ;# ps
  set clock_target 60           ;# ps at SS
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::find_timing

  # SIGNAL DRIVERS
  set resized {}
  set resized_names [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_([RL])$} $master -> drive flavour] || $drive >= 6} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $signal_limit - $signal_margin} {
      replace_cell [get_cells [$inst getName]] BUFx6f_ASAP7_75t_$flavour
      lappend resized [format "%s %s %.1f ps" [$inst getName] $master $slew]
      dict set resized_names [$inst getName] 1
    }
  }
  foreach line $resized {
    puts "$stage: $line at SS, now BUFx6f"
  }
  # Other drivers are only reported, and one over the limit itself stops the
  # stage, since sign-off would fail it. The tiles' and banks' outputs are
  # judged in their own views.
  foreach pin [get_pins -hierarchical */*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $signal_limit - $signal_margin} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $resized_names [$inst getName]] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    if {$slew > $signal_limit} {
      error [format "%s: %s at %.1f ps at SS, over the %d ps limit" $stage [get_full_name $pin] $slew $signal_limit]
    }
    puts [format "%s: %s at %.1f ps at SS, within the limit but not repaired" $stage [get_full_name $pin] $slew]
  }

  # CLOCK SINKS
  set groups [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_target} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend groups [[$iterm getNet] getName] $pin
    }
  }
  set buffers 0
  dict for {net_name pins} $groups {
    set net [$block findNet $net_name]
    set xs {}
    set ys {}
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    set driver_box [[$net getFirstOutput] getBBox]
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + [$driver_box xCenter]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + [$driver_box yCenter]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $::clock_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name ${stage}_sink_buffer_$buffers -net_name ${stage}_sink_buffer_${buffers}_net
    puts "$stage: [llength $pins] clock sinks of $net_name over $clock_target ps at SS, one clock buffer"
    incr buffers
  }
  return [list [llength $resized] $buffers]
}
