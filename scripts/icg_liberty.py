#!/usr/bin/env python3
"""Write a run-time copy of a kit SEQ Liberty file whose clock gates time in
every scan mode.

Usage: icg_liberty.py SOURCE.lib[.gz] COPY.lib

The kit's ICG cells (ICGx1 to ICGx5 and their variants) put the condition
(ENA) + (!ENA * SE) on the CLK to GCLK combinational_fall arc, beside an
arc without a condition. Where SE or ENA is held at 1 by case analysis, OpenSTA
takes the conditional arc as the one that applies and the arc without a
condition as its default, which it then disables: no rising edge passes the
gate, and every register behind it has no clock. The copy drops that condition
from the timing group, so both arcs stand and the gate passes both edges. The
power groups keep theirs. Nothing else in the file changes.

The copy names its source on its first line. Exit 1 if the file holds no ICG
cell, or an ICG cell whose GCLK pin lacks exactly one such timing condition.
"""
import gzip
import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    source, copy = argv[1], argv[2]
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        lines = handle.read().split("\n")
    out = []
    cell = None
    cells = {}
    pin = None
    group = None
    depth = 0
    for line in lines:
        stripped = line.strip()
        match = re.match(r"cell \((\S+)\) \{$", stripped)
        if match and depth == 1:
            cell = match.group(1) if match.group(1).startswith("ICG") else None
            if cell:
                cells[cell] = 0
        match = re.match(r"pin \((\S+)\) \{$", stripped)
        if match and depth == 2 and cell:
            pin = match.group(1)
        if re.match(r"\w+ \(.*\) \{$", stripped) and depth == 3 and cell and pin == "GCLK":
            group = stripped.split(" ")[0]
        drop = (cell and pin == "GCLK" and depth == 4 and group == "timing"
                and stripped == CONDITION)
        if drop:
            cells[cell] += 1
        else:
            out.append(line)
        depth += line.count("{") - line.count("}")
        if depth <= 3:
            group = None
        if depth <= 2:
            pin = None
        if depth <= 1:
            cell = None
    if depth != 0:
        print(f"FAIL  {source}: braces do not balance ({depth})", file=sys.stderr)
        return 1
    if not cells:
        print(f"FAIL  {source}: no ICG cell", file=sys.stderr)
        return 1
    wrong = [name for name, count in cells.items() if count != 1]
    if wrong:
        print(f"FAIL  {source}: ICG cells without exactly one conditional "
              f"GCLK timing arc: {', '.join(wrong)}", file=sys.stderr)
        return 1
    with open(copy, "w") as handle:
        handle.write(f"/* Written by scripts/icg_liberty.py from {source}: the condition "
                     f"{CONDITION[7:-1]} removed from the CLK to GCLK timing arc of "
                     f"{len(cells)} ICG cells. */\n")
        handle.write("\n".join(out))
    print(f"{copy}: {len(cells)} ICG cells, condition removed from each GCLK timing arc")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
