# Interface: env POWER_TILE_NETLIST, POWER_TILE_SPEF, POWER_CLUSTER_NETLIST, POWER_CLUSTER_SPEF (may be absent), POWER_ACTIVITY (one run and its file), POWER_SCOPE; prints one POWER line a run.
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBERTY
# Typical corner, every flavour that the netlists may use.
foreach flavour {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set views [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*.lib*]]
    read_liberty [lindex $views 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# NETLISTS
# The tile's own netlist replaces its abstract, so the cluster links flat.
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_CLUSTER_NETLIST)
link_design ldpc_cluster

set ::env(SIGNOFF_MODE) func
read_sdc constraints/ldpc_cluster.sdc
set_propagated_clock [all_clocks]

# PARASITICS
set tiles [get_cells -filter "ref_name == ldpc_tile" *]
if {[llength $tiles] != 8} {
  puts "POWER FAIL: [llength $tiles] tile instances, expected 8"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}
set routed [file exists $::env(POWER_CLUSTER_SPEF)]
if {$routed} {
  read_spef $::env(POWER_CLUSTER_SPEF)
} else {
  puts "POWER NOTE: no $::env(POWER_CLUSTER_SPEF), so the top's nets carry pin loads only"
}

# RUN
# One run a session: an activity stays on its pins until another read
# replaces it.
if {[llength $::env(POWER_ACTIVITY)] != 2} {
  puts "POWER FAIL: one run and its activity file wanted, got '$::env(POWER_ACTIVITY)'"
  exit 1
}
foreach {run path} $::env(POWER_ACTIVITY) {
  if {![file exists $path]} {
    puts "POWER FAIL: no activity file $path"
    exit 1
  }
  if {[file extension $path] eq ".saif"} {
    read_saif -scope $::env(POWER_SCOPE) $path
  } else {
    read_vcd -scope $::env(POWER_SCOPE) $path
  }
  # Every pin whose activity does not come from the run counts against
  # the run: the check fails above 1% of them (power_ratios.py).
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  set annotated 0
  set unannotated -1
  foreach line [split $annotation \n] {
    if {[regexp {^\s*unannotated\s+([0-9]+)\s*$} $line -> count]} {
      set unannotated $count
    } elseif {[regexp {^\s*(\w+)\s+([0-9]+)\s*$} $line -> source count]} {
      incr annotated $count
    }
  }
  if {$unannotated < 0 || $annotated == 0} {
    puts "POWER FAIL: no annotation counts for $run"
    exit 1
  }
  puts "POWER ANNOTATION $run annotated $annotated unannotated $unannotated"
  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  puts $report

  # TILES
  report_power -instances $tiles -digits 4

  # Group rows give internal, switching, leakage and total in watts.
  set groups {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} \
        $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
      puts "POWER FAIL: no $group row in the power report of $run"
      exit 1
    }
  }
  set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
  puts [format "POWER %s cells_mw %.4f macro_mw %.4f total_mw %.4f routed %d" $run \
    [expr {$cells * 1e3}] [expr {[dict get $groups Macro] * 1e3}] [expr {[dict get $groups Total] * 1e3}] $routed]
}
