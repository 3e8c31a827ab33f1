# Usage: [SKEW_CORNERS="slow typical fast"] tclsh scripts/check_skew.tcl "SDC ..." ARRIVALS ...,
# with each ARRIVALS file from scripts/flat_timing.tcl. Every corner named in
# SKEW_CORNERS (by default the three of the sign-off) must come in exactly one file.
lassign $argv constraints
set files [lrange $argv 1 end]
set wanted_corners {slow typical fast}
if {[info exists ::env(SKEW_CORNERS)]} { set wanted_corners $::env(SKEW_CORNERS) }
set tile_limit 80.0              ;# ps, spread of the registers of one tile
set cluster_limit 100.0          ;# ps, spread of every dec_clk register of the cluster

set failures 0
proc item {ok name text} {
  puts [format "%-4s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr ::failures }
}

# CLOCK-PATH SLEW
# A limit on clock-path slew in the constraints would need its own check on
# the final layout, which this script does not make.
set limited {}
foreach path $constraints {
  if {![file exists $path]} {
    item 0 inputs "$path is missing"
    exit 1
  }
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_max_transition\M.*-clock_path} $line]} {
      lappend limited "$path: [string trim $line]"
    }
  }
  close $file
}
if {[llength $limited]} {
  item 0 "clock-path slew" "the constraints limit clock-path slew, and nothing measures it: [join $limited {; }]"
} else {
  puts "N/A   clock-path slew: no set_max_transition -clock_path in [join $constraints { or }], so no clock-path slew limit applies"
}

# SKEW BY CORNER
set corners_read {}
foreach path $files {
  if {![file exists $path]} {
    item 0 inputs "$path is missing"
    exit 1
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  if {![regexp {^# corner (\S+), mode (\S+):} [lindex $lines 0] -> corner mode]} {
    item 0 inputs "$path has no corner line"
    exit 1
  }
  if {$corner in $corners_read} {
    item 0 inputs "corner $corner comes in more than one file"
    exit 1
  }
  lappend corners_read $corner
  set groups [dict create]
  set srams {}
  set unclocked {}
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] == 2 && [lindex $line 1] in {register sram}} {
      lappend unclocked [lindex $line 0]
      continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      item 0 inputs "unread line in $path: $line"
      exit 1
    }
    lassign $line pin kind latency
    if {$kind eq "sram"} {
      lappend srams $pin $latency
      continue
    }
    set group [expr {[regexp {^(u_tile\d+)/} $pin -> tile] ? $tile : "top"}]
    dict lappend groups $group $latency
  }
  if {[llength $unclocked]} {
    item 0 "clock arrivals $corner" "[llength $unclocked] dec_clk clock pins without a propagated arrival, such as [lrange $unclocked 0 4]"
  }
  set tiles [lsort [lsearch -all -inline -regexp [dict keys $groups] {^u_tile}]]
  if {[llength $tiles] != 8 || ![dict exists $groups top]} {
    item 0 inputs "$path holds registers of [llength $tiles] tiles and [expr {[dict exists $groups top] ? "" : "not "}]of the top"
    exit 1
  }

  foreach tile $tiles {
    set times [dict get $groups $tile]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    item [expr {$high - $low <= $tile_limit}] "tile skew $tile $corner" \
      [format "%.1f ps over %d registers (%.1f to %.1f ps), at most %.0f ps wanted" \
        [expr {$high - $low}] [llength $times] $low $high $tile_limit]
  }

  set all [concat {*}[dict values $groups]]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set top [dict get $groups top]
  item [expr {$high - $low <= $cluster_limit}] "cluster skew $corner" \
    [format "%.1f ps over %d registers (%.1f to %.1f ps; top %.1f to %.1f ps), at most %.0f ps wanted" \
      [expr {$high - $low}] [llength $all] $low $high [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $cluster_limit]

  # The SRAM clock pins are listed apart and not judged against the limit.
  foreach {pin latency} $srams {
    puts [format "info  SRAM clock %s %s: %.1f ps, %+.1f ps from the registers' mean" $pin $corner $latency \
      [expr {$latency - [tcl::mathop::+ {*}$all] / [llength $all]}]]
  }
}
set missing {}
foreach corner $wanted_corners {
  if {$corner ni $corners_read} { lappend missing $corner }
}
if {[llength $missing]} {
  item 0 inputs "no arrivals for the corner(s) [join $missing {, }]; read: [join $corners_read {, }]"
}
exit [expr {$failures ? 1 : 0}]
