# Usage: CHECK_DATABASE=build/LEVEL/4_place.odb CHECK_SETTINGS=flow/LEVEL/settings.tcl [CHECK_ROUTED=1] openroad -no_init -exit scripts/check_floorplan.tcl
foreach name {CHECK_DATABASE CHECK_SETTINGS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "check_floorplan: $name must name an existing file"
  }
}
source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set level [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures {}
set passes {}
proc result {ok item message} {
  if {$ok} {
    lappend ::passes "$item: $message"
  } else {
    lappend ::failures "$item: $message"
  }
}

proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# TARGETS
# From the specification: tiles square at 50% utilization with every signal
# pin on the edge facing the spine and the clock pin at its centre, two chains
# a tile, tile signals to M6 and the top's to M7.
switch $level {
  ldpc_tile {
    set targets {
      utilization {0.48 0.55}
      square 1
      max_layer M6
      supply_layer M6
      chains 2
      sides {* south}
      centre dec_clk
    }
  }
  ldpc_cluster {
    set targets {
      square 0
      max_layer M7
      chains 19
      sides {in_* west out_* east ahb_* south dec_clk south dec_rst_n south fab_clk south fab_rst_n south scan_* south}
      pin_layers {out_* M6}
      tile_master ldpc_tile
      ram_master fakeram7_64x256
      tile_gap 10.0
    }
  }
  default {
    error "check_floorplan: no targets for a block named $level"
  }
}

# SETTINGS
result [expr {$max_routing_layer eq [dict get $targets max_layer]}] "routing layers" \
  "the flow routes signals to $max_routing_layer, the target is [dict get $targets max_layer]"
result [expr {$scan_chains == [dict get $targets chains]}] "scan chains" \
  "the flow stitches $scan_chains chains, the target is [dict get $targets chains]"

# OUTLINE AND UTILIZATION
# Fill cells of a finished database are not counted.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set core_utilization [expr {($cell_area + $macro_area) / (double([$core dx]) * [$core dy])}]
if {[dict exists $targets utilization]} {
  lassign [dict get $targets utilization] low high
  result [expr {$core_utilization >= $low && $core_utilization <= $high}] utilization \
    [format "%.1f%% of the core, the target is %.0f%% to %.0f%%" [expr {100 * $core_utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  result [expr {[info exists utilization] && abs($utilization - 0.5) < 1e-9}] "utilization setting" \
    "the flow sizes the core for [expr {[info exists utilization] ? 100 * $utilization : "no"}]%, the target is 50%"
} else {
  # The top has no utilization target: its standard-cell density is
  # reported over the core outside the macros, and not judged.
  set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
  puts [format "info  utilization: %.1f%% of the core with the macros; standard cells %.1f%% of the core outside them; no target for this level" \
    [expr {100 * $core_utilization}] [expr {100 * $cell_area / $free_area}]]
}
if {[dict get $targets square]} {
  result [expr {[$die dx] == [$die dy] && [$core dx] == [$core dy]}] squareness \
    "die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"
}

# PINS
# The side of a pin is the die edge that its shapes touch.
proc pin_sides {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$::die yMin]} { lappend sides south }
      if {[$box yMax] == [$::die yMax]} { lappend sides north }
      if {[$box xMin] == [$::die xMin]} { lappend sides west }
      if {[$box xMax] == [$::die xMax]} { lappend sides east }
    }
  }
  return [lsort -unique $sides]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set wrong_side {}
set wrong_layer {}
set too_high {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set sides [pin_sides $bterm]
  set wanted ""
  foreach {pattern side} [dict get $targets sides] {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted ne "" && $sides ne $wanted} {
    lappend wrong_side "$name on {$sides}, wanted $wanted"
  }
  set layers [pin_layers $bterm]
  foreach layer $layers {
    if {[layer_number $layer] > [layer_number [dict get $targets max_layer]]} {
      lappend too_high "$name on $layer"
    }
  }
  if {[dict exists $targets pin_layers]} {
    foreach {pattern layer} [dict get $targets pin_layers] {
      if {[string match $pattern $name] && $layers ne $layer} {
        lappend wrong_layer "$name on {$layers}, wanted $layer"
      }
    }
  }
}
result [expr {![llength $wrong_side]}] "pin sides" \
  "[llength $wrong_side] of $signal_pins signal pins off their side[expr {[llength $wrong_side] ? ":\n    [join [lrange $wrong_side 0 9] "\n    "]" : ""}]"
result [expr {![llength $too_high]}] "pin layers" \
  "[llength $too_high] signal pins above [dict get $targets max_layer][expr {[llength $too_high] ? ": [lrange $too_high 0 9]" : ""}]"
if {[dict exists $targets pin_layers]} {
  result [expr {![llength $wrong_layer]}] "pin layers" \
    "[llength $wrong_layer] pins off their layer[expr {[llength $wrong_layer] ? ": [lrange $wrong_layer 0 9]" : ""}]"
}

if {[dict exists $targets centre]} {
  set clock [$block findBTerm [dict get $targets centre]]
  if {$clock eq "NULL" || ![llength [$clock getBPins]]} {
    result 0 "clock pin" "[dict get $targets centre] has no pin"
  } else {
    set box [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
    set layer [$box getTechLayer]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    result [expr {$offset <= [$layer getPitch]}] "clock pin" \
      "[dict get $targets centre] is [um $offset] um from the centre of its edge, one track ([um [$layer getPitch]] um) allowed"
  }
}

if {[dict exists $targets supply_layer]} {
  set wrong_supply {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set layers [pin_layers $bterm]
    if {$layers ne [dict get $targets supply_layer]} {
      lappend wrong_supply "[$bterm getName] on {$layers}"
    }
  }
  result [expr {![llength $wrong_supply]}] "supply pins" \
    "[expr {[llength $wrong_supply] ? "off [dict get $targets supply_layer]: $wrong_supply" : "all on [dict get $targets supply_layer]"}]"
}

# ROUTED WIRES
# On a routed database no signal wire or via may reach above the level's top
# layer. CHECK_ROUTED=1 asks for a routed database.
set routed_layers [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set routed_layers [$layer getName] [$net getName]
    }
  }
}
if {[dict size $routed_layers]} {
  set above {}
  dict for {layer net} $routed_layers {
    if {[layer_number $layer] > [layer_number [dict get $targets max_layer]]} {
      lappend above "$layer (net $net)"
    }
  }
  set used [lsort -command {apply {{a b} {expr {[layer_number $a] - [layer_number $b]}}}} [dict keys $routed_layers]]
  result [expr {![llength $above]}] "routed layers" \
    "signal wires on [join $used { }], up to [dict get $targets max_layer] wanted[expr {[llength $above] ? ": above it on [join $above {, }]" : ""}]"
} elseif {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
  result 0 "routed layers" "no signal net has routed wires"
}

# MACROS
if {[dict exists $targets tile_master]} {
  set tiles {}
  set rams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq [dict get $targets tile_master]} { lappend tiles $inst }
    if {$master eq [dict get $targets ram_master]} { lappend rams $inst }
  }
  result [expr {[llength $tiles] == 8 && [llength $rams] == 2}] "macro count" "[llength $tiles] tiles and [llength $rams] banks, 8 and 2 wanted"

  # North tiles are R0 and south tiles MX, split at the die's middle.
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set wrong_orient {}
  foreach tile $tiles {
    set north [expr {[[$tile getBBox] yMin] >= $middle}]
    set wanted [expr {$north ? "R0" : "MX"}]
    if {[$tile getOrient] ne $wanted} {
      lappend wrong_orient "[$tile getName] [$tile getOrient], wanted $wanted"
    }
  }
  result [expr {![llength $wrong_orient]}] "tile orientation" \
    "[expr {[llength $wrong_orient] ? $wrong_orient : "north tiles R0, south tiles MX"}]"

  # The side that a bank's pins face follows from where its pins lie within
  # its placed outline, so it does not depend on how the orientation is named.
  proc facing {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      if {([$pin xMin] + [$pin xMax]) / 2.0 < $centre} { incr west } else { incr east }
    }
    return [expr {$west > $east ? "west" : "east"}]
  }
  if {[llength $rams] == 2} {
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rams] bank_west bank_east
    set faces [list [facing $bank_west] [facing $bank_east]]
    result [expr {$faces eq {east west}}] "bank orientation" \
      "[$bank_west getName] faces [lindex $faces 0] and [$bank_east getName] faces [lindex $faces 1], east and west wanted"
  }

  # Keep-outs: no standard cell inside a macro's halo, and tiles of one row
  # no further apart than the channel target.
  if {![info exists macro_halo]} {
    error "check_floorplan: the settings give no macro_halo"
  }
  set halo [expr {round($macro_halo * $dbu)}]
  set intruders 0
  foreach macro [concat $tiles $rams] {
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
          && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        incr intruders
      }
    }
  }
  result [expr {!$intruders}] "macro keep-outs" "$intruders standard cells within [um $halo] um of a macro"

  set gaps {}
  foreach row {north south} {
    set members {}
    foreach tile $tiles {
      if {([[$tile getBBox] yMin] >= $middle) == ($row eq "north")} {
        lappend members [list [[$tile getBBox] xMin] [[$tile getBBox] xMax]]
      }
    }
    set members [lsort -integer -index 0 $members]
    for {set i 1} {$i < [llength $members]} {incr i} {
      lappend gaps [expr {([lindex $members $i 0] - [lindex $members [expr {$i - 1}] 1]) / $dbu}]
    }
  }
  set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0}]
  result [expr {$widest <= [dict get $targets tile_gap]}] "tile channels" \
    "widest channel between tiles of a row [format %.2f $widest] um, at most [dict get $targets tile_gap] wanted"
}

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers and inverters, SI
# pins of scan flops and, at the top, through each tile from its scan_in[k]
# to its scan_out[k], until it reaches a scan_out port. Functional loads and
# outputs that a flop also drives are not links of the chain.
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc next_links {net} {
  set links {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend links [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend links [list block $inst $index]
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend links {*}[next_links [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend links [list port [$bterm getName]]
    }
  }
  return $links
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} { lappend scan_flops $inst }
  if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend plain_flops $inst }
}
set stitched 0
foreach flop $scan_flops {
  if {[[$flop findITerm SI] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
result [expr {![llength $plain_flops]}] "scan flops" \
  "[llength $scan_flops] scan flops, [llength $plain_flops] registers without scan[expr {[llength $plain_flops] ? ": [lrange [lmap inst $plain_flops {$inst getName}] 0 9]" : ""}]"

if {!$stitched} {
  # Before stitching, every scan flop's SE must come from scan_en.
  set stray 0
  foreach flop $scan_flops {
    set net [[$flop findITerm SE] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        set net NULL
        break
      }
      set input NULL
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      }
      set net $input
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
      incr stray
    }
  }
  result [expr {!$stray}] "scan enable" "chains not stitched yet; $stray scan flops with SE not on scan_en"
} else {
  set visited [dict create]
  set chains 0
  set broken {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    while 1 {
      set links [expr {$net eq "NULL" ? {} : [next_links $net]}]
      if {[llength $links] != 1} {
        lappend broken "scan_in\[$index\] branches or ends after $length flops ([llength $links] next links)"
        break
      }
      lassign [lindex $links 0] kind object extra
      if {$kind eq "port"} {
        if {$object eq "scan_out\[$index\]"} {
          incr chains
        } else {
          lappend broken "scan_in\[$index\] ends at $object"
        }
        break
      }
      if {$kind eq "block"} {
        set net [output_net $object "scan_out\[$extra\]"]
        continue
      }
      if {[dict exists $visited $object]} {
        lappend broken "scan_in\[$index\] meets [$object getName] a second time"
        break
      }
      dict set visited $object 1
      incr length
      set net [output_net $object QN]
      if {$net eq "NULL"} {
        set net [output_net $object Q]
      }
    }
  }
  result [expr {$chains == [dict get $targets chains] && ![llength $broken]}] "scan chains" \
    "$chains complete chains, [dict get $targets chains] wanted[expr {[llength $broken] ? ": [join $broken {; }]" : ""}]"
  result [expr {[dict size $visited] == [llength $scan_flops]}] "scan coverage" \
    "[dict size $visited] of [llength $scan_flops] scan flops on a chain"
}

# VERDICT
foreach line $passes {
  puts "PASS  $line"
}
foreach line $failures {
  puts "FAIL  $line"
}
if {[llength $failures]} {
  error "check_floorplan: [llength $failures] targets missed in $::env(CHECK_DATABASE)"
}
puts "check_floorplan: $level meets every floorplan and scan target"
