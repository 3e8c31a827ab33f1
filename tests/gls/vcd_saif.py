#!/usr/bin/env python3
"""Turns the VCD of one module's own nets into SAIF records of the pins of
its cells over a window, and writes them into the instance of that module in
another SAIF file.

The replay of a bench run in Icarus (tests/gls/replay_tb.v) dumps the top's
own nets, which the Verilator dump leaves out. This script counts, for each
bit, the time at 0, 1, X and Z and the toggles between 0 and 1 from the
window's start to its end. OpenSTA's read_saif takes a record as a pin of
the instance that holds it, so each cell of the module's netlist gets an
instance record whose pins carry the activity of their nets, and the
module's ports get records of their own. Names are written as the Verilator
dump writes them: an escaped name as it stands, a bit of a vector as
NAME\\[BIT\\]. Instances of the masters given by --skip (blocks whose own
records are in the merged file) are left out. The merged file's DURATION
must equal the window."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL  vcd_saif: {message}")
    sys.exit(1)


def parse_header(handle, scope):
    """Returns the id codes of the variables in scope, each with its names
    and widths, and the timescale in ps."""
    path = []
    variables = {}
    timescale = None
    text = ""
    for line in handle:
        text += line
        if "$end" not in line:
            continue
        tokens = text.split()
        text = ""
        if not tokens:
            continue
        if tokens[0] == "$scope":
            path.append(tokens[2])
        elif tokens[0] == "$upscope":
            path.pop()
        elif tokens[0] == "$timescale":
            match = re.match(r"(\d+)(ps|ns|fs)", "".join(tokens[1:-1]))
            if not match:
                fail(f"unread timescale {' '.join(tokens)}")
            timescale = int(match.group(1)) * {"fs": 0.001, "ps": 1, "ns": 1000}[match.group(2)]
        elif tokens[0] == "$var":
            if "/".join(path) != scope:
                continue
            width = int(tokens[2])
            code = tokens[3]
            name = tokens[4]
            rest = tokens[5:-1]
            if rest and re.fullmatch(r"\[\d+(:\d+)?\]", rest[0]):
                bits = rest[0][1:-1].split(":")
                msb = int(bits[0])
                lsb = int(bits[-1])
            elif width == 1:
                msb = lsb = None
            else:
                fail(f"vector {name} of {width} bits without a range")
            if name.startswith("\\"):
                name = name[1:]
            variables.setdefault(code, []).append((name, width, msb, lsb))
        elif tokens[0] == "$enddefinitions":
            break
    if timescale is None:
        fail("no $timescale in the VCD")
    if not variables:
        fail(f"no variable in scope {scope}")
    return variables, timescale


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxzXZ_]+|\d+|[.(){},;:\[\]]|\S")


def parse_netlist(path, module):
    """Returns the module's ports, each with its width, and its instances as
    (master, name, {pin: [net, ...] from the pin's most significant bit})."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        fail(f"no module {module} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    instances = []
    for statement in body.split(";"):
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(statement)]
        if not tokens or tokens[0] == "(":
            continue
        if tokens[0] in ("input", "output", "inout"):
            width = 1
            rest = tokens[1:]
            if rest and rest[0] == "[":
                width = abs(int(rest[1]) - int(rest[3])) + 1
                rest = rest[5:]
            for name in rest:
                if name != ",":
                    ports[name] = width
            continue
        if tokens[0] in ("wire", "assign", "reg", "supply0", "supply1"):
            if tokens[0] == "assign":
                fail(f"assign in {module}: {statement.strip()[:80]}")
            continue
        master, name = tokens[0], tokens[1]
        if tokens[2] != "(":
            fail(f"unread statement in {module}: {statement.strip()[:80]}")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                fail(f"unread connection of {name}.{pin}")
            depth = 1
            position += 3
            nets = []
            while depth:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token not in "{},":
                    nets.append(token)
                position += 1
            pins[pin] = nets
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        instances.append((master, name, pins))
    if not instances:
        fail(f"no instance in module {module} of {path}")
    return ports, instances


def escaped(name):
    """A bit of a vector as the Verilator dump names it."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return f"{match.group(1)}\\[{match.group(2)}\\]" if match else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="VCD scope of the module, as a/b")
    parser.add_argument("--window", nargs=2, type=int, required=True, metavar=("FROM_PS", "TO_PS"))
    parser.add_argument("--merge", required=True, help="SAIF file that gets the nets")
    parser.add_argument("--instance", required=True, help="instance path in that SAIF, as a/b")
    parser.add_argument("--netlist", required=True, help="Verilog netlist that holds the module")
    parser.add_argument("--module", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="masters whose instances are left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start, end = args.window
    if end <= start:
        fail("empty window")

    with open(args.vcd) as handle:
        variables, timescale = parse_header(handle, args.scope)
        # state of each code: current value string, as wide as the variable
        widths = {code: entries[0][1] for code, entries in variables.items()}
        for code, entries in variables.items():
            if any(entry[1] != widths[code] for entry in entries):
                fail(f"id {code} has variables of different widths")
        value = {code: None for code in variables}
        since = {}
        counts = {code: [[0, 0, 0, 0, 0] for _ in range(widths[code])] for code in variables}
        now = None
        first_time = None

        def settle(code, time):
            """Adds the time since the last change to the current value."""
            old = value[code]
            if old is None:
                return
            span = time - since[code]
            for bit, char in enumerate(old):
                counts[code][bit]["01xz".index(char)] += span

        def change(code, new, time):
            width = widths[code]
            if len(new) < width:
                fill = new[0] if new[0] in "xz" else "0"
                new = fill * (width - len(new)) + new
            elif len(new) > width:
                fail(f"value {new} wider than id {code}")
            old = value[code]
            if old == new:
                return
            settle(code, time)
            if old is not None:
                for bit in range(width):
                    if old[bit] != new[bit] and old[bit] in "01" and new[bit] in "01":
                        counts[code][bit][4] += 1
            value[code] = new
            since[code] = time

        for line in handle:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            head = line[0]
            if head == "#":
                now = round(int(line[1:]) * timescale)
                if first_time is None:
                    first_time = now
                if now > end:
                    fail(f"the dump goes on past the window, to {now} ps")
                continue
            if now is None:
                fail(f"value change before the first time: {line}")
            if head in "01xzXZ":
                code = line[1:]
                if code in value:
                    change(code, head.lower(), now)
            elif head in "bB":
                bits, code = line[1:].split()
                if code in value:
                    change(code, bits.lower(), now)
            elif head in "rR":
                continue
            else:
                fail(f"unread line {line}")

    if first_time != start:
        fail(f"the dump starts at {first_time} ps, not at the window's start {start} ps")
    unset = [variables[code][0][0] for code in variables if value[code] is None]
    if unset:
        fail(f"{len(unset)} variables without a value, {unset[0]} first")
    for code in variables:
        settle(code, end)

    # activity of each net bit by its name in the netlist
    activity = {}
    for code, entries in variables.items():
        for name, width, msb, lsb in entries:
            for bit in range(width):
                t0, t1, tx, tz, toggles = counts[code][bit]
                if msb is None:
                    key = name
                else:
                    key = f"{name}[{msb - bit if msb >= lsb else msb + bit}]"
                if t0 + t1 + tx + tz != end - start:
                    fail(f"{key}: {t0 + t1 + tx + tz} ps counted in a window of {end - start}")
                activity[key] = f"(T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB 0) (TC {toggles})"

    ports, instances = parse_netlist(args.netlist, args.module)
    missing = []

    def record(pin_name, net, indent):
        if re.fullmatch(r"\d+'[bB]([01])", net):
            level = net[-1]
            window = end - start
            values = f"(T0 {window if level == '0' else 0}) (T1 {window if level == '1' else 0}) (TZ 0) (TX 0) (TB 0) (TC 0)"
        elif net in activity:
            values = activity[net]
        else:
            missing.append(net)
            return None
        return f"{indent}({escaped(pin_name)} {values})"

    records = []
    for port, width in ports.items():
        for bit in range(width):
            name = port if width == 1 else f"{port}[{width - 1 - bit}]"
            line = record(name, name, "      ")
            if line:
                records.append(line)
    port_records = len(records)
    cells = 0
    pins = 0
    for master, name, connections in instances:
        if master in args.skip:
            continue
        lines = []
        for pin, nets in connections.items():
            for bit, net in enumerate(nets):
                pin_name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                line = record(pin_name, net, "        ")
                if line:
                    lines.append(line)
        if lines:
            records += [f"      (INSTANCE {name}", "       (NET"] + lines + ["       )", "      )"]
            cells += 1
            pins += len(lines)
    if missing:
        fail(f"{len(missing)} connections to nets that the VCD does not hold, {missing[0]} first")
    with open(args.merge) as handle:
        lines = handle.read().split("\n")
    duration = next((line for line in lines if "(DURATION" in line), None)
    unit = next((line for line in lines if "(TIMESCALE" in line), None)
    if duration is None or unit is None or "1ps" not in unit:
        fail(f"{args.merge} has no DURATION or no TIMESCALE of 1ps")
    if int(re.search(r"\(DURATION (\d+)\)", duration).group(1)) != end - start:
        fail(f"{args.merge} lasts {duration.strip()}, the window {end - start} ps")
    # find the instance path
    depth = 0
    wanted = args.instance.split("/")
    found = 0
    position = None
    for number, line in enumerate(lines):
        match = re.match(r"\s*\(INSTANCE (\S+)\s*$", line)
        if match and found < len(wanted) and match.group(1) == wanted[found]:
            found += 1
            if found == len(wanted):
                position = number
                break
    if position is None:
        fail(f"no instance {args.instance} in {args.merge}")
    following = lines[position + 1].strip()
    if following.startswith("(NET"):
        fail(f"instance {args.instance} of {args.merge} already has nets")
    lines[position + 1:position + 1] = ["    (NET"] + records[:port_records] + ["    )"] + records[port_records:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    bits_x = sum(1 for code in variables for bit in range(widths[code]) if counts[code][bit][2] > 0)
    print(f"vcd_saif: {len(activity)} net bits of {args.scope} from {start} to {end} ps, {bits_x} of them unknown "
          f"for part of the window; {port_records} port bits and {pins} pins of {cells} cells written into "
          f"{args.instance}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
