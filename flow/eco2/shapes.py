"""Shapes for the ECO route's blockages, from a database (openroad -python).

Environment: SHAPES_DATABASE (the database), SHAPES_NETS (the nets that the
ECO routes, one name a line), SHAPES_LAYERS (the layers to write, by name),
SHAPES_OUT (the file written).

Writes one line a shape, in database units:
  track LAYER DIRECTION ORIGIN STEP COUNT WIDTH SPACING
                                            a layer's tracks across its direction,
                                            its wire width and spacing
  clock LAYER X1 Y1 X2 Y2 NET SPACING       a clock tree net's wire segment and
                                            the spacing that its rule asks for
  other LAYER X1 Y1 X2 Y2                   any other wire, via cut enclosure,
                                            special wire, or a block's footprint
  pin LAYER X1 Y1 X2 Y2 NET                 the box of a routed net's pin
A net's type is the database's (CLOCK for the clock tree). The wires of the
routed nets are left out, since the ECO removes them. Stops on a via or
shape it cannot read.
"""
import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ['SHAPES_DATABASE'])
block = db.getChip().getBlock()
tech = db.getTech()
layers = os.environ['SHAPES_LAYERS'].split()
routed = {l.strip() for l in open(os.environ['SHAPES_NETS']) if l.strip()}
out = open(os.environ['SHAPES_OUT'], 'w')
wanted = set(layers)
counts = {'clock': 0, 'other': 0, 'pin': 0}


def put(kind, layer, x1, y1, x2, y2, net=''):
    if layer not in wanted:
        return
    out.write(f'{kind} {layer} {x1} {y1} {x2} {y2} {net}\n'.rstrip() + '\n')
    counts[kind] += 1


for name in layers:
    layer = tech.findLayer(name)
    if layer is None:
        sys.exit(f'shapes: no layer {name}')
    grid = block.findTrackGrid(layer)
    if grid is None:
        sys.exit(f'shapes: no tracks on {name}')
    horizontal = layer.getDirection() == 'HORIZONTAL'
    # A horizontal layer's wires run along x on tracks spread in y.
    patterns = grid.getNumGridPatternsY() if horizontal else grid.getNumGridPatternsX()
    if patterns != 1:
        sys.exit(f'shapes: {name} has {patterns} track patterns, one is read')
    origin, count, step = (grid.getGridPatternY(0) if horizontal else grid.getGridPatternX(0))
    out.write(f'track {name} {"H" if horizontal else "V"} {origin} {step} {count} {layer.getWidth()} {layer.getSpacing()}\n')

found = set()
for net in block.getNets():
    name = net.getName()
    if net.isSpecial():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                put('other', box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        continue
    clock = net.getSigType() == 'CLOCK'
    rule = net.getNonDefaultRule()
    if name in routed:
        found.add(name)
        if clock:
            sys.exit(f'shapes: routed net {name} is a clock tree net')
        for iterm in net.getITerms():
            box = iterm.getBBox()
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    layer = geometry.getTechLayer()
                    if layer is not None:
                        out.write(f'pin {layer.getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {name}\n')
                        counts['pin'] += 1
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    out.write(f'pin {box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {name}\n')
                    counts['pin'] += 1
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                via = s.getTechVia() or s.getVia()
                if via is None:
                    sys.exit(f'shapes: via of {name} without a master')
                x, y = s.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is None or layer.getType() != 'ROUTING':
                        continue
                    put('other', layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            else:
                layer = s.getTechLayer()
                if layer is None:
                    sys.exit(f'shapes: a segment of {name} without a layer')
                if clock:
                    spacing = layer.getSpacing()
                    if rule is not None and rule.getLayerRule(layer) is not None:
                        spacing = max(spacing, rule.getLayerRule(layer).getSpacing())
                    put('clock', layer.getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax(), f'{name} {spacing}')
                else:
                    put('other', layer.getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax())

# Blocks and memories: their footprint on every layer that they obstruct.
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    box = inst.getBBox()
    used = set()
    for obs in master.getObstructions():
        if obs.getTechLayer() is not None:
            used.add(obs.getTechLayer().getName())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                if geometry.getTechLayer() is not None:
                    used.add(geometry.getTechLayer().getName())
    for layer in sorted(used):
        put('other', layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())

missing = routed - found
if missing:
    sys.exit(f'shapes: {len(missing)} routed nets not in the database, first {sorted(missing)[:5]}')
out.close()
print(f'shapes: {counts["clock"]} clock segments, {counts["other"]} other shapes, {counts["pin"]} pin boxes of {len(routed)} routed nets')
