#!/usr/bin/env python3
"""Estimate against extraction, per stage class."""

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


def percentile(ordered, fraction):
    return ordered[round(fraction * (len(ordered) - 1))]


def row(path, label, values, unit_format):
    ordered = sorted(values)
    mean = statistics.fmean(ordered)
    deviation = statistics.pstdev(ordered) if len(ordered) > 1 else 0.0
    cells = [unit_format.format(mean), f"{deviation:.{3 if 'slew' in label else 2}f}"]
    cells += [unit_format.format(percentile(ordered, fraction)) for fraction in (0.01, 0.05, 0.95, 0.99)]
    print(f"| {path} | {label} | {len(ordered)} | " + " | ".join(cells) + " |")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage_files", nargs="+")
    arguments = parser.parse_args()

    print("| File | Class | Count | Mean | Deviation | 1% | 5% | 95% | 99% |")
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
        print(f"rc_summary: {path}: {len(paths)} paths, {len(stages)} stages", file=sys.stderr)

        # Stage delay, extraction less estimate (ps)
        for kind in ("clock", "data"):
            changes = [change for stage_kind, change in stages.values() if stage_kind == kind]
            if changes:
                row(path, f"{kind} stage change (ps)", changes, "{:+.2f}")

        # Slew at each stage's end, extraction over estimate
        for kind in ("clock", "data"):
            ratios = [ratio for slew_kind, ratio in slews.values() if slew_kind == kind]
            if ratios:
                row(path, f"{kind} slew ratio", ratios, "{:.3f}")

        # Slack at each endpoint, extraction less estimate (ps)
        row(path, "endpoint slack change (ps)", [entry["slack"][1] - entry["slack"][0] for entry in paths], "{:+.2f}")


if __name__ == "__main__":
    main()
