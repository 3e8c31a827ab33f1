# Interface: source in a session that has just written a block's fast timing
# view with write_timing_model; proc earliest_clock_outputs LIB rewrites that
# view in place and returns the number of arcs it changed.
#
# write_timing_model builds each clock-to-output arc from the latest arrival
# at the output (OpenSTA, search/MakeTimingModel.cc, findClkedOutputPaths:
# delays.value(output_rf, min_max_) with min_max_ set to max), with port
# delays, port loads and derates set aside. A top that reads the view takes
# the same arc for its hold checks, so a view of the fast corner gives hold
# from the block's latest clock and latest register. On run 024's tile the
# latest arrival at the 75 outputs was 4.8 to 8.5 ps after the earliest at FF
# (res_data[36]: 204.8 against 196.6 ps, rising).
#
# The fast view serves hold, so each clock-to-output table is moved by the
# earliest minus the latest arrival at that output, measured here in the
# model's conditions: no derates and no port load. Setup at the fast corner
# then reads the earliest arrival too; setup is judged at the slow corner,
# whose view keeps the latest arrival.

proc lib_table_values {text} {
  if {![regexp {values\("([^"]*)"\)} $text -> values]} {
    error "hold_view: no values in table"
  }
  return [split [string map {" " ""} $values] ,]
}

proc lib_table_index {text} {
  if {![regexp {index_1\("([^"]*)"\)} $text -> index]} {
    error "hold_view: no index_1 in table"
  }
  return [split [string map {" " ""} $index] ,]
}

# Linear interpolation, and extrapolation from the end segments.
proc lib_table_at {index values x} {
  set n [llength $index]
  set i 0
  while {$i < $n - 2 && $x > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# The earliest arrival from a path end, whose start must be a register, so
# that an input's path through the block does not count.
proc earliest_output_arrival {port rise_fall} {
  set path_end [find_timing_paths -unconstrained -path_delay min -${rise_fall}_to $port]
  if {$path_end eq ""} {
    return {}
  }
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} {
    error "hold_view: [get_full_name $port] $rise_fall min starts at port [get_full_name $start]"
  }
  return [get_property [lindex [get_property $path_end points] end] arrival]
}

# The latest arrival at the port's vertex, which the model's table must give
# at the port's load. A port can have no setup check (scan_out in the
# functional mode), so this does not go through a path end.
proc latest_output_arrival {port rise_fall} {
  set pin [sta::get_port_pin_error port [get_full_name $port]]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $rise_fall max]
  if {$path eq "NULL" || $path eq ""} {
    return {}
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc earliest_clock_outputs {lib} {
  foreach type {cell_delay net_delay} {
    foreach early_late {-early -late} {
      set_timing_derate $early_late -$type 1.0
    }
  }
  set_load 0 [all_outputs]

  set file [open $lib r]
  set text [read $file]
  close $file
  set original $text

  set changed 0
  set edited {}
  set position 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} {
      error "hold_view: no pin $name in $lib"
    }
    set end [string first "pin(" $text [expr {$start + 1}]]
    if {$end < 0} {
      set end [string length $text]
    }
    set block [string range $text $start [expr {$end - 1}]]
    set timings [regexp -all {timing\(\)} $block]
    if {$timings == 0} {
      continue
    }
    if {$timings != 1 || ![string match "*timing_type : rising_edge;*" $block]} {
      error "hold_view: pin $name has $timings timing groups, expected one rising_edge arc"
    }
    if {![regexp {capacitance : ([0-9.eE+-]+);} $block -> load]} {
      error "hold_view: pin $name has no capacitance"
    }
    foreach rise_fall {rise fall} {
      set earliest [earliest_output_arrival $port $rise_fall]
      set latest [latest_output_arrival $port $rise_fall]
      if {$earliest eq {} || $latest eq {}} {
        error "hold_view: pin $name has a clock arc but no timed $rise_fall path"
      }
      set table_start [string first "cell_$rise_fall\(" $block]
      set table_end [string first "\}" $block $table_start]
      if {$table_start < 0 || $table_end < 0} {
        error "hold_view: pin $name has no cell_$rise_fall table"
      }
      set table [string range $block $table_start $table_end]
      set index [lib_table_index $table]
      set values [lib_table_values $table]
      # The view's table at the port's own load is the latest arrival.
      set at_load [lib_table_at $index $values $load]
      if {abs($at_load - $latest) > 1.0} {
        error [format "hold_view: pin %s cell_%s reads %.2f ps at %.4f fF, the latest arrival is %.2f ps" \
          $name $rise_fall $at_load $load $latest]
      }
      set shift [expr {$earliest - $latest}]
      set moved {}
      foreach value $values {
        lappend moved [format %.5f [expr {$value + $shift}]]
      }
      set new_table [regsub {values\("[^"]*"\)} $table "values(\"[join $moved ,]\")"]
      set block [string replace $block $table_start $table_end $new_table]
      incr changed
    }
    lappend edited $start $end $block
  }

  # Replace the pin blocks from the last in the file to the first, so that
  # the offsets of the blocks before each one still hold. A moved table can
  # be longer or shorter than before.
  set blocks {}
  foreach {start end block} $edited {
    lappend blocks [list $start $end $block]
  }
  foreach item [lsort -integer -decreasing -index 0 $blocks] {
    lassign $item start end block
    set text [string replace $text $start [expr {$end - 1}] $block]
  }
  # Only numbers may differ from the view as written.
  if {[regsub -all {[-+0-9.eE]+} $text {#}] ne [regsub -all {[-+0-9.eE]+} $original {#}]} {
    error "hold_view: the rewritten $lib differs from the model in more than its numbers"
  }
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
  return $changed
}
