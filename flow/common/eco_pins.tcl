# PINS THAT AN ECO ROUTE CANNOT REACH FROM THEIR OLD WIRING
# The detailed router cuts each wire at the edges of its routing windows, and
# a database keeps the cut as a joint: two pieces of one wire meeting on a
# routing-grid line (a global-routing cell edge). Where such a joint lies on
# a pin's own shape, and the pin's access point lies off that grid line, a
# later route that opens a window with its edge on the line takes the joint
# for a connection to the pin, finds none of the pin's access points inside
# the window and stops (DRT-1231, "Pin ... does not have access point").
# This reading of the router and the probe that found it are in the flow
# document (ECO routing).
#
# eco_pins_at_risk returns a dict of net name to net for every net that keeps
# its wiring and has a wire point on a grid line on one of its pins (instance
# or block pins) with the pin's access point off that line. Every such point
# is counted, joint or not, since a single corner may be cut the same way.
# An ECO removes the wiring of these nets before its route, together with
# the nets of the cells it changed. The database keeps no access point for a
# macro's pins, so a wire point on a grid line on such a pin counts as at
# risk. The query fails on a cell orientation that it does not handle.

proc eco_pin_point {inst x y} {
  set loc [$inst getLocation]
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set lx [lindex $loc 0]
  set ly [lindex $loc 1]
  switch -- [$inst getOrient] {
    R0 { return [list [expr {$lx + $x}] [expr {$ly + $y}]] }
    MX { return [list [expr {$lx + $x}] [expr {$ly + $h - $y}]] }
    MY { return [list [expr {$lx + $w - $x}] [expr {$ly + $y}]] }
    R180 { return [list [expr {$lx + $w - $x}] [expr {$ly + $h - $y}]] }
    default { error "eco_pins_at_risk: orientation [$inst getOrient] of [$inst getName] not handled" }
  }
}

# Shapes of an instance pin as {layer x1 y1 x2 y2} in block coordinates.
proc eco_iterm_shapes {iterm} {
  set inst [$iterm getInst]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lassign [eco_pin_point $inst [$box xMin] [$box yMin]] ax ay
      lassign [eco_pin_point $inst [$box xMax] [$box yMax]] bx by
      lappend shapes [list [$layer getName] [expr {min($ax, $bx)}] [expr {min($ay, $by)}] \
        [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
    }
  }
  return $shapes
}

proc eco_on_shape {shapes layer x y} {
  foreach shape $shapes {
    lassign $shape l x1 y1 x2 y2
    if {$l eq $layer && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc eco_pins_at_risk {block {verbose 0}} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "eco_pins_at_risk: the block has no routing grid"
  }
  set lines_x [dict create]
  set lines_y [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set at_risk [dict create]
  set joints 0
  set unknown 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    # Wire points on a grid line, by layer.
    set ends [dict create]
    $decoder begin [$net getWire]
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      lassign [$decoder getPoint] x y
      if {![dict exists $lines_x $x] && ![dict exists $lines_y $y]} {
        continue
      }
      dict incr ends [list [[$decoder getLayer] getName] $x $y]
    }
    if {[dict size $ends] == 0} {
      continue
    }
    set points [dict keys $ends]
    incr joints [llength $points]
    foreach iterm [$net getITerms] {
      set shapes [eco_iterm_shapes $iterm]
      set access {}
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] ax ay
        lappend access [eco_pin_point [$iterm getInst] $ax $ay]
      }
      foreach point $points {
        lassign $point layer x y
        if {![eco_on_shape $shapes $layer $x $y]} {
          continue
        }
        # The database keeps no access point for a macro's pins. Such a pin
        # with a wire point on a grid line counts as at risk.
        set reached 0
        foreach ap $access {
          lassign $ap ax ay
          if {!(([dict exists $lines_x $x] && $ax != $x) || ([dict exists $lines_y $y] && $ay != $y))} {
            set reached 1
          }
        }
        if {!$reached} {
          if {$access eq {}} {
            incr unknown
            set access none
          }
          if {$verbose || $access ne "none"} {
            puts "eco pins: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] wire point on $layer at ($x, $y), access point at [join $access { }]"
          }
          dict set at_risk [$net getName] $net
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set access {}
        foreach ap [$bpin getAccessPoints] {
          lappend access [$ap getPoint]
        }
        foreach point $points {
          lassign $point layer x y
          if {![eco_on_shape $shapes $layer $x $y]} {
            continue
          }
          set reached 0
          foreach ap $access {
            lassign $ap ax ay
            if {!(([dict exists $lines_x $x] && $ax != $x) || ([dict exists $lines_y $y] && $ay != $y))} {
              set reached 1
            }
          }
          if {!$reached} {
            if {$access eq {}} {
              incr unknown
              set access none
            }
            puts "eco pins: block pin [$bterm getName] wire point on $layer at ($x, $y), access point at [join $access { }]"
            dict set at_risk [$net getName] $net
          }
        }
      }
    }
  }
  puts "eco pins: $joints wire points on grid lines, $unknown of them on pins without a stored access point,\
    [dict size $at_risk] nets with one on a pin away from its access point or on a pin without one"
  return $at_risk
}
