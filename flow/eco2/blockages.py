"""Blockages that close the clock tree's neighbour tracks to an ECO route.

Usage: blockages.py SHAPES RULES GUIDES OUT   (run with $PYTHON_EXE, which has klayout)

SHAPES is the file that flow/eco2/shapes.py writes; RULES the extraction
rules file (OpenRCX) of the kit; GUIDES the routed nets' global-route guides,
one a line as LAYER X1 Y1 X2 Y2 NET. On each layer of SHAPES, every track whose
wire would lie closer to a clock tree wire than the distance at which the
extraction rules' coupling to a neighbour ends gets a blockage along that
wire, one track wide. A blockage is cut back:
- from the clock wire itself, by the spacing that the clock net's rule asks
  for (its non-default rule, where it has one), so that it stands where a
  legal neighbour wire could (a blockage that touches the cut-back edge keeps
  exactly that spacing);
- from every other shape on the layer (wires, via enclosures, special wires,
  blocks), by the layer's spacing across the track (the wide-metal spacing for
  a shape wider than a wire) and by two track pitches along it, and from the
  neighbour tracks of each end of a shape (a clock wire's too) for two pitches
  beyond it and one back, where the layer's end-of-line keep-out reaches, so
  that the router sees no violation between a blockage and a wire that stays;
- from the pins of the nets that the ECO routes, by PIN_MARGIN, so that their
  access stays as it is.
Blockages stand only within GUIDE_MARGIN of the routed nets' guides, where
the detailed router may take them; elsewhere they would only slow it.
Writes OUT with one line a blockage, LAYER X1 Y1 X2 Y2 in database units,
and prints the closed length and the share of each layer's area. Stops on a
layer that the rules do not describe.
"""
import re
import sys

import klayout.db as kdb

PIN_MARGIN = 500          # nm around the routed nets' pins
GUIDE_MARGIN = 1000       # nm around the routed nets' global-route guides
WIDE_SPACING = 72         # nm, the layers' spacing to a wire wider than the minimum


def coupling_reach(rules, metal):
    """Edge-to-edge distance at which the rules' coupling to a neighbour ends.

    The first spacing in the layer's OVER, UNDER and OVERUNDER tables beyond
    the largest spacing that still has coupling.
    """
    last = None
    spacings = set()
    kind = None
    layer = None
    for line in open(rules):
        m = re.match(r'^Metal (\d+) (\w+)', line)
        if m:
            layer, kind = int(m.group(1)), m.group(2)
            continue
        if layer != metal or kind not in ('OVER', 'UNDER', 'OVERUNDER'):
            continue
        f = line.split()
        if len(f) < 3:
            continue
        try:
            spacing, coupling = float(f[0]), float(f[1])
        except ValueError:
            continue
        spacings.add(spacing)
        if coupling > 0:
            last = spacing if last is None else max(last, spacing)
    if last is None:
        sys.exit(f'blockages: the rules give no coupling for metal {metal}')
    beyond = sorted(s for s in spacings if s > last)
    if not beyond:
        sys.exit(f'blockages: the rules give no spacing beyond {last} um on metal {metal}')
    return round(beyond[0] * 1000)


def end_zones(box, horizontal, step, width, spacing):
    """The neighbour tracks beside each end of a shape: two pitches beyond the
    end and one back, across to the far side of the neighbour track."""
    a1, a2, c1, c2 = (box.left, box.right, box.bottom, box.top) if horizontal else \
        (box.bottom, box.top, box.left, box.right)
    side = spacing + width + 1
    zones = kdb.Region()
    for lo, hi in ((a1 - 2 * step, a1 + step), (a2 - step, a2 + 2 * step)):
        zones.insert(kdb.Box(lo, c1 - side, hi, c2 + side) if horizontal else kdb.Box(c1 - side, lo, c2 + side, hi))
    return zones


def main():
    shapes_path, rules, guides_path, out_path = sys.argv[1:5]
    tracks = {}
    clocks = {}
    others = {}
    pins = kdb.Region()
    reach_boxes = kdb.Region()
    for line in open(shapes_path):
        f = line.split()
        if f[0] == 'track':
            tracks[f[1]] = (f[2], int(f[3]), int(f[4]), int(f[5]), int(f[6]), int(f[7]))
        elif f[0] == 'clock':
            clocks.setdefault(f[1], []).append((kdb.Box(*map(int, f[2:6])), int(f[7])))
        elif f[0] == 'other':
            others.setdefault(f[1], []).append(kdb.Box(*map(int, f[2:6])))
        elif f[0] == 'pin':
            pins.insert(kdb.Box(*map(int, f[2:6])))
        elif f[0] in ('net', 'patch'):
            pass
        else:
            sys.exit(f'blockages: unread line: {line.strip()}')
    pins = pins.sized(PIN_MARGIN)
    for line in open(guides_path):
        f = line.split()
        if len(f) != 6:
            sys.exit(f'blockages: unread guide: {line.strip()}')
        reach_boxes.insert(kdb.Box(*map(int, f[1:5])))
    if reach_boxes.is_empty():
        sys.exit(f'blockages: no guide in {guides_path}')
    reach_boxes = reach_boxes.sized(GUIDE_MARGIN)
    out = open(out_path, 'w')
    total = 0
    for name, (direction, origin, step, count, width, spacing) in tracks.items():
        metal = int(name[1:])
        reach = coupling_reach(rules, metal)
        horizontal = direction == 'H'
        strips = kdb.Region()
        keep = kdb.Region()
        for box, clock_spacing in clocks.get(name, []):
            # Along and across the layer's direction.
            a1, a2, c1, c2 = (box.left, box.right, box.bottom, box.top) if horizontal else \
                (box.bottom, box.top, box.left, box.right)
            keep_box = (a1 - 2 * step, a2 + 2 * step, c1 - clock_spacing, c2 + clock_spacing)
            if a2 - a1 < c2 - c1:
                # A jog across the layer's direction: kept clear, no tracks.
                pass
            else:
                first = max(0, (c1 - reach - width // 2 - origin) // step)
                last = min(count - 1, (c2 + reach + width // 2 - origin) // step + 1)
                for k in range(first, last + 1):
                    centre = origin + k * step
                    low, high = centre - width // 2, centre + width // 2
                    gap = low - c2 if low >= c2 else c1 - high if high <= c1 else -1
                    if gap < 0 or gap >= reach:
                        continue
                    s = (a1 - reach, a2 + reach, low, high)
                    strips.insert(kdb.Box(s[0], s[2], s[1], s[3]) if horizontal else kdb.Box(s[2], s[0], s[3], s[1]))
            k1, k2, k3, k4 = keep_box
            keep.insert(kdb.Box(k1, k3, k2, k4) if horizontal else kdb.Box(k3, k1, k4, k2))
            keep.insert(end_zones(box, horizontal, step, width, max(spacing, clock_spacing)))
        blocked = kdb.Region()
        for box in others.get(name, []):
            across = box.height() if horizontal else box.width()
            side = WIDE_SPACING if across > width else spacing
            grown = kdb.Box(box.left - 2 * step, box.bottom - side, box.right + 2 * step, box.top + side) if horizontal \
                else kdb.Box(box.left - side, box.bottom - 2 * step, box.right + side, box.top + 2 * step)
            blocked.insert(grown)
            blocked.insert(end_zones(box, horizontal, step, width, spacing))
        closed = ((strips & reach_boxes) - keep - blocked - pins).merged()
        length = 0
        area = 0
        for polygon in closed.each():
            for piece in polygon.decompose_trapezoids():
                box = piece.bbox()
                if box.width() <= 0 or box.height() <= 0:
                    continue
                out.write(f'{name} {box.left} {box.bottom} {box.right} {box.top}\n')
                length += box.width() if horizontal else box.height()
                area += box.area()
                total += 1
        print(f'blockages: {name}: reach {reach} nm, {closed.count()} pieces, {length / 1000:.1f} um of track closed, '
              f'{area / 1e6:.2f} um2')
    out.close()
    print(f'blockages: {total} blockages written to {out_path}')


if __name__ == '__main__':
    main()
