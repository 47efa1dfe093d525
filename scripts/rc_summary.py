#!/usr/bin/env python3
"""Stage and slack changes from estimate to extraction, from the stage files of rc_compare.tcl."""

import argparse
import statistics
import sys


def read_stages(path):
    paths = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if fields[:1] == ["path"] and len(fields) == 5:
                paths.append({"slack": (float(fields[3]), float(fields[4])), "stages": []})
            elif len(fields) in (5, 7) and fields[0] in ("clock", "data") and paths:
                slews = tuple(map(float, fields[5:7])) if len(fields) == 7 else None
                paths[-1]["stages"].append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[4]), slews))
            else:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
    if not paths:
        raise SystemExit(f"{path}: no paths")
    return paths


def spread(values):
    mean = statistics.fmean(values)
    deviation = statistics.pstdev(values) if len(values) > 1 else 0.0
    return mean, deviation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage_files", nargs="+")
    arguments = parser.parse_args()

    print("| File | Class | Count | Mean change (ps) | Deviation (ps) |")
    for path in arguments.stage_files:
        paths = read_stages(path)

        # Count each stage once, however many paths share it
        stages = {}
        slews = {}
        for entry in paths:
            for kind, source, target, estimate, extracted, slew in entry["stages"]:
                stages[(source, target)] = (kind, extracted - estimate)
                if slew and slew[0] > 0:
                    slews[target] = (kind, slew[1] / slew[0])
        print(f"{path}: {len(paths)} paths, {len(stages)} stages", file=sys.stderr)
        for kind in ("clock", "data"):
            changes = [change for stage_kind, change in stages.values() if stage_kind == kind]
            if changes:
                mean, deviation = spread(changes)
                print(f"| {path} | {kind} stages | {len(changes)} | {mean:+.2f} | {deviation:.2f} |")

        # Slew at each stage's end, extraction over estimate
        for kind in ("clock", "data"):
            ratios = sorted(ratio for slew_kind, ratio in slews.values() if slew_kind == kind)
            if ratios:
                mean, deviation = spread(ratios)
                high = ratios[int(0.95 * (len(ratios) - 1))]
                print(f"| {path} | {kind} slew ratio, mean and 95th percentile | {len(ratios)} | {mean:.3f} | {high:.3f} |")

        # Slack change at each endpoint, extraction less estimate
        changes = [entry["slack"][1] - entry["slack"][0] for entry in paths]
        mean, deviation = spread(changes)
        print(f"| {path} | endpoint slack | {len(changes)} | {mean:+.2f} | {deviation:.2f} |")
        ordered = sorted(changes)
        low = ordered[int(0.05 * len(ordered))]
        print(f"| {path} | endpoint slack, 5th percentile | {len(changes)} | {low:+.2f} | |")


if __name__ == "__main__":
    main()
