"""Writes the Tcl edits of ECO 1 from the patched synthesis and the released netlist.

The new registers are the patched synthesis's registers that the released
netlist lacks. Each gets its fan-in logic copied from the patched synthesis,
up to registers, ports and constants, which are found in the released
database by name. The read path changes (address 0x2C accepted, and its read
data) are written by hand as gates in front of the released registers and
output buffers, because copying those cones would leave the released decode
and read multiplexer in place without loads.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

# LIBERTY


def read_liberty(folder):
    """{cell: {"pins": {pin: (direction, function or None)}, "sequential": bool}} of every flavour at TT."""
    cells = {}
    for path in sorted(Path(folder).glob("asap7sc7p5t_*_TT_nldm_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        parts = re.split(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        for name, body in zip(parts[1::2], parts[2::2]):
            pins = {}
            chunks = re.split(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body)
            for pin, chunk in zip(chunks[1::2], chunks[2::2]):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", chunk)
                pins[pin] = (direction.group(1) if direction else "input", function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch)\s*\(", body)) or "clock_gating_integrated_cell" in body
            cells.setdefault(name, {"pins": pins, "sequential": sequential})
    return cells


# NETLIST


def plain(name):
    return re.sub(r"\s+", "", name.strip()).lstrip("\\")


def read_netlist(path):
    text = re.sub(r"\(\*.*?\*\)", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances, inputs, outputs = {}, set(), set()
    for statement in text.split(";"):
        statement = statement.strip()
        head = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
        if head:
            names = [plain(head.group(5))]
            if head.group(2):
                high, low = int(head.group(3)), int(head.group(4))
                names = [f"{names[0]}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            (inputs if head.group(1) == "input" else outputs).update(names)
            continue
        cell = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not cell or cell.group(1) in ("module", "wire", "assign", "endmodule"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\s]+)(?:\s*\[\d+\])?)\s*\)", cell.group(3))}
        instances[plain(cell.group(2))] = (cell.group(1), pins)
    return instances, inputs, outputs


def drivers_of(instances, library):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if library[cell]["pins"].get(pin, ("input",))[0] == "output":
                drivers[net] = (name, pin)
    return drivers


# EVALUATION
# A register's stored polarity is read from its data input under its reset:
# the RTL resets each register used here to 0, so a data input of 1 under
# reset means that the flop holds the inverse and its QN gives the value.


def evaluate(expression, values):
    """A Liberty function (! * & + | ^ and parentheses) on {pin: bool}."""
    tokens = re.findall(r"\w+|[!*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = either()
            take()
            return value
        return {"1": True, "0": False}.get(token, values.get(token)) if token in ("0", "1") else values[token]

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            value = value != both()
        return value

    def either():
        value = differ()
        while peek() in ("+", "|"):
            take()
            value = differ() or value
        return value

    return either()


def net_value(net, instances, drivers, library, leaves, rng):
    if net in leaves:
        return leaves[net]
    if net in ("1'h0", "1'b0"):
        return False
    if net in ("1'h1", "1'b1"):
        return True
    if net not in drivers:
        raise SystemExit(f"edits: net {net} has no driver and no value")
    name, pin = drivers[net]
    cell, pins = instances[name]
    if library[cell]["sequential"]:
        leaves[net] = rng.random() < 0.5
        return leaves[net]
    inputs = {other: net_value(pins[other], instances, drivers, library, leaves, rng)
              for other in pins if library[cell]["pins"].get(other, ("output",))[0] == "input"}
    leaves[net] = evaluate(library[cell]["pins"][pin][1], inputs)
    return leaves[net]


def holds_inverse(register, netlist, drivers, library, reset_port, reset_active):
    """True when the register's QN gives its RTL value (its D is 1 under reset)."""
    instances, inputs, _ = netlist
    seen = set()
    for trial in range(8):
        rng = random.Random(trial)
        leaves = {port: rng.random() < 0.5 for port in inputs}
        leaves[reset_port] = reset_active
        seen.add(net_value(instances[register][1]["D"], instances, drivers, library, leaves, rng))
    if len(seen) != 1:
        raise SystemExit(f"edits: the data input of {register} under reset is not constant")
    return seen.pop()


# TCL


def db(name):
    """A name as the database keeps it, with the brackets of an escaped Verilog name escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


class Writer:
    def __init__(self):
        self.lines = []
        self.count = 0

    def net(self, name):
        self.lines.append(f"eco_net {name}")
        return f"new:{name}"

    def cell(self, master, name, pins):
        self.count += 1
        body = " ".join(f"{pin} {{{ref}}}" for pin, ref in pins.items())
        self.lines.append(f"eco_cell {master} {{{name}}} {{{body}}}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    patched, released = read_netlist(args.patched), read_netlist(args.released)
    # The tile and the bank are never entered: their pins drive nothing here.
    for macro in ("ldpc_tile", "fakeram7_64x256"):
        library[macro] = {"pins": {}, "sequential": True}
    for netlist in (patched, released):
        missing = sorted({cell for cell, _ in netlist[0].values()} - set(library))
        if missing:
            raise SystemExit(f"edits: cells without a Liberty view: {', '.join(missing[:5])}")
    p_instances, p_inputs, _ = patched
    r_instances, _, _ = released
    p_drivers, r_drivers = drivers_of(p_instances, library), drivers_of(r_instances, library)

    def is_register(cells, name):
        return library[cells[name][0]]["sequential"] and "D" in cells[name][1] and cells[name][0] not in ("ldpc_tile", "fakeram7_64x256")

    new_registers = sorted(name for name in p_instances if is_register(p_instances, name) and name not in r_instances)
    expected = {"u_output_stage.iteration_count", "u_status_crossing.hold", "u_status_crossing.dest_data"}
    groups = defaultdict(list)
    for name in new_registers:
        groups[re.sub(r"\[\d+\].*", "", name)].append(name)
    if set(groups) != expected or any(len(names) != 32 for names in groups.values()):
        raise SystemExit(f"edits: new registers are not the 96 of ECO 1: {dict((k, len(v)) for k, v in groups.items())}")
    lost = sorted(name for name in r_instances if is_register(r_instances, name) and name not in p_instances)
    if lost:
        raise SystemExit(f"edits: released registers missing from the patched synthesis: {', '.join(lost[:5])}")

    out = Writer()
    out.lines.append("# Generated by flow/eco1/edits.py from the patched synthesis and the released netlist.")

    # NEW REGISTERS AND THEIR LOGIC
    copied = {}

    def reference(net):
        """The ECO's name for a net of the patched synthesis."""
        if net in copied:
            return copied[net]
        if net in ("1'h0", "1'b0", "1'h1", "1'b1"):
            raise SystemExit(f"edits: a constant ({net}) feeds the new logic")
        if net in p_inputs:
            copied[net] = f"port:{net}"
            return copied[net]
        if net not in p_drivers:
            raise SystemExit(f"edits: net {net} of the patched synthesis has no driver")
        name, pin = p_drivers[net]
        cell, pins = p_instances[name]
        if library[cell]["sequential"]:
            if name in r_instances:
                copied[net] = f"pin:{db(name)}/{pin}"
            else:
                copied[net] = out.net(f"eco1_q{len(copied)}")
            return copied[net]
        inputs = [other for other in pins if library[cell]["pins"][other][0] == "input"]
        # Synthesis buffers are not copied: the ECO's repair buffers the new nets itself.
        if len(inputs) == 1 and library[cell]["pins"][pin][1] == inputs[0]:
            copied[net] = reference(pins[inputs[0]])
            return copied[net]
        copied[net] = out.net(f"eco1_n{len(copied)}")
        refs = {other: reference(pins[other]) for other in inputs}
        out.cell(cell, f"eco1_g{out.count}", refs | {pin: copied[net]})
        return copied[net]

    for group in sorted(groups):
        for name in sorted(groups[group], key=lambda n: int(re.search(r"\[(\d+)\]", n).group(1))):
            cell, pins = p_instances[name]
            drive = re.match(r"DFFHQNx(\d+)_ASAP7_75t_(\w+)$", cell)
            if not drive:
                raise SystemExit(f"edits: {name} is a {cell}, not a DFFHQN")
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            sibling = {"u_output_stage.iteration_count": f"u_output_stage.frame_count[{bit}]",
                       "u_status_crossing.hold": f"u_status_crossing.hold[{bit - 80}]",
                       "u_status_crossing.dest_data": f"u_status_crossing.dest_data[{bit - 80}]"}[group]
            siblings = [other for other in r_instances if other.startswith(sibling + "$")]
            if len(siblings) != 1:
                raise SystemExit(f"edits: no single released register {sibling} beside {name}")
            output = reference(pins["QN"])
            data = reference(pins["D"])
            out.cell(f"SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}", db(name),
                     {"D": data, "CLK": f"clock:{db(siblings[0])}", "SE": f"se:{db(siblings[0])}", "QN": output})
            out.lines.append(f"eco_register {{{db(name)}}} {group} {{{db(siblings[0])}}}")
    synthesized = out.count

    # READ PATH, BY HAND
    def unique(prefix):
        found = [name for name in r_instances if name.startswith(prefix + "$")]
        if len(found) != 1:
            raise SystemExit(f"edits: {len(found)} released registers named {prefix}")
        return found[0]

    r_drivers_all = r_drivers

    def released_value(register, positive):
        """A reference to the register's value (positive) or its inverse."""
        inverse = holds_inverse(register, released, r_drivers_all, library, "fab_rst_n", False)
        if inverse == positive:
            return f"pin:{db(register)}/QN"
        net = out.net(f"eco1_v{out.count}")
        out.cell("INVx1_ASAP7_75t_R", f"eco1_g{out.count}", {"A": f"pin:{db(register)}/QN", "Y": net})
        return net

    def new_value(register):
        inverse = holds_inverse(register, patched, p_drivers, library, "fab_rst_n", False)
        return (reference(p_instances[register][1]["QN"]), inverse)

    def gate(master, pins):
        net = out.net(f"eco1_h{out.count}")
        out.cell(master, f"eco1_g{out.count}", pins | {"Y": net})
        return net

    read_phase = unique("u_ahb_regs.read_phase")
    write_phase = unique("u_ahb_regs.write_phase")
    error_first = unique("u_ahb_regs.error_first")
    phase = [unique(f"u_ahb_regs.phase_register[{bit}]") for bit in range(4)]

    # An accepted transfer to 0x2C: word 11, size 2, aligned, above it all 0.
    address = [f"port:ahb_haddr[{bit}]" for bit in range(12)]
    size = [f"port:ahb_hsize[{bit}]" for bit in range(3)]
    low_a = gate("NOR3x1_ASAP7_75t_R", {"A": address[11], "B": address[10], "C": address[9]})
    low_b = gate("NOR3x1_ASAP7_75t_R", {"A": address[8], "B": address[7], "C": address[6]})
    low_c = gate("NOR3x1_ASAP7_75t_R", {"A": address[4], "B": address[1], "C": address[0]})
    low_d = gate("NOR2x1_ASAP7_75t_R", {"A": size[2], "B": size[0]})
    high_a = gate("AND5x1_ASAP7_75t_R", {"A": low_a, "B": low_b, "C": low_c, "D": low_d, "E": address[5]})
    high_b = gate("AND5x1_ASAP7_75t_R", {"A": address[3], "B": address[2], "C": size[1], "D": "port:ahb_hsel",
                                         "E": "port:ahb_htrans[1]"})
    accept = gate("AND3x1_ASAP7_75t_R", {"A": high_a, "B": high_b, "C": "port:ahb_hready"})
    accept_live = gate("AND2x2_ASAP7_75t_R", {"A": accept, "B": "port:fab_rst_n"})
    write_n = gate("INVx1_ASAP7_75t_R", {"A": "port:ahb_hwrite"})
    read_11 = gate("AND2x2_ASAP7_75t_R", {"A": accept_live, "B": write_n})
    write_11 = gate("AND2x2_ASAP7_75t_R", {"A": accept_live, "B": "port:ahb_hwrite"})

    # Each phase register's data input, with the new transfer merged in.
    def merge(register, term, sets):
        inverse = holds_inverse(register, released, r_drivers_all, library, "fab_rst_n", False)
        data = f"pin:{db(register)}/D"
        if sets != inverse:
            merged = gate("OR2x2_ASAP7_75t_R", {"A": data, "B": term})
        else:
            term_n = gate("INVx1_ASAP7_75t_R", {"A": term})
            merged = gate("AND2x2_ASAP7_75t_R", {"A": data, "B": term_n})
        out.lines.append(f"eco_move {{{db(register)}}} D {merged.split(':', 1)[1]}")

    merge(read_phase, read_11, True)
    merge(write_phase, write_11, True)
    merge(error_first, accept, False)

    # Read data: ITERATION_COUNT's copy where a read of 0x2C is in its data phase.
    select = gate("AND5x1_ASAP7_75t_R", {"A": released_value(read_phase, True), "B": released_value(phase[3], True),
                                         "C": released_value(phase[2], False), "D": released_value(phase[1], True),
                                         "E": released_value(phase[0], True)})
    for bit in range(32):
        copy = next(name for name in groups["u_status_crossing.dest_data"] if f"[{80 + bit}]" in name)
        value, inverse = new_value(copy)
        if not inverse:
            value = gate("INVx1_ASAP7_75t_R", {"A": value})
        merged = gate("AO21x1_ASAP7_75t_R", {"A1": select, "A2": value, "B": f"driver:ahb_hrdata[{bit}]"})
        out.lines.append(f"eco_port_input {{ahb_hrdata[{bit}]}} {merged.split(':', 1)[1]}")

    out.lines.append(f"set eco_synthesized_cells {synthesized}")
    out.lines.append(f"set eco_hand_cells {out.count - synthesized}")
    Path(args.out).write_text("\n".join(out.lines) + "\n")
    print(f"edits: {len(new_registers)} registers, {synthesized} cells from the patched synthesis, "
          f"{out.count - synthesized} written by hand")


if __name__ == "__main__":
    sys.exit(main())
