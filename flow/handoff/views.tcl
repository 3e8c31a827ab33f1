# One session a corner, because with several corners loaded the fast view gets
# the slow corner's delays.
source flow/ldpc_cluster/settings.tcl
set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/common/load.tcl
set cluster $::env(HANDOFF_CLUSTER)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
file mkdir $out $work
set ::clock_tree_built 1

# MACRO VIEWS
# The tile's view of this corner. The bank has only a typical view, which
# serves every corner.
read_liberty [string map [list _slow.lib _$corner.lib] $tile_lib]
read_liberty $bank_lib

# CONSTRAINTS
# The SDC's driving cell would be counted into every arc of the model, as in
# the tile's views, so the model is timed from a copy without it.
set source [open $constraints r]
set text [read $source]
close $source
set undriven [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
if {$undriven eq $text} {
  error "$constraints sets no driving cell"
}
set constraints $work/ldpc_cluster_$corner.sdc
set copy [open $constraints w]
puts -nonewline $copy $undriven
close $copy

# TIMING MODEL
# write_timing_model leaves out the SDC's port delays, loads and derates.
read_design $cluster/final.odb
read_spef $cluster/final.spef
set library $out/ldpc_cluster_$corner.lib
write_timing_model -library_name ldpc_cluster_$corner -cell_name ldpc_cluster $library

# CLOCK TREE PATHS
# write_timing_model picks the earliest and latest sink with the tiles' own
# insertion delay counted, but writes only the delay up to the sink's pin. On
# run 022 at SS that gave 274.5 ps for the latest falling edge, a tile's clock
# pin, where the tile's registers see 602.3 ps. The latencies are taken here
# from the same sinks with the tile's insertion delay and, as in the model,
# without derates, and written over the model's values.
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  error "session time unit is not 1 ps"
}
unset_timing_derate
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set report [sta::redirect_string_end]
puts $report
set latencies [dict create]
foreach line [split $report \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    set edge ""
  } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
    if {$from ne $to} {
      error "$clock reaches a sink inverted, which the clock tree paths here do not cover"
    }
    set edge $from
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
    dict set latencies $clock $edge [list $early $late]
  }
}

set source [open $library r]
set text [read $source]
close $source
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  error "$library is not in ps"
}
foreach clock {dec_clk fab_clk} {
  set start [string first "pin(\"$clock\") \{" $text]
  if {$start < 0} {
    error "$library has no pin $clock"
  }
  set end [string length $text]
  foreach next {pin bus} {
    set found [string first "\n    $next\(" $text [expr {$start + 1}]]
    if {$found > 0 && $found < $end} {
      set end $found
    }
  }
  foreach kind {min max} {
    set side [expr {$kind eq "min" ? 0 : 1}]
    set values {}
    foreach edge {rise fall} {
      if {![dict exists $latencies $clock $edge]} {
        error "report_clock_latency gave no $edge latency for $clock"
      }
      lappend values [format %.5f [lindex [dict get $latencies $clock $edge] $side]]
    }
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}} $kind]
    if {![regexp -indices -start $start $pattern $text found] || [lindex $found 0] > $end} {
      error "$library has no ${kind}_clock_tree_path on $clock"
    }
    set group [string range $text {*}$found]
    regsub {(cell_rise\(scalar\) \{\s*values\(")[-0-9.]+} $group "\\1[lindex $values 0]" group
    regsub {(cell_fall\(scalar\) \{\s*values\(")[-0-9.]+} $group "\\1[lindex $values 1]" group
    set text [string replace $text {*}$found $group]
    puts "$clock ${kind}_clock_tree_path at $corner: rise [lindex $values 0] ps, fall [lindex $values 1] ps"
  }
}
set marked [regsub {comment\s*:\s*"";} $text \
  "comment : \"write_timing_model, clock tree paths measured again by flow/handoff/views.tcl\";" text]
if {$marked != 1} {
  error "$library has no empty comment to mark"
}
set target [open $library w]
puts -nonewline $target $text
close $target

# The fast view serves hold at the chip: its clock-to-output arcs are moved to
# the earliest arrival (see flow/common/hold_view.tcl).
if {$corner eq "fast"} {
  source flow/common/hold_view.tcl
  puts "hold view: [earliest_clock_outputs $library] clock-to-output tables moved to the earliest arrival"
}

if {$corner ne "slow"} {
  exit
}

# SUPPLY PINS
# The grid is fed at the bumps, so the block has no supply pins of its own.
# Every M9 strap of a rail becomes a shape of that rail's pin here, in this
# session only, so that the abstract carries them.
set supply_layer M9
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  if {!$straps} {
    error "$name has no strap on $supply_layer"
  }
  puts "supply pin $name: $straps straps on $supply_layer"
}

write_abstract_lef -bloat_occupied_layers $out/ldpc_cluster.lef

# OBSTRUCTIONS
# The abstract obstructs each layer only as far as the block's shapes reach,
# which left a 1.057 um strip along the north edge open. Each layer's one
# rectangle is widened to the die, since no wire of the chip may cross the
# block.
set die [$block getDieArea]
set outline [format "RECT  %s %s %s %s ;" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  ord::dbu_to_microns $value
}]]
set file [open $out/ldpc_cluster.lef r]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
  error "the abstract has no obstruction section"
}
set section [string range $text {*}$span]
set layers [regexp -all {\n    LAYER \S+ ;} $section]
set count [regsub -all {RECT  [-0-9.]+ [-0-9.]+ [-0-9.]+ [-0-9.]+ ;} $section $outline section]
if {!$layers || $count != $layers} {
  error "the abstract's obstructions hold $count rectangles on $layers layers, one a layer expected"
}
set file [open $out/ldpc_cluster.lef w]
puts -nonewline $file [string replace $text {*}$span $section]
close $file
puts "abstract: $layers obstructions widened to the die ($outline)"
