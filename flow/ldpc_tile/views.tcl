# One session a corner, because with several corners loaded the fast view gets
# the slow clock-to-output and hides hold misses at the top.
source $::env(SETTINGS)
set corners [list $::env(VIEW_CORNER)]
source flow/common/load.tcl
set build $::env(BUILD_DIR)
set views $build/views
file mkdir $views
set ::clock_tree_built 1

# The SDC's driving cell would be counted into every arc of the model, so the
# views are timed from a copy of the SDC without it, with ideal inputs, and the
# top times its own drivers. A later set_drive does not remove a driving cell.
set source [open $constraints r]
set text [read $source]
close $source
set undriven [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
if {$undriven eq $text} {
  error "$constraints sets no driving cell"
}
set constraints $views/ldpc_tile_$::env(VIEW_CORNER).sdc
set copy [open $constraints w]
puts -nonewline $copy $undriven
close $copy

# The views for CI come from the placed tile, before any clock tree, with
# placement parasitics; the cluster's hand-off views come from the routed tile.
if {[info exists ::env(VIEW_DATABASE)]} {
  set ::clock_tree_built 0
  read_design $::env(VIEW_DATABASE)
  estimate_parasitics -placement
} else {
  read_design $build/final.odb
  read_spef $build/final.spef
}

write_timing_model -library_name ldpc_tile_$::env(VIEW_CORNER) -cell_name ldpc_tile \
  $views/ldpc_tile_$::env(VIEW_CORNER).lib

# The fast view serves hold at the top: its clock-to-output arcs are moved to
# the earliest arrival (see flow/common/hold_view.tcl).
if {$::env(VIEW_CORNER) eq "fast"} {
  source flow/common/hold_view.tcl
  puts "hold view: [earliest_clock_outputs $views/ldpc_tile_fast.lib] clock-to-output tables moved to the earliest arrival"
}

if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ldpc_tile.lef
}
