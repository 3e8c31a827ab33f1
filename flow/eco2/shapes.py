"""Shapes for the ECO route's blockages, from a database (openroad -python).

Environment: SHAPES_DATABASE (the database), SHAPES_DEF (the same design
written as DEF), SHAPES_NETS (the nets that the ECO routes, one name a line),
SHAPES_LAYERS (the layers to write, by name), SHAPES_OUT (the file written).

The wires' patches (a RECT in a wire) are read from the DEF, since the
database's path iterator leaves them out and its decoder gives their offsets
only through output arguments.

Writes one line a shape, in database units:
  track LAYER DIRECTION ORIGIN STEP COUNT WIDTH SPACING
                                            a layer's tracks across its direction,
                                            its wire width and spacing
  clock LAYER X1 Y1 X2 Y2 NET SPACING       a clock tree net's wire segment and
                                            the spacing that its rule asks for
  other LAYER X1 Y1 X2 Y2                   any other wire, via cut enclosure,
                                            special wire, or a block's footprint
  pin LAYER X1 Y1 X2 Y2 NET                 the box of a routed net's pin
  patch LAYER X1 Y1 X2 Y2 NET DX1 DY1 DX2 DY2
                                            a wire patch of a net that is not
                                            routed, on any layer, with its
                                            offsets, in the wire's order
  net X1 Y1 X2 Y2 NET                       the box around a routed net's pins
A net's type is the database's (CLOCK for the clock tree). The wires of the
routed nets are left out, since the ECO removes them. Stops on a via or
shape it cannot read.
"""
import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ['SHAPES_DATABASE'])
block = db.getChip().getBlock()
tech = db.getTech()
layers = os.environ['SHAPES_LAYERS'].split()
routed = {l.strip() for l in open(os.environ['SHAPES_NETS']) if l.strip()}
plain_routed = {n.replace('\\', '') for n in routed}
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

def clock_spacing(net, layer):
    """The spacing that a clock net's rule asks for on a layer."""
    spacing = layer.getSpacing()
    rule = net.getNonDefaultRule()
    if rule is not None and rule.getLayerRule(layer) is not None:
        spacing = max(spacing, rule.getLayerRule(layer).getSpacing())
    return spacing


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
    if name in routed:
        found.add(name)
        if clock:
            sys.exit(f'shapes: routed net {name} is a clock tree net')
        boxes = []
        for iterm in net.getITerms():
            box = iterm.getBBox()
            boxes.append(box)
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    layer = geometry.getTechLayer()
                    if layer is not None:
                        out.write(f'pin {layer.getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {name}\n')
                        counts['pin'] += 1
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    boxes.append(box)
                    out.write(f'pin {box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {name}\n')
                    counts['pin'] += 1
        if not boxes:
            sys.exit(f'shapes: routed net {name} has no pins')
        out.write(f'net {min(b.xMin() for b in boxes)} {min(b.yMin() for b in boxes)} '
                  f'{max(b.xMax() for b in boxes)} {max(b.yMax() for b in boxes)} {name}\n')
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
                    put('clock', layer.getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax(),
                        f'{name} {clock_spacing(net, layer)}')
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

# Patches: in the NETS section, a RECT ( dx1 dy1 dx2 dy2 ) after a point on a
# layer (after TAPER, TAPERRULE, STYLE or MASK where the DEF gives them). A
# clock tree net's patches count as its wires; a routed net's go with its
# wires. Every patch of a net that is not routed is written on any layer too,
# for the route stage's special wires.
patch = re.compile(r'(?:NEW|ROUTED|FIXED)\s+(\S+)(?:\s+(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+))*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)')
in_nets = False
net_name = None
patches = 0
with open(os.environ['SHAPES_DEF']) as def_file:
    for line in def_file:
        text = line.strip()
        if text.startswith('NETS '):
            in_nets = True
            continue
        if text.startswith('END NETS'):
            break
        if not in_nets:
            continue
        if text.startswith('- '):
            net_name = text.split()[1]
        if 'RECT' not in text:
            continue
        m = patch.search(text)
        if m is None:
            sys.exit(f'shapes: unread patch in {net_name}: {text}')
        layer, x, y, dx1, dy1, dx2, dy2 = m.group(1), *map(int, m.groups()[1:])
        if net_name.replace('\\', '') in plain_routed:
            continue
        net = block.findNet(net_name.replace('\\', ''))
        if net is None:
            net = block.findNet(net_name)
        if net is None:
            sys.exit(f'shapes: the DEF names net {net_name}, which the database lacks')
        out.write(f'patch {layer} {x + dx1} {y + dy1} {x + dx2} {y + dy2} {net.getName()} {dx1} {dy1} {dx2} {dy2}\n')
        if net.getSigType() == 'CLOCK':
            put('clock', layer, x + dx1, y + dy1, x + dx2, y + dy2,
                f'{net.getName()} {clock_spacing(net, tech.findLayer(layer))}')
        else:
            put('other', layer, x + dx1, y + dy1, x + dx2, y + dy2)
        if layer in wanted:
            patches += 1
if not in_nets:
    sys.exit('shapes: the DEF has no NETS section')

missing = routed - found
if missing:
    sys.exit(f'shapes: {len(missing)} routed nets not in the database, first {sorted(missing)[:5]}')
out.close()
print(f'shapes: {counts["clock"]} clock segments, {counts["other"]} other shapes ({patches} patches from the DEF), '
      f'{counts["pin"]} pin boxes of {len(routed)} routed nets')
