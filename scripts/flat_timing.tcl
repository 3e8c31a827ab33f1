# Usage: FLAT_CORNER=slow|fast|typical SIGNOFF_MODE=func|shift FLAT_TOP_NETLIST=V FLAT_TOP_SPEF=SPEF FLAT_TILE_NETLIST=V
#   FLAT_TILE_SPEFS="u_tile0 SPEF ..." FLAT_REFERENCES=FILE FLAT_OUT=DIR sta -no_init -no_splash -exit scripts/flat_timing.tcl
# FLAT_REFERENCES holds a line "clock register-pin" for each clock whose port
# budgets count from a register (scripts/reference_pins.tcl writes it).
foreach name {FLAT_CORNER SIGNOFF_MODE FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEFS FLAT_REFERENCES FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  inputs: $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
set missing {}
foreach path [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_NETLIST) $::env(FLAT_REFERENCES)] {
  if {![file exists $path]} { lappend missing $path }
}
dict for {instance path} $::env(FLAT_TILE_SPEFS) {
  if {![file exists $path]} { lappend missing $path }
}
if {[llength $missing]} {
  puts "FAIL  inputs: missing [join $missing {, }]"
  exit 1
}
source flow/ldpc_cluster/settings.tcl
suppress_msg 1212

# LIBERTY
# The kit's oldest view of each group, as the flow's loader takes it, with
# clock gates that pass the clock in the shift mode (scripts/kit_timing.tcl).
# The SRAM has only its typical view, which the SDC derates by 10%.
source scripts/kit_timing.tcl
read_kit_liberty $corner $vt_flavours $out/liberty
read_liberty [lindex $macro_libs 1]

# NETLISTS
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ldpc_cluster
set tiles {}
foreach cell [get_cells -filter "ref_name == ldpc_tile" *] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort $tiles]
if {[llength $tiles] != 8} {
  puts "FAIL  inputs: [llength $tiles] instances of ldpc_tile in the top netlist, 8 wanted"
  exit 1
}

# PARASITICS
# Each tile copy gets the tile's SPEF under its instance path. The top's SPEF
# is read again after the SDC, whose set_load is otherwise timed wrongly.
set started [clock seconds]
foreach tile $tiles {
  if {[dict exists $::env(FLAT_TILE_SPEFS) $tile]} {
    read_spef -path $tile [dict get $::env(FLAT_TILE_SPEFS) $tile]
  } else {
    puts "note: no SPEF given for $tile"
  }
}
read_spef $::env(FLAT_TOP_SPEF)

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers of the
# level that is signed off. Where the tiles are hardened blocks, the
# constraints' pick sees the cluster's own registers only; here it would see
# every register inside the tiles too, and move each budget by the tiles'
# later clock (run 027: a reference inside u_tile3 at 542.5 ps). So each call
# of at_mean_arrival is replaced by the register that the hardened session
# names at this corner and mode, and the copy is read instead.
set source [open $constraints r]
set text [read $source]
close $source
set references [dict create]
set file [open $::env(FLAT_REFERENCES) r]
foreach line [split [string trim [read $file]] \n] {
  if {![regexp {^(\S+) (\S+)$} $line -> clock name]} {
    puts "FAIL  references: unparsed line in $::env(FLAT_REFERENCES): $line"
    exit 1
  }
  dict set references $clock $name
}
close $file
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
  if {![dict exists $references $clock]} {
    puts "FAIL  references: no register given for $clock"
    exit 1
  }
}
dict for {clock name} $references {
  set found [get_pins -quiet $name]
  if {[llength $found] != 1 || [get_full_name $found] ne $name} {
    puts "FAIL  references: $clock's register pin $name is not in the flat netlist"
    exit 1
  }
  set call "\[at_mean_arrival $clock\]"
  if {[string first $call $text] < 0} {
    puts "FAIL  references: $constraints does not pick a register for $clock"
    exit 1
  }
  set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"] $text]
  puts "reference $mode $corner: $clock counts from $name"
}
if {[string first at_mean_arrival $text] >= 0} {
  puts "FAIL  references: the copy still picks a register"
  exit 1
}
# The pick also propagated the clocks, once the tree is built; the copy does
# that where the constraints load the sign-off procedures.
set count [regsub -line {^source /opt/signoff/sdc\.tcl$} $text \
  "&\n# The clock trees are built.\nset_propagated_clock \[all_clocks\]" text]
if {$count != 1} {
  puts "FAIL  references: $constraints does not load the sign-off procedures once"
  exit 1
}
set copy [open $out/constraints.sdc w]
puts $copy "# Written by scripts/flat_timing.tcl from $constraints, each register pick replaced."
puts -nonewline $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $out/constraints.sdc
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    puts "FAIL  references: clock [get_name $clock] is not propagated"
    exit 1
  }
}
read_spef $::env(FLAT_TOP_SPEF)

# EDGE NETS
# OpenSTA takes a driver's parasitics from the driver's own net, so each net
# that crosses a tile's edge would end there: a tile's output would drive
# none of the top's wire, and a tile's input none of the tile's. Each such
# net is joined into one network (see scripts/stitch_spef.py) and read last.
set stitch [list python3 scripts/stitch_spef.py $::env(FLAT_TOP_SPEF) $out/stitched.spef]
dict for {instance path} $::env(FLAT_TILE_SPEFS) {
  lappend stitch $instance $path
}
if {[catch {exec {*}$stitch 2>@1} result]} {
  puts "FAIL  parasitics $mode $corner: the nets across the tile edges could not be joined: $result"
  exit 1
}
puts $result
read_spef $out/stitched.spef
puts "parasitics and constraints read in [expr {[clock seconds] - $started}] s"

set report [open $out/timing.txt w]
set failures 0
proc item {ok name text} {
  set line [format "%-4s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  puts $line
  puts $::report $line
  if {!$ok} { incr ::failures }
}

# ANNOTATION
# The report lists each driver that lacks parasitics, followed by those of its
# loads that lack them. A driver listed alone has none at all, which fails
# when its net has loads. A load listed under a driver is one that the
# driver's network does not reach; with the edge nets joined there should be
# none, and any fails the edge item.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $report $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  item 0 "parasitics $mode $corner" "report_parasitic_annotation gave no count"
} else {
  set drivers [dict create]
  set split_by_level [dict create]
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      set driver $name
      dict set drivers $driver 0
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      dict incr drivers $driver
      dict incr split_by_level [expr {[regexp {^(u_tile\d+)/} $name -> tile] ? $tile : "top"}]
    }
  }
  set bare {}
  set unloaded {}
  set split_loads 0
  dict for {name loads} $drivers {
    if {$loads} {
      incr split_loads $loads
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [sta::find_pin [string map {\\ {}} $name]]
    }
    if {$pin eq "NULL"} {
      set pin [get_ports -quiet [string map {\\ {}} $name]]
    }
    set net [expr {$pin eq "" || $pin eq "NULL" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
      lappend unloaded $name
    } else {
      lappend bare $name
    }
  }
  puts $report "drivers with loads and no parasitics: [llength $bare]\n[join $bare \n]"
  puts $report "drivers without loads: [llength $unloaded]\n[join $unloaded \n]"
  set by_level [dict create]
  foreach name $bare {
    dict incr by_level [expr {[regexp {^(u_tile\d+)/} $name -> tile] ? $tile : "top"}]
  }
  set levels [join [lmap {level count} $by_level {string cat "$level $count"}] {, }]
  item [expr {![llength $bare]}] "parasitics $mode $corner" \
    "[llength $bare] drivers with loads and no parasitics[expr {[llength $bare] ? " ($levels)" : ""}]; [llength $unloaded] drivers without loads not judged"
  set split_levels [join [lmap {level count} $split_by_level {string cat "$level $count"}] {, }]
  item [expr {!$split_loads}] "edges $mode $corner" \
    "$split_loads loads that their driver's parasitics do not reach[expr {$split_loads ? " ($split_levels)" : ""}]"
}

# CLOCKS, ENDPOINTS AND SLACK
# Every register must have a data pin that a setup or hold check times, and
# OpenSTA must count no clock pin without a clock and no endpoint without a
# constraint; otherwise WNS and TNS would cover only what is timed.
set started [clock seconds]
judge_timed $mode $corner
judge_slack $mode $corner
puts "timed in [expr {[clock seconds] - $started}] s"

close $report
sta::redirect_file_append_begin $out/timing.txt
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap input fanout} -format full_clock_expanded
}
sta::redirect_file_end

# CLOCK ARRIVALS
# The latency of each dec_clk register and SRAM clock pin, midway between its
# early and late rising arrival, so that the OCV derates cancel.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\(clock prop} [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}
set arrivals [open $out/arrivals.txt w]
puts $arrivals "# corner $corner, mode $mode: pin, kind, latency in ps"
# all_registers counts the SRAMs' clock pins too, so they are written once,
# as SRAM pins.
set srams [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x256" *] {
  foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"] {
    dict set srams [get_full_name $pin] $pin
  }
}
foreach pin [all_registers -clock dec_clk -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $srams $name]} {
    puts $arrivals "$name register [latency $pin]"
  }
}
dict for {name pin} $srams {
  puts $arrivals "$name sram [latency $pin]"
}
close $arrivals

exit [expr {$failures ? 1 : 0}]
