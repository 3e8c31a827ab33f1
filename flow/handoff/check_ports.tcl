# Usage: CHECK_LEF=LEF CHECK_LIBS="LIB..." CHECK_NETLIST=V [CLUSTER_TILE_LEF=LEF CLUSTER_TILE_LIB=LIB]
#   openroad -no_init -exit flow/handoff/check_ports.tcl
set failures 0
proc item {ok name text} {
  puts [format "%-4s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

foreach name {CHECK_LEF CHECK_LIBS CHECK_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  inputs: $name is not set"
    exit 1
  }
}
set missing {}
foreach path [list $::env(CHECK_LEF) {*}$::env(CHECK_LIBS) $::env(CHECK_NETLIST)] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "FAIL  inputs: missing [join $missing {, }]"
  exit 1
}

# KIT AND MACROS
# The netlist is linked against the kit and the views of the tile and the
# bank that the layout was made with.
source flow/ldpc_cluster/settings.tcl
set corners {slow}
source flow/common/load.tcl
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $macro_libs {
  read_liberty $lib
}

# NETLIST
# A missing master or module is only a warning in the reader, so every
# warning of the link fails.
sta::redirect_string_begin
set failed [catch {
  read_verilog $::env(CHECK_NETLIST)
  link_design ldpc_cluster
} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $messages]
if {$failed || [llength $warnings]} {
  item 0 "netlist link" "[expr {$failed ? $result : ""}] [join $warnings {; }]"
  exit 1
}
set ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
item [expr {[dict size $ports] > 0}] "netlist link" "ldpc_cluster linked, [dict size $ports] port bits"

proc compare {view pins} {
  set absent {}
  set turned {}
  dict for {name direction} $::ports {
    if {![dict exists $pins $name]} {
      lappend absent $name
    } elseif {[dict get $pins $name] ne $direction} {
      lappend turned "$name ([dict get $pins $name], $direction in the netlist)"
    }
  }
  set extra {}
  foreach name [dict keys $pins] {
    if {![dict exists $::ports $name]} {
      lappend extra $name
    }
  }
  set problems {}
  if {[llength $absent]} {
    lappend problems "no pin for [join $absent {, }]"
  }
  if {[llength $turned]} {
    lappend problems "other direction for [join $turned {, }]"
  }
  if {[llength $extra]} {
    lappend problems "pins not in the netlist [join $extra {, }]"
  }
  item [expr {![llength $problems]}] "$view pins" \
    [expr {[llength $problems] ? [join $problems {; }] : "[dict size $pins] pins, each a port of the netlist with its direction"}]
}

# ABSTRACT
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster ldpc_cluster]
if {$master eq "NULL"} {
  item 0 "lef" "$::env(CHECK_LEF) has no macro ldpc_cluster"
  exit 1
}
set pins [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    dict set supplies [$mterm getName] [list $type [lsort -unique $layers] [llength $layers]]
  } else {
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
compare lef $pins

set supply_text {}
set supply_ok 1
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    set supply_ok 0
    lappend supply_text "no $name"
    continue
  }
  lassign [dict get $supplies $name] found layers shapes
  if {$found ne $type || "M9" ni $layers} {
    set supply_ok 0
  }
  lappend supply_text "$name $found, $shapes shapes on [join $layers {, }]"
}
item $supply_ok "lef supply pins" [join $supply_text {; }]

# Each routing layer must be obstructed over the whole outline by one
# rectangle.
set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set open {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $covered} {
    lappend open $layer
  }
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
item [expr {![llength $open]}] "lef obstructions" \
  [expr {[llength $open] ? "not obstructed over the whole $width x $height um outline: [join $open {, }]" : "M1 to M9 obstructed over the whole $width x $height um outline"}]

# LIBERTY
foreach path $::env(CHECK_LIBS) {
  set source [open $path r]
  set text [read $source]
  close $source
  if {![regexp {^\s*library\s*\(\s*"?(\w+)"?\s*\)} $text -> name]} {
    item 0 "liberty [file tail $path]" "no library group"
    continue
  }
  read_liberty $path
  set library [sta::find_liberty $name]
  set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell ldpc_cluster]}]
  if {$cell eq "NULL"} {
    item 0 "liberty [file tail $path]" "no cell ldpc_cluster in library $name"
    continue
  }
  set pins [dict create]
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set bit [$members next]
        dict set pins [get_name $bit] [string map {bidirect inout} [get_property $bit direction]]
      }
      $members finish
    } else {
      dict set pins [get_name $port] [string map {bidirect inout} [get_property $port direction]]
    }
  }
  $iterator finish
  compare "liberty [file tail $path]" $pins

  # Both clock tree paths on each clock pin, the earliest not after the latest.
  foreach clock {dec_clk fab_clk} {
    set start [string first "pin(\"$clock\")" $text]
    set end [string length $text]
    foreach next {pin bus} {
      set found [string first "\n    $next\(" $text [expr {$start + 1}]]
      if {$found > 0 && $found < $end} {
        set end $found
      }
    }
    set group [expr {$start < 0 ? "" : [string range $text $start $end]}]
    set delays [dict create]
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);} $kind]
      if {[regexp $pattern $group -> rise fall]} {
        dict set delays $kind [list $rise $fall]
      }
    }
    set name "liberty [file tail $path] $clock"
    if {[dict size $delays] != 2} {
      item 0 $name "no min_clock_tree_path and max_clock_tree_path"
      continue
    }
    lassign [dict get $delays min] min_rise min_fall
    lassign [dict get $delays max] max_rise max_fall
    item [expr {$min_rise <= $max_rise && $min_fall <= $max_fall}] $name \
      [format "clock tree path rise %.1f to %.1f ps, fall %.1f to %.1f ps" $min_rise $max_rise $min_fall $max_fall]
  }
}

exit [expr {$failures ? 1 : 0}]
