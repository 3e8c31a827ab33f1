# Usage: REFERENCE_CORNER=slow|fast|typical SIGNOFF_MODE=func|shift REFERENCE_NETLIST=V REFERENCE_SPEF=SPEF
#   REFERENCE_TILE_LIB=LIB REFERENCE_OUT=FILE sta -no_init -no_splash -exit scripts/reference_pins.tcl
#
# Names the register from which each port budget of the cluster counts, as
# the constraints pick it where the tiles are hardened blocks: one corner
# loaded, the tile as its timing view of that corner, the routed parasitics
# read ahead of the SDC. The flat timing session reads the constraints with
# these registers in place of the pick, since in a flat netlist the pick
# would take the mean over every register inside the tiles as well, and so
# time the ports against another budget than the one the cluster is signed
# off and handed off with.
foreach name {REFERENCE_CORNER SIGNOFF_MODE REFERENCE_NETLIST REFERENCE_SPEF REFERENCE_TILE_LIB REFERENCE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  references: $name is not set"
    exit 1
  }
}
set corner $::env(REFERENCE_CORNER)
set missing {}
foreach path [list $::env(REFERENCE_NETLIST) $::env(REFERENCE_SPEF) $::env(REFERENCE_TILE_LIB)] {
  if {![file exists $path]} { lappend missing $path }
}
if {[llength $missing]} {
  puts "FAIL  references: missing [join $missing {, }]"
  exit 1
}
source flow/ldpc_cluster/settings.tcl
suppress_msg 1212

# LIBERTY
# The kit's views as the flat session reads them (scripts/kit_timing.tcl, so
# that the registers behind clock gates have their clock in the shift mode
# too and the pick sees them), the tile's timing view of the same corner and
# the SRAM's typical view.
if {![dict exists {slow SS fast FF typical TT} $corner]} {
  puts "FAIL  references: unknown corner $corner"
  exit 1
}
source scripts/kit_timing.tcl
read_kit_liberty $corner $vt_flavours [file dirname $::env(REFERENCE_OUT)]/liberty_references
read_liberty $::env(REFERENCE_TILE_LIB)
read_liberty [lindex $macro_libs 1]

read_verilog $::env(REFERENCE_NETLIST)
link_design ldpc_cluster
if {[llength [get_cells -filter "ref_name == ldpc_tile" *]] != 8} {
  puts "FAIL  references: the tiles are not read as hardened blocks"
  exit 1
}
read_spef $::env(REFERENCE_SPEF)
set ::clock_tree_built 1
read_sdc $constraints

# Each clock that the constraints pick a register for, in the order named.
set source [open $constraints r]
set text [read $source]
close $source
set clocks {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
  if {$clock ni $clocks} {
    lappend clocks $clock
  }
}
if {![llength $clocks]} {
  puts "FAIL  references: $constraints names no at_mean_arrival"
  exit 1
}
set lines {}
foreach clock $clocks {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    puts "FAIL  references: at_mean_arrival $clock gave no reference pin: $words"
    exit 1
  }
  set name [get_full_name [lindex $words 3]]
  lappend lines "$clock $name"
  puts "reference $::env(SIGNOFF_MODE) $corner: $clock counts from $name"
}
set file [open $::env(REFERENCE_OUT) w]
puts $file [join $lines \n]
close $file
exit 0
