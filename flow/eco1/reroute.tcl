# Interface: source in a session of an ECO stage with block, build and the settings, after global_route -start_incremental and the edits; eco_reroute STAGE NETS routes those nets again with the nets at risk (flow/common/eco_pins.tcl) and returns the counts of changed nets, nets at risk, nets routed again and router markers.
source flow/common/eco_pins.tcl

proc eco_reroute {stage names} {
  set block $::block
  set touched [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "$stage: no net $name" }
    dict set touched $name $net
  }
  set changed [dict size $touched]

  set at_risk [eco_pins_at_risk $block]
  dict for {name net} $at_risk {
    dict set touched $name $net
  }
  set rerouted 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "$stage: $changed changed nets, [dict size $at_risk] nets for pins at risk, $rerouted wired nets routed again"

  global_route -end_incremental -congestion_report_file $::build/reports/congestion_$stage.rpt
  global_connect
  detailed_route -output_drc $::build/reports/${stage}_drc.rpt -verbose 1
  if {![design_is_routed -verbose]} {
    write_db $::build/${stage}_unrouted.odb
    error "$stage: unrouted nets after the ECO route"
  }
  check_antennas -report_file $::build/reports/${stage}_antennas.txt
  set markers 0
  if {[file exists $::build/reports/${stage}_drc.rpt]} {
    set drc [open $::build/reports/${stage}_drc.rpt r]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
  list $changed [dict size $at_risk] $rerouted $markers
}
