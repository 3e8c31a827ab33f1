# Usage: HANDOFF_MODE=func|shift HANDOFF_CLUSTER=DIR HANDOFF_DIR=DIR openroad -no_init -exit flow/handoff/sdc.tcl
source flow/ldpc_cluster/settings.tcl
# The flow's loader gives the LEF and its procedures; the kit's Liberty is
# read as the flat timing session reads it (scripts/kit_timing.tcl), so that
# in the shift mode the registers behind clock gates have their clock and the
# register pick sees them.
set corners {}
source flow/common/load.tcl
set corners {slow typical fast}
source scripts/kit_timing.tcl
read_kit_liberty $corners $vt_flavours $::env(HANDOFF_WORK)/liberty_$::env(HANDOFF_MODE)
source flow/ldpc_cluster/clock_report.tcl
set mode $::env(HANDOFF_MODE)
set cluster $::env(HANDOFF_CLUSTER)
set out $::env(HANDOFF_DIR)
file mkdir $out

# MACRO VIEWS
# The tile's view of each corner. The bank has only a typical view, which
# serves every corner.
foreach corner $corners {
  read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $tile_lib]
  read_liberty -corner $corner $bank_lib
}

# LAYOUT
# The parasitics are read ahead of the SDC, as in sign-off, so that the
# arrivals that place the port budgets are those of the routed block.
read_db $cluster/final.odb
foreach corner $corners {
  read_spef -corner $corner $cluster/final.spef
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_constraints $constraints

# REFERENCE REGISTERS
# With the three corners loaded, at_mean_arrival names one register for all
# of them, the one whose largest distance from the mean is smallest.
set source [open $constraints r]
set text [read $source]
close $source
set references [dict create]
set spreads {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
  if {[dict exists $references $clock]} {
    continue
  }
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "at_mean_arrival $clock gave no reference pin: $words"
  }
  set name [get_full_name [lindex $words 3]]
  set found [get_pins -quiet $name]
  if {[llength $found] != 1 || [get_full_name $found] ne $name} {
    error "reference pin $name of $clock is not found again by its name"
  }
  dict set references $clock $name

  set arrival [clock_arrivals [list [lindex $words 3]]]
  set spread 0.0
  foreach corner $corners {
    set offset [expr {[lindex [dict get $arrival $corner] 0] - [mean_clock_arrival $clock $corner]}]
    puts [format "%s %s: reference %s, %.1f ps from the mean at %s" $mode $clock $name $offset $corner]
    set spread [expr {max($spread, abs($offset))}]
  }
  lappend spreads [format "%s within %.1f ps" $clock $spread]
}
if {![dict size $references]} {
  error "$constraints names no at_mean_arrival"
}

# FIXED COPY
# The mode is fixed, the clocks are propagated and each port budget counts
# from a named register, so that the copy needs neither the sign-off
# command's procedures nor SIGNOFF_MODE.
set head "# MODE\n# Fixed in this copy.\nset mode $mode\n"
set count [regsub {# MODE\n(#[^\n]*\n)*set mode \w+\nif \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{\n[^\n]*\n\}\n} \
  $text $head text]
if {$count != 1} {
  error "$constraints: the mode selection was not found"
}
set tree "# The clock trees are built. Each port budget counts from the register\n"
append tree "# nearest the mean clock arrival at SS, TT and FF\n# ([join $spreads {, }]).\n"
append tree "set_propagated_clock \[all_clocks\]\n"
set count [regsub -line {^source /opt/signoff/sdc\.tcl\n} $text $tree text]
if {$count != 1} {
  error "$constraints: the sign-off procedures are not sourced once"
}
dict for {clock name} $references {
  set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"] $text]
}
foreach word {SIGNOFF_MODE /opt/signoff at_mean_arrival ::env} {
  if {[string first $word $text] >= 0} {
    error "the fixed copy still holds $word"
  }
}

set path $out/ldpc_cluster_$mode.sdc
set copy [open $path w]
puts $copy "# Written by flow/handoff/sdc.tcl from constraints/ldpc_cluster.sdc for mode $mode."
puts -nonewline $copy $text
close $copy
puts "wrote $path"
