# Procedures that the flat timing session, the register pick, the hand-off
# SDC and their test share: the kit's Liberty as the sessions read it, and the two items that
# judge whether every register and endpoint is timed at all.

# READ_KIT_LIBERTY CORNERS FLAVOURS FOLDER
# Reads the kit's oldest view of each group at each corner, in each Vt
# flavour, as the flow's loader takes them; with more than one corner named,
# the corners are defined and each view is read for its own. Each SEQ view is
# read as the copy that scripts/icg_liberty.py writes into FOLDER, whose clock
# gates pass the clock with SE or ENA held at 1 (in the shipped view they pass
# no rising edge then, so that every register behind a gate has no clock in
# the shift mode). KIT_ICG_CONDITION=kept reads the SEQ views as shipped; only
# the fault cases set it.
set kit_timing_folder [file dirname [file normalize [info script]]]
proc read_kit_liberty {corners flavours folder} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach corner $corners {
    if {![dict exists {slow SS fast FF typical TT} $corner]} {
      error "unknown corner $corner"
    }
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  set kept [expr {[info exists ::env(KIT_ICG_CONDITION)] && $::env(KIT_ICG_CONDITION) eq "kept"}]
  file mkdir $folder
  foreach corner $corners {
    set tag [dict get {slow SS fast FF typical TT} $corner]
    foreach flavour $flavours {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set views [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_*.lib*]]
        set view [lindex $views 0]
        if {$group eq "SEQ" && !$kept} {
          set copy $folder/[file rootname [file tail [string map {.gz {}} $view]]]_icg.lib
          puts [exec python3 $::kit_timing_folder/icg_liberty.py $view $copy]
          set view $copy
        } elseif {$group eq "SEQ"} {
          puts "note: $view read as shipped (KIT_ICG_CONDITION=kept)"
        }
        if {[llength $corners] > 1} {
          read_liberty -corner $corner $view
        } else {
          read_liberty $view
        }
      }
    }
  }
}

# UNTIMED_REGISTERS
# The registers of which no data pin has a finite setup or hold slack: with
# no clock edge at the register, or none that a check uses, nothing into it
# is timed. Returns a dict: level (u_tileN or top) to a list of names.
proc untimed_registers {} {
  set timed [dict create]
  set seen [dict create]
  foreach pin [all_registers -data_pins] {
    set cell [get_full_name [$pin instance]]
    dict set seen $cell 1
    if {[dict exists $timed $cell]} {
      continue
    }
    foreach side {slack_max slack_min} {
      set slack [get_property $pin $side]
      if {$slack ne "INF" && $slack ne "-INF" && [string is double -strict $slack] && abs($slack) < 1e20} {
        dict set timed $cell 1
        break
      }
    }
  }
  set untimed [dict create]
  dict for {cell _} $seen {
    if {![dict exists $timed $cell]} {
      dict lappend untimed [expr {[regexp {^(u_tile\d+)/} $cell -> tile] ? $tile : "top"}] $cell
    }
  }
  return [list [dict size $seen] $untimed]
}

# CHECK_SETUP_COUNTS
# OpenSTA's own count of register clock pins without a clock and of endpoints
# without a constraint. Every line of its report must be read: a count line or
# a name under one. Returns {unclocked unconstrained names unparsed}.
proc check_setup_counts {} {
  sta::redirect_string_begin
  check_setup -verbose -no_clock -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set counts [dict create unclocked 0 unconstrained 0]
  set names {}
  set unparsed {}
  foreach line [split $text \n] {
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
      dict set counts unclocked $count
    } elseif {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
      dict set counts unconstrained $count
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      lappend names $name
    } else {
      lappend unparsed $line
    }
  }
  return [list [dict get $counts unclocked] [dict get $counts unconstrained] $names $unparsed]
}

# Both items in the session's report form, through the caller's item procedure.
proc judge_timed {mode corner} {
  lassign [untimed_registers] registers untimed
  set count 0
  set levels {}
  dict for {level names} $untimed {
    incr count [llength $names]
    lappend levels "$level [llength $names]"
  }
  set first [lrange [concat {*}[dict values $untimed]] 0 4]
  item [expr {$registers > 0 && $count == 0}] "clocks $mode $corner" \
    "$count of $registers registers with no timed data pin[expr {$count ? " ([join $levels {, }]; first: [join $first {, }])" : ""}]"
  lassign [check_setup_counts] unclocked unconstrained names unparsed
  if {[llength $unparsed]} {
    item 0 "endpoints $mode $corner" "check_setup gave lines that were not read: [join [lrange $unparsed 0 2] { | }]"
  } else {
    item [expr {$unclocked == 0 && $unconstrained == 0}] "endpoints $mode $corner" \
      "$unclocked register clock pins without a clock, $unconstrained endpoints without a constraint[expr {[llength $names] ? " (first: [join [lrange $names 0 4] {, }])" : ""}]"
  }
}

# WNS and TNS of setup and hold, each an item.
proc judge_slack {mode corner} {
  foreach {side check} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    item [expr {$worst >= 0}] "$check $mode $corner" [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
  }
}
