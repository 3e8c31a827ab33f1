# Interface: source in an OpenROAD session; net_digest NET gives a digest of
# the net's routing (every point, via and layer of its wire in the wire's own
# order, and the layer of each patch), or "none" for a net without a wire.
package require md5

proc net_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set decoder [odb::dbWireDecoder]
  set items {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    set item $op
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend item {*}[$decoder getPoint] [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      lappend item [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The decoder gives a patch's offsets only through output arguments,
      # which Tcl cannot take; the patch's layer and its place in the wire
      # enter the digest.
      lappend item [[$decoder getLayer] getName]
    }
    lappend items $item
  }
  return [md5::md5 -hex [join $items ";"]]
}
