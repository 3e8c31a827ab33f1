"""Joins the parasitics of the nets that cross a tile's edge, for flat timing.

Usage: python3 stitch_spef.py TOP_SPEF OUT_SPEF INSTANCE TILE_SPEF [INSTANCE TILE_SPEF ...]

The top's SPEF holds each such net up to the tile's pin, and the tile's SPEF
holds it from its port inward. OpenSTA keeps a driver's parasitics on the
highest net connected to the driver's own (Parasitics::findParasiticNet),
which is the top's net. With the two files read as they are, a tile's output
has the top's network, which holds no node for the driver inside the tile, so
none of its loads is reached; a top driver into a tile has a network that ends
at the tile's pin. This script writes one D_NET for each such net, under the
top's name for it, with the nodes of both parts under their full hierarchical
names. The tile's port node and the top's node on the tile's pin are both the
tile instance's pin, so the two parts meet there.

A tile instance that is not named keeps its nets apart. Nets whose driver lies
in such a tile are left out. Any line that is not understood stops the script.
"""
import sys


def fail(message):
    sys.stderr.write(f"stitch_spef: {message}\n")
    sys.exit(1)


def read_spef(path):
    """Returns (header lines, name map, ports, D_NETs). Each D_NET is a dict
    with name, conn (list of (kind, token, direction)), caps, ress, whose
    node tokens are left as written."""
    header = []
    names = {}
    ports = {}
    nets = []
    section = "header"
    net = None
    with open(path) as spef:
        for number, raw in enumerate(spef, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            if line == "*NAME_MAP":
                section = "names"
                continue
            if line == "*PORTS":
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}:{number}: cannot read '{line}'")
                net = {"name": fields[1], "total": float(fields[2]), "conn": [], "caps": [], "ress": []}
                section = "net"
                continue
            if section == "header":
                header.append(line)
            elif section == "names":
                fields = line.split()
                if len(fields) != 2 or not fields[0].startswith("*"):
                    fail(f"{path}:{number}: cannot read name map line '{line}'")
                names[fields[0]] = fields[1]
            elif section == "ports":
                fields = line.split()
                if len(fields) < 2:
                    fail(f"{path}:{number}: cannot read port line '{line}'")
                ports[fields[0]] = fields[1]
            elif section == "net":
                if line in ("*CONN", "*CAP", "*RES"):
                    net["part"] = line
                elif line == "*END":
                    nets.append(net)
                    net = None
                    section = "between"
                else:
                    fields = line.split()
                    part = net.get("part")
                    if part == "*CONN":
                        if fields[0] not in ("*P", "*I") or len(fields) < 3:
                            fail(f"{path}:{number}: cannot read connection '{line}'")
                        cell = fields[4] if len(fields) >= 5 and fields[3] == "*D" else ""
                        net["conn"].append((fields[0], fields[1], fields[2], cell))
                    elif part == "*CAP" and len(fields) in (3, 4):
                        net["caps"].append((fields[1:-1], float(fields[-1])))
                    elif part == "*RES" and len(fields) == 4:
                        net["ress"].append((fields[1], fields[2], float(fields[3])))
                    else:
                        fail(f"{path}:{number}: cannot read '{line}'")
            elif section == "between":
                fail(f"{path}:{number}: unexpected '{line}' between nets")
    if net is not None:
        fail(f"{path}: the last D_NET has no *END")
    return header, names, ports, nets


def resolve(token, names):
    """A token as written, with its mapped name replaced: returns (name, suffix)."""
    head, colon, suffix = token.partition(":")
    if head.startswith("*"):
        if head not in names:
            fail(f"token {token} is not in the name map")
        head = names[head]
    return head, (colon + suffix) if colon else ""


def tile_token(token, names, ports, instance):
    name, suffix = resolve(token, names)
    if not suffix and name in ports:
        return f"{instance}:{name}"
    return f"{instance}/{name}{suffix}"


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
        fail("usage: stitch_spef.py TOP_SPEF OUT_SPEF INSTANCE TILE_SPEF [...]")
    top_path, out_path = sys.argv[1], sys.argv[2]
    tiles = dict(zip(sys.argv[3::2], sys.argv[4::2]))

    header, top_names, top_ports, top_nets = read_spef(top_path)
    # Instances of the tile's master in the top, named or not.
    masters = {}
    for net in top_nets:
        for kind, token, direction, cell in net["conn"]:
            if kind == "*I" and cell:
                masters[resolve(token, top_names)[0]] = cell
    tile_masters = {masters.get(instance) for instance in tiles}
    if None in tile_masters or len(tile_masters) != 1:
        fail(f"the named instances are not all of one master in the top's SPEF: {sorted(tiles)}")
    masked = {instance for instance, cell in masters.items() if cell in tile_masters} - set(tiles)
    parsed = {}
    for path in set(tiles.values()):
        tile_header, names, ports, nets = read_spef(path)
        by_port = {}
        for net in nets:
            for kind, token, direction, cell in net["conn"]:
                if kind == "*P":
                    by_port[resolve(token, names)[0]] = net
        parsed[path] = (names, ports, by_port)
        for unit in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
            mine = [line for line in tile_header if line.startswith(unit)]
            theirs = [line for line in header if line.startswith(unit)]
            if mine != theirs or not mine:
                fail(f"{path}: {unit} differs from the top's ({mine} against {theirs})")

    stitched = []
    skipped = 0
    joined_pins = 0
    for net in top_nets:
        pins = [(resolve(t, top_names)[0], resolve(t, top_names)[1][1:], d)
                for k, t, d, c in net["conn"] if k == "*I"]
        crossings = [p for p in pins if p[0] in tiles]
        if not crossings:
            continue
        # A driver in a tile instance that is not named keeps the net apart.
        if any(p[2] == "O" and p[0] in masked for p in pins):
            skipped += 1
            continue
        driver_tiles = [c for c in crossings if c[2] == "O"]
        if len(driver_tiles) > 1:
            fail(f"top net {resolve(net['name'], top_names)[0]} has {len(driver_tiles)} tile drivers")

        caps = [([resolve(n, top_names)[0] + resolve(n, top_names)[1] for n in nodes], value)
                for nodes, value in net["caps"]]
        ress = [(''.join(resolve(a, top_names)), ''.join(resolve(b, top_names)), value)
                for a, b, value in net["ress"]]
        conn = [(k, ''.join(resolve(t, top_names)), d) for k, t, d, c in net["conn"]
                if not (k == "*I" and resolve(t, top_names)[0] in tiles)]
        total = net["total"]
        name = resolve(net["name"], top_names)[0]
        for instance, pin, direction in crossings:
            names, ports, by_port = parsed[tiles[instance]]
            if pin not in by_port:
                fail(f"{tiles[instance]} has no net on port {pin} ({instance})")
            part = by_port[pin]
            total += part["total"]
            caps += [([tile_token(n, names, ports, instance) for n in nodes], value)
                     for nodes, value in part["caps"]]
            ress += [(tile_token(a, names, ports, instance), tile_token(b, names, ports, instance), value)
                     for a, b, value in part["ress"]]
            conn += [(k, tile_token(t, names, ports, instance), d) for k, t, d, c in part["conn"] if k == "*I"]
            joined_pins += 1
        stitched.append((name, total, conn, caps, ress))

    if not stitched:
        fail("no net crosses a named tile's edge")
    with open(out_path, "w") as out:
        out.write("// Written by scripts/stitch_spef.py from the top's and the tiles' SPEF.\n")
        for line in header:
            if line.startswith("*DESIGN ") or line.startswith("*SPEF") or line.startswith("*DIVIDER") \
                    or line.startswith("*DELIMITER") or line.startswith("*BUS_DELIMITER") or line.endswith("UNIT") \
                    or "_UNIT " in line or line.startswith("*DESIGN_FLOW") or line.startswith("*VENDOR") \
                    or line.startswith("*PROGRAM") or line.startswith("*VERSION") or line.startswith("*DATE"):
                out.write(line + "\n")
        out.write("\n")
        for name, total, conn, caps, ress in stitched:
            out.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
            for kind, token, direction in conn:
                out.write(f"{kind} {token} {direction}\n")
            out.write("*CAP\n")
            for index, (nodes, value) in enumerate(caps, 1):
                out.write(f"{index} {' '.join(nodes)} {value:.6g}\n")
            out.write("*RES\n")
            for index, (a, b, value) in enumerate(ress, 1):
                out.write(f"{index} {a} {b} {value:.6g}\n")
            out.write("*END\n\n")
    print(f"stitch_spef: {len(stitched)} nets joined across {joined_pins} tile pins, "
          f"{skipped} left apart (driver in a tile without parasitics)")


if __name__ == "__main__":
    main()
