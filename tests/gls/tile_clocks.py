#!/usr/bin/env python3
"""Counts the clock edges at each tile's clock port in the idle window of a bench run."""

import argparse
import re
import sys

TILES = [f"u_tile{number}" for number in range(8)]

MONITOR = re.compile(r"^TILE_CLOCK_MONITOR \S*\.(u_tile\d)\.u_clock_monitor$")
EDGE = re.compile(r"^TILE_CLOCK \S*\.(u_tile\d)\.u_clock_monitor ([0-9.]+)$")
FIGURE = re.compile(r"^FIGURE (\w+) ([-0-9.]+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the bench's idle run")
    args = parser.parse_args()

    failures = []
    monitors = set()
    edges = {tile: [] for tile in TILES}
    figures = {}
    passed = False
    try:
        with open(args.log) as log:
            for line in log:
                line = line.rstrip("\n")
                if line.startswith("TILE_CLOCK_MONITOR"):
                    match = MONITOR.match(line)
                    if not match or match.group(1) not in edges:
                        failures.append(f"unreadable monitor line '{line}'")
                        continue
                    monitors.add(match.group(1))
                elif line.startswith("TILE_CLOCK"):
                    match = EDGE.match(line)
                    if not match or match.group(1) not in edges:
                        failures.append(f"unreadable edge line '{line}'")
                        continue
                    edges[match.group(1)].append(float(match.group(2)))
                elif line.startswith("FIGURE"):
                    match = FIGURE.match(line)
                    if not match:
                        failures.append(f"unreadable figure line '{line}'")
                        continue
                    figures[match.group(1)] = float(match.group(2))
                elif line == "BENCH PASS":
                    passed = True
                elif line.startswith("BENCH FAIL") or "%Error" in line or "Assertion failed" in line:
                    failures.append(f"bench: {line}")
    except OSError as error:
        failures.append(str(error))

    if not passed:
        failures.append("the bench did not end with BENCH PASS")
    missing = [tile for tile in TILES if tile not in monitors]
    if missing:
        failures.append(f"no clock monitor in {', '.join(missing)}")
    if "idle_from_ns" not in figures or "idle_to_ns" not in figures:
        failures.append("the log gives no idle window")
    if failures:
        for failure in failures:
            print(f"FAIL  tile clocks idle: {failure}")
        return 1

    # The run decodes a frame on every tile before the window, so a tile
    # without an edge before it would show a monitor that sees nothing.
    start, end = figures["idle_from_ns"], figures["idle_to_ns"]
    status = 0
    for tile in TILES:
        before = sum(1 for time in edges[tile] if time < start)
        inside = sum(1 for time in edges[tile] if start <= time < end)
        if not before:
            print(f"FAIL  tile clocks idle {tile}: no edge before the window, so the monitor saw nothing")
            status = 1
        elif inside:
            print(f"FAIL  tile clocks idle {tile}: {inside} edges in the {end - start:.0f} ns window, none wanted")
            status = 1
        else:
            print(f"PASS  tile clocks idle {tile}: 0 edges in the {end - start:.0f} ns window ({before} before it)")
    return status


if __name__ == "__main__":
    sys.exit(main())
