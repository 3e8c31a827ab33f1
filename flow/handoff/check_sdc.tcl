# Usage: CHECK_SDC=SDC CHECK_NETLIST=V CHECK_MACRO_LIBS="LIB..." sta -no_init -exit flow/handoff/check_sdc.tcl
set failures 0
proc item {ok name text} {
  puts [format "%-4s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

foreach name {CHECK_SDC CHECK_NETLIST CHECK_MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  inputs: $name is not set"
    exit 1
  }
}
set sdc $::env(CHECK_SDC)
set missing {}
foreach path [list $sdc $::env(CHECK_NETLIST) {*}$::env(CHECK_MACRO_LIBS)] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "FAIL  inputs: missing [join $missing {, }]"
  exit 1
}

# LIBERTY AND NETLIST
set platform $::env(FLOW_HOME)/platforms/asap7
# The kit's timing groups from output ports are known and harmless.
suppress_msg 1212
foreach flavour {R L} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]] 0]
  }
}
foreach lib $::env(CHECK_MACRO_LIBS) {
  read_liberty $lib
}
sta::redirect_string_begin
set failed [catch {
  read_verilog $::env(CHECK_NETLIST)
  link_design ldpc_cluster
} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
if {$failed || [llength $warnings]} {
  item 0 "netlist link" "[expr {$failed ? $result : ""}] [join $warnings {; }]"
  exit 1
}

# CONSTRAINTS
# OpenSTA only warns about a name that matches nothing, so every warning fails.
set name "sdc [file tail $sdc]"
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
set others [lsearch -all -inline -not -regexp [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages] {not found}]
if {[llength $unmatched]} {
  item 0 $name "objects not found: [join $unmatched {; }]"
}
if {$failed} {
  item 0 $name "read_sdc stopped: $result"
} elseif {[llength $others]} {
  item 0 $name "messages: [join $others {; }]"
}
if {!$failed && ![llength $unmatched] && ![llength $others]} {
  set clocks {}
  set ideal {}
  foreach clock [all_clocks] {
    lappend clocks [format "%s %g ps" [get_name $clock] [get_property $clock period]]
    if {![get_property $clock is_propagated]} {
      lappend ideal [get_name $clock]
    }
  }
  item [expr {[llength $clocks] == 2 && ![llength $ideal]}] $name \
    "read with every object found; clocks [join $clocks {, }][expr {[llength $ideal] ? ", not propagated: [join $ideal {, }]" : ", propagated"}]"
}

exit [expr {$failures ? 1 : 0}]
