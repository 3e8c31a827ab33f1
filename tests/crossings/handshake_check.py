#!/usr/bin/env python3
"""Reads the handshake monitors' lines from bench runs on the RTL."""

import argparse
import re
import sys

CROSSINGS = ["u_config_crossing", "u_status_crossing"]

MONITOR = re.compile(r"^HANDSHAKE_MONITOR \S*\.(u_\w+_crossing)\.u_handshake_monitor$")
CLOSE = re.compile(r"^HANDSHAKE_CLOSE \S*\.(u_\w+_crossing)\.u_handshake_monitor (copy|change) ([0-9.]+) ns after a (change|copy)$")
COPIES = re.compile(r"^HANDSHAKE_COPIES \S*\.(u_\w+_crossing)\.u_handshake_monitor (\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    status = 0
    for path in args.logs:
        failures = []
        monitors = set()
        close = {crossing: [] for crossing in CROSSINGS}
        copies = {}
        passed = False
        try:
            with open(path) as log:
                for line in log:
                    line = line.rstrip("\n")
                    if line.startswith("HANDSHAKE_MONITOR"):
                        match = MONITOR.match(line)
                        if not match or match.group(1) not in close:
                            failures.append(f"unreadable line '{line}'")
                        else:
                            monitors.add(match.group(1))
                    elif line.startswith("HANDSHAKE_CLOSE"):
                        match = CLOSE.match(line)
                        if not match or match.group(1) not in close:
                            failures.append(f"unreadable line '{line}'")
                        else:
                            close[match.group(1)].append(f"{match.group(2)} {match.group(3)} ns after a {match.group(4)}")
                    elif line.startswith("HANDSHAKE_COPIES"):
                        match = COPIES.match(line)
                        if not match or match.group(1) not in close:
                            failures.append(f"unreadable line '{line}'")
                        else:
                            copies[match.group(1)] = int(match.group(2))
                    elif line == "BENCH PASS":
                        passed = True
                    elif line.startswith("BENCH FAIL") or "%Error" in line:
                        failures.append(f"bench: {line}")
        except OSError as error:
            failures.append(str(error))

        if not passed:
            failures.append("the bench did not end with BENCH PASS")
        for crossing in CROSSINGS:
            if crossing not in monitors:
                failures.append(f"no monitor in {crossing}")
            elif not copies.get(crossing):
                failures.append(f"{crossing} made no copy, so its monitor saw nothing")
        if failures:
            for failure in failures:
                print(f"FAIL  handshake {path}: {failure}")
            status = 1
            continue

        for crossing in CROSSINGS:
            if close[crossing]:
                print(f"FAIL  handshake {crossing} {path}: {len(close[crossing])} of {copies[crossing]} copies "
                      f"within 1 ns of a change (first: {close[crossing][0]})")
                status = 1
            else:
                print(f"PASS  handshake {crossing} {path}: {copies[crossing]} copies, none within 1 ns of a change")
    return status


if __name__ == "__main__":
    sys.exit(main())
