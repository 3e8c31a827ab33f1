#!/usr/bin/env python3
"""Edits a SAIF file: cuts it to a window, scales its toggle counts, or keeps
only some instances of one scope."""

import argparse
import re
import sys

TIMES = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--window", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"))
    parser.add_argument("--scale", type=float)
    parser.add_argument("--keep-only", nargs=2, metavar=("SCOPE", "PREFIX"),
                        help="in the instance path SCOPE, remove its own nets and every instance not named PREFIX...")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    unit = re.search(r"\(TIMESCALE 1(ps|ns)\)", text)
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not unit or not duration:
        print(f"saif_edit: no TIMESCALE of 1ps or 1ns, or no DURATION, in {args.source}")
        return 1

    if args.window:
        # Verilator counts toggles and high time from the start of the dump,
        # but counts T0 and DURATION from time 0. Both are cut back to the
        # window here.
        scale = 1000 if unit.group(1) == "ps" else 1
        window = round((args.window[1] - args.window[0]) * scale)
        if abs(int(duration.group(1)) - round(args.window[1] * scale)) > 1:
            print(f"saif_edit: the dump ends at {duration.group(1)}, not at {args.window[1]} ns")
            return 1
        negative = []

        def cut(match):
            high, floating, unknown = int(match.group(2)), int(match.group(3)), int(match.group(4))
            low = window - high - floating - unknown
            if low < 0:
                negative.append(match.group(0))
            return f"(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown})"

        text, count = TIMES.subn(cut, text)
        if negative:
            print(f"saif_edit: {len(negative)} nets hold a level longer than the window, {negative[0]} first")
            return 1
        text = text.replace(duration.group(0), f"(DURATION {window})", 1)
        print(f"saif_edit: {count} nets cut to {window} {unit.group(1)} from {args.window[0]} ns")

    if args.scale is not None:
        text, count = re.subn(r"\(TC (\d+)\)", lambda match: f"(TC {round(int(match.group(1)) * args.scale)})", text)
        if count == 0:
            print(f"saif_edit: no toggle counts in {args.source}")
            return 1
        print(f"saif_edit: {count} toggle counts scaled by {args.scale}")

    if args.keep_only:
        scope, prefix = args.keep_only
        text, count = keep_only(text, scope.split("/"), prefix)
        if count == 0:
            print(f"saif_edit: nothing to remove in {scope} of {args.source}")
            return 1
        print(f"saif_edit: {count} entries removed from {scope}, instances named {prefix}... kept")

    with open(args.target, "w") as handle:
        handle.write(text)
    return 0


def keep_only(text, scope, prefix):
    """Removes, in the instance path scope, its own NET block and every
    instance whose name does not begin with prefix, and counts the entries
    removed. Each line of the file opens one group, closes one, or holds a
    whole entry, as Verilator writes it."""
    kept = []
    stack = []
    drop_depth = None
    count = 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        depth = stripped.count("(") - stripped.count(")")
        if depth > 1 or depth < -1:
            raise ValueError(f"saif_edit: a line that opens or closes more than one group: {stripped}")
        if depth == 1:
            words = stripped[1:].split()
            kind = words[0] if words else ""
            name = words[1] if kind == "INSTANCE" and len(words) > 1 else ""
            inside = [group_name for group, group_name in stack if group == "INSTANCE"] == scope
            stack.append((kind, name))
            if drop_depth is None and inside and (kind == "NET" or (kind == "INSTANCE" and not name.startswith(prefix))):
                drop_depth = len(stack)
        elif depth == -1:
            stack.pop()
            if drop_depth is not None and len(stack) < drop_depth:
                drop_depth = None
                continue
        elif drop_depth is not None:
            count += 1
        if drop_depth is None:
            kept.append(line)
    return "".join(kept), count


if __name__ == "__main__":
    sys.exit(main())
