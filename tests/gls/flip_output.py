#!/usr/bin/env python3
"""Writes a copy of a recorded outputs file (tests/gls/stimulus_record.sv)
with one bit inverted at the middle edge, for the replay's fault case.
Prints the edge's time last on its line."""

import sys


def main():
    if len(sys.argv) != 4:
        print("usage: flip_output.py SOURCE TARGET BIT")
        return 1
    source, target, bit = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(source) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) < 3:
        print(f"FAIL  flip_output: {len(lines)} edges in {source}")
        return 1
    middle = len(lines) // 2
    time, value = lines[middle].split()
    width = len(value) * 4
    if bit >= width:
        print(f"FAIL  flip_output: bit {bit} outside {width} bits")
        return 1
    flipped = int(value, 16) ^ (1 << bit)
    lines[middle] = f"{time} {flipped:0{len(value)}x}"
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"flip_output: bit {bit} inverted at the edge of {time}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
