#!/usr/bin/env python3
"""Holds idle and quarter-load standard-cell power to their shares of full load."""

import re
import sys

LIMITS = {"idle": 0.15, "quarter": 0.40}
# A pin without activity from the run takes the analyser's default, so the
# figures stand only if almost every pin has its own.
MAX_UNANNOTATED = 0.01
LINE = re.compile(r"^POWER (\w+) cells_mw ([-0-9.]+) macro_mw ([-0-9.]+) total_mw ([-0-9.]+) routed ([01])$")
ANNOTATION = re.compile(r"^POWER ANNOTATION (\w+) annotated ([0-9]+) unannotated ([0-9]+)$")


def main():
    if len(sys.argv) != 2:
        print("usage: power_ratios.py LOG")
        return 2
    runs = {}
    annotation = {}
    failures = []
    try:
        with open(sys.argv[1]) as log:
            for line in log:
                line = line.rstrip("\n")
                if line.startswith("POWER FAIL"):
                    failures.append(line[len("POWER FAIL: "):])
                elif line.startswith("POWER ANNOTATION"):
                    match = ANNOTATION.match(line)
                    if not match:
                        failures.append(f"unreadable line '{line}'")
                        continue
                    annotation[match.group(1)] = (int(match.group(2)), int(match.group(3)))
                elif line.startswith("POWER ") and not line.startswith("POWER NOTE"):
                    match = LINE.match(line)
                    if not match:
                        failures.append(f"unreadable line '{line}'")
                        continue
                    runs[match.group(1)] = (float(match.group(2)), float(match.group(3)), int(match.group(5)))
    except OSError as error:
        failures.append(str(error))

    for run in ("workload", "quarter", "idle"):
        if run not in runs:
            failures.append(f"no power figure for the {run} run")
        if run not in annotation:
            failures.append(f"no annotation counts for the {run} run")
            continue
        annotated, unannotated = annotation[run]
        share = unannotated / (annotated + unannotated)
        verdict = "PASS" if share <= MAX_UNANNOTATED else "FAIL"
        print(f"{verdict}  power {run}: {unannotated} of {annotated + unannotated} pins ({100 * share:.2f}%) "
              f"without activity from the run, at most {100 * MAX_UNANNOTATED:.0f}% allowed")
        if verdict == "FAIL":
            failures.append(f"{run} annotation")
    if all(run in runs for run in ("workload", "quarter", "idle")):
        full = runs["workload"][0]
        print(f"PASS  power workload: standard cells {full:.3f} mW, SRAMs {runs['workload'][1]:.3f} mW")
        for run, limit in LIMITS.items():
            ratio = runs[run][0] / full if full > 0 else float("inf")
            verdict = "PASS" if ratio <= limit else "FAIL"
            print(f"{verdict}  power {run}: standard cells {runs[run][0]:.3f} mW, {100 * ratio:.1f}% of full load, "
                  f"at most {100 * limit:.0f}% allowed")
            if verdict == "FAIL":
                failures.append(f"{run} ratio")
        if not all(routed for _, _, routed in runs.values()):
            failures.append("the cluster has no routed parasitics, so these figures are estimates")

    for failure in failures:
        if not failure.endswith(" ratio") and not failure.endswith(" annotation"):
            print(f"FAIL  power: {failure}")
    print(f"POWER RATIOS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
