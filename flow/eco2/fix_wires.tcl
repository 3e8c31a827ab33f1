# Interface: source in an OpenROAD session; set_wire_type NET TYPE RECTS
# encodes the net's wire again, op for op, with every path of wire type TYPE
# (FIXED or ROUTED), and returns the number of ops. RECTS lists the net's
# patches as {dx1 dy1 dx2 dy2} in the wire's order (the decoder gives a
# patch's offsets only through output arguments, which Tcl cannot take).
# The router keeps a net whose wire is FIXED as it is.
proc set_wire_type {net type rects} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  set ops {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $odb::dbWireDecoder_PATH { lappend ops [list path [$decoder getLayer]] } \
      $odb::dbWireDecoder_JUNCTION { lappend ops [list junction [$decoder getJunctionValue]] } \
      $odb::dbWireDecoder_SHORT { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]] } \
      $odb::dbWireDecoder_VWIRE { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer]] } \
      $odb::dbWireDecoder_POINT { lappend ops [list point {*}[$decoder getPoint]] } \
      $odb::dbWireDecoder_POINT_EXT { lappend ops [list point_ext {*}[$decoder getPoint_ext]] } \
      $odb::dbWireDecoder_VIA { lappend ops [list via [$decoder getVia]] } \
      $odb::dbWireDecoder_TECH_VIA { lappend ops [list tech_via [$decoder getTechVia]] } \
      $odb::dbWireDecoder_RECT { lappend ops [list rect] } \
      $odb::dbWireDecoder_ITERM { lappend ops [list iterm [$decoder getITerm]] } \
      $odb::dbWireDecoder_BTERM { lappend ops [list bterm [$decoder getBTerm]] } \
      $odb::dbWireDecoder_RULE { lappend ops [list rule [$decoder getRule]] } \
      default { error "set_wire_type: [$net getName]: op $op not handled" }
  }
  set count [llength [lsearch -all -index 0 $ops rect]]
  if {$count != [llength $rects]} {
    error "set_wire_type: [$net getName]: $count patches in the wire, [llength $rects] given"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set n [llength $ops]
  set r 0
  for {set i 0} {$i < $n} {incr i} {
    set item [lindex $ops $i]
    set rule ""
    if {[lindex $ops [expr {$i + 1}] 0] eq "rule"} {
      set rule [lindex $ops [expr {$i + 1}] 1]
    }
    switch -- [lindex $item 0] {
      path {
        if {$rule ne ""} { $encoder newPath [lindex $item 1] $type $rule; incr i } else { $encoder newPath [lindex $item 1] $type }
      }
      junction {
        if {$rule ne ""} { $encoder newPath [lindex $item 1] $type $rule; incr i } else { $encoder newPath [lindex $item 1] $type }
      }
      short {
        if {$rule ne ""} { $encoder newPathShort [lindex $item 1] [lindex $item 2] $type $rule; incr i } else { $encoder newPathShort [lindex $item 1] [lindex $item 2] $type }
      }
      vwire {
        if {$rule ne ""} { $encoder newPathVirtualWire [lindex $item 1] [lindex $item 2] $type $rule; incr i } else { $encoder newPathVirtualWire [lindex $item 1] [lindex $item 2] $type }
      }
      point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
      point_ext { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
      via { $encoder addVia [lindex $item 1] }
      tech_via { $encoder addTechVia [lindex $item 1] }
      rect { $encoder addRect {*}[lindex $rects $r]; incr r }
      iterm { $encoder addITerm [lindex $item 1] }
      bterm { $encoder addBTerm [lindex $item 1] }
      rule { error "set_wire_type: [$net getName]: a rule without a path" }
    }
  }
  $encoder end
  return $n
}
