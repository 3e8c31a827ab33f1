# Usage: CHECK_TOP=MODULE CHECK_NETLIST=V CHECK_SPEF=SPEF [CHECK_MACRO_LIBS="LIB..."]
#   sta -no_init -exit flow/handoff/check_spef.tcl
set failures 0
proc item {ok name text} {
  puts [format "%-4s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

foreach name {CHECK_TOP CHECK_NETLIST CHECK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  inputs: $name is not set"
    exit 1
  }
}
set top $::env(CHECK_TOP)
set macro_libs [expr {[info exists ::env(CHECK_MACRO_LIBS)] ? $::env(CHECK_MACRO_LIBS) : ""}]
set missing {}
foreach path [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) {*}$macro_libs] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "FAIL  inputs: missing [join $missing {, }]"
  exit 1
}

# LIBERTY
set platform $::env(FLOW_HOME)/platforms/asap7
# The kit's timing groups from output ports are known and harmless.
suppress_msg 1212
foreach flavour {R L} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]] 0]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# NETLIST AND PARASITICS
# The reader reports a missing cell, and the SPEF reader a net or pin that
# the netlist lacks, only as warnings, so every warning fails.
sta::redirect_string_begin
set failed [catch {
  read_verilog $::env(CHECK_NETLIST)
  link_design $top
  read_spef $::env(CHECK_SPEF)
} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
if {$failed || [llength $warnings]} {
  item 0 "parasitics $top" "reading: [expr {$failed ? $result : ""}] [join $warnings {; }]"
  exit 1
}

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $report -> partial]} {
  puts $report
  item 0 "parasitics $top" "report_parasitic_annotation gave no counts"
  exit 1
}

# Each listed name is a driver pin or an input port, and a load under a
# partly annotated driver is indented once more. Drivers without loads (the
# clock tree's dummy loads, an unused input) are counted and not judged.
proc find_object {name} {
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set pin [sta::find_pin $candidate]
    if {$pin ne "NULL"} {
      return $pin
    }
    set port [get_ports -quiet $candidate]
    if {[llength $port] == 1} {
      return $port
    }
  }
  return ""
}
set loaded {}
set unloaded 0
set unresolved {}
set partial_loads 0
set section ""
foreach line [split $report \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^  (\S+)$} $line]} {
    incr partial_loads
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section ne "whole"} {
      continue
    }
    set object [find_object $name]
    if {$object eq ""} {
      lappend unresolved $name
      continue
    }
    # A top port's net is found by its name, and a pin without a net gives NULL.
    if {[get_property $object is_port]} {
      set net [get_nets -quiet $name]
    } else {
      set net [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $object] NULL]
    }
    set loads 0
    if {[llength $net]} {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
      lappend loaded "[get_full_name [lindex $net 0]] from $name"
    } else {
      incr unloaded
    }
  } elseif {[string trim $line] ne ""} {
    lappend unresolved "line '$line'"
  }
}
set listed [expr {[llength $loaded] + $unloaded + [llength $unresolved]}]
if {$listed != $unannotated || [llength $unresolved]} {
  item 0 "parasitics $top" "$unannotated unannotated drivers reported, $listed listed, not understood: [join $unresolved {, }]"
} else {
  set nets [llength [get_nets *]]
  item [expr {![llength $loaded] && !$partial}] "parasitics $top" \
    "[llength $loaded] loaded nets without parasitics[expr {[llength $loaded] ? " ([join [lrange $loaded 0 9] {, }])" : ""}], $partial partly annotated ($partial_loads loads); $unloaded drivers without loads not judged; $nets nets"
}

exit [expr {$failures ? 1 : 0}]
