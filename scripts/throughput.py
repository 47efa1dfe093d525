#!/usr/bin/env python3
# Throughput of the RTL at 4 and 5 lanes

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "scripts" / "checks"))

import model.cases as cases  # noqa: E402
from cell_models import ModelError, flavours_in, write_models  # noqa: E402

LANE_COUNTS = (4, 5)

# Limits from the requirements, in cycles between decisions
FOREGROUND_LANE_CYCLES = 4000
BACKGROUND_CYCLES = 300

LANES_LINE = re.compile(r"^(\s*localparam int LANES\s*=\s*)(\d+)(\s*;)", re.M)
DECISION = re.compile(r"^\[(\d+)\] decision (\d+) matches")
FIGURE = re.compile(r"^FIGURE (\w+) (\d+)")
HOLD = re.compile(r"^\[(\d+)\] HOLD (.*)")
FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed")

# Lines added to the private copy of the testbench. The case folder comes
# from +case, and +hold_after holds dec_ready low after that many decisions
# for +hold_cycles cycles, then counts the beats that leave back to back.
CASE_OLD = '    folder = {"tests/cases/", test_name};\n'
CASE_NEW = ('    if (!$value$plusargs("case=%s", folder)) begin\n'
            '      folder = {"tests/cases/", test_name};\n'
            '    end\n')
HOLD_BLOCK = """
  // Sink held low, then released
  int     hold_after   = -1;
  int     hold_cycles  = 4000;
  int     hold_state   = 0;
  int     hold_beats   = 0;
  logic   hold_first   = 1'b0;
  longint hold_last    = 0;

  initial begin
    if ($value$plusargs("hold_after=%d", hold_after)) begin
      void'($value$plusargs("hold_cycles=%d", hold_cycles));
      wait (dec_total > hold_after);
      @(posedge core_clk);
      sink_mode = SINK_HOLD;
      $display("[%0d] HOLD start after %0d decisions", cycle, dec_total);
      repeat (hold_cycles) @(posedge core_clk);
      $display("[%0d] HOLD release, dec_valid %0d dec_first %0d, %0d macroblock and %0d patch bursts taken, %0d decisions taken",
               cycle, dec_valid, dec_first, mb_mb, ref_mb, dec_total);
      hold_first = dec_first;
      sink_mode = SINK_READY;
      hold_state = 1;
    end
  end

  // Count the beats back to back from the release, and the gap after them
  always @(posedge core_clk) begin
    if (hold_state == 1 && dec_ready) begin
      if (dec_valid) begin
        hold_beats++;
        hold_last = cycle;
      end else begin
        hold_state = 2;
      end
    end else if (hold_state == 2 && dec_valid && dec_ready) begin
      $display("[%0d] HOLD beats %0d first %0d gap %0d", cycle, hold_beats, hold_first, cycle - hold_last - 1);
      hold_state = 3;
    end
  end

endmodule
"""


def run(command, log, **options):
    done = subprocess.run(command, capture_output=True, text=True, **options)
    Path(log).write_text(done.stdout + done.stderr)
    return done


def stop(message):
    print(f"throughput: FAIL, {message}", flush=True)
    sys.exit(1)


# Cases

def frame_case(name, seed, width, rows, kinds, content="motion"):
    case = cases.Case(name, seed)
    rng = case.rng
    segments = []
    for roi_class in kinds:
        first = len(case.mbs)
        case.load(cases.random_table(rng, width))
        if content == "noise":
            picture = cases.Picture(rng)
            for index in range(width * rows):
                mb_y, mb_x = divmod(index, width)
                motion = (rng.randint(-20, 20), rng.randint(-20, 20))
                roi = rng.randint(1, 3) if roi_class == "foreground" else 0
                case.add(cases.make_mb(case, picture, mb_x, mb_y, roi, "noise", motion))
        else:
            def roi_of(index, roi_class=roi_class):
                return rng.randint(1, 3) if roi_class == "foreground" else 0
            cases.mixed_frame(case, width, rows, roi_of)
        segments.append((roi_class, first, len(case.mbs) - 1))

    # Give the bench's two segments, the only one standing for both
    by_class = {roi_class: (first, last) for roi_class, first, last in segments}
    for base, roi_class in ((0, "foreground"), (2, "background")):
        first, last = by_class.get(roi_class, segments[0][1:])
        case.param(base, f"{roi_class} segment first", first)
        case.param(base + 1, f"{roi_class} segment last", last)
    return case, segments


def write_cases(folder):
    cases.CASES = folder
    made = {}
    for name, seed, width, rows, kinds, content in (
            ("noise8", 21, 8, 6, ("background",), "noise"),
            ("width1", 22, 1, 24, ("foreground", "background"), "motion"),
            ("width2", 23, 2, 12, ("foreground", "background"), "motion"),
            ("width3", 24, 3, 8, ("foreground", "background"), "motion")):
        case, segments = frame_case(name, seed, width, rows, kinds, content)
        case.extra_cycles = 40000
        case.write()
        made[name] = segments
    return made


# Builds

def copy_rtl(design, work, lanes):
    copy = work / f"rtl{lanes}"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for path in design["files"]:
        shutil.copy(ROOT / path, copy / Path(path).name)
    package = copy / "mde_pkg.sv"
    text, count = LANES_LINE.subn(rf"\g<1>{lanes}\g<3>", package.read_text())
    if count != 1:
        stop("LANES is not set exactly once in mde_pkg.sv")
    package.write_text(text)
    return [copy / Path(path).name for path in design["files"]]


def copy_bench(design, work):
    text = (ROOT / design["bench"]["files"][0]).read_text()
    if text.count(CASE_OLD) != 1 or not text.rstrip().endswith("endmodule"):
        stop("the testbench no longer has the case folder line or its end where the copy expects them")
    text = text.replace(CASE_OLD, CASE_NEW)
    text = text.rstrip()[:-len("endmodule")] + HOLD_BLOCK.lstrip("\n")
    bench = work / "mde_tb.sv"
    bench.write_text(text)
    return [bench] + [ROOT / path for path in design["bench"]["files"][1:]]


def build(design, work, lanes, rtl, bench, models):
    obj = work / f"obj{lanes}"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", "3", "--Mdir", str(obj), "--top-module", design["bench"]["top"],
               "-o", "bench", str(models)] + [str(path) for path in rtl + bench]
    start = time.time()
    done = run(command, work / f"build{lanes}.log")
    if done.returncode != 0:
        stop(f"Verilator cannot build the bench at {lanes} lanes, see {work / f'build{lanes}.log'}")
    print(f"throughput: bench at {lanes} lanes built in {time.time() - start:.0f} s", flush=True)
    return obj / "bench"


# Runs

def simulate(work, binary, lanes, name, plusargs, period):
    log = work / f"run{lanes}.{name}.log"
    start = time.time()
    done = run([str(binary)] + plusargs + [f"+period_ns={period}"], log, cwd=ROOT, timeout=900)
    lines = [line.strip() for line in (done.stdout + done.stderr).splitlines()]
    failures = [line for line in lines if FAILURE.search(line)]
    result = {"lanes": lanes, "name": name, "log": log, "seconds": time.time() - start,
              "command": " ".join([os.path.relpath(binary, ROOT)] + plusargs + [f"+period_ns={period}"]),
              "failure": failures[0] if failures else None, "decisions": {}, "figures": {}, "hold": []}
    if not failures and "BENCH PASS" not in lines:
        result["failure"] = f"no BENCH PASS (exit code {done.returncode})"
    for line in lines:
        if match := DECISION.match(line):
            result["decisions"][int(match.group(2))] = int(match.group(1))
        elif match := FIGURE.match(line):
            result["figures"][match.group(1)] = int(match.group(2))
        elif match := HOLD.match(line):
            result["hold"].append(match.group(2))
    return result


# Largest and mean interval in a segment, after its first two, as the bench takes them
def interval(result, first, last):
    cycles = result["decisions"]
    if any(index not in cycles for index in range(first, last + 1)):
        return None
    steps = [cycles[index] - cycles[index - 1] for index in range(first + 2, last + 1)]
    return max(steps), (cycles[last] - cycles[first + 1]) / (last - first - 1), steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/throughput")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--hold-cycles", type=int, default=4000)
    parser.add_argument("--hold-after", type=int, nargs="*", default=[2, 5, 9, 13, 20, 26, 30, 34, 38])
    args = parser.parse_args()
    work = ROOT / args.work
    if (ROOT / "build").resolve() not in [work.resolve()] + list(work.resolve().parents):
        stop("the work folder must lie under build/")
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]

    # Record the RTL that is measured
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "rtl", "tb", "model", "tests/cases"], cwd=ROOT,
                             capture_output=True, text=True).stdout.strip()
    state = "with local changes" if changed else "as committed"
    print(f"throughput: RTL of commit {commit}, {state}", flush=True)

    # Generate the extra cases
    segments = write_cases(work / "cases")
    workload_plan = (ROOT / "tests/cases/workload/plan.hex").read_text().split("\n")[1:]
    plan = [int(line.split()[0], 16) for line in workload_plan if line.strip()]
    segments["workload"] = [("foreground", plan[8], plan[9]), ("background", plan[10], plan[11])]

    # Build the bench at both lane counts
    bench = copy_bench(design, work)
    try:
        models = write_models(flavours_in([ROOT / path for path in design["files"]]), work / "cells.v")
    except ModelError as error:
        stop(str(error))
    binaries = {}
    for lanes in LANE_COUNTS:
        binaries[lanes] = build(design, work, lanes, copy_rtl(design, work, lanes), bench, models)

    # Run the streams and the held sink
    jobs = []
    for lanes in LANE_COUNTS:
        jobs.append((lanes, "workload", ["+test=workload"]))
        for name in ("noise8", "width1", "width2", "width3"):
            jobs.append((lanes, name, ["+test=workload", f"+case={os.path.relpath(work / 'cases' / name, ROOT)}"]))
        for after in args.hold_after:
            jobs.append((lanes, f"hold{after}", ["+test=workload", f"+hold_after={after}",
                                                 f"+hold_cycles={args.hold_cycles}"]))
    print(f"throughput: {len(jobs)} runs, {args.jobs} at a time", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: simulate(work, binaries[job[0]], *job, period), jobs))
    misses = []
    for result in results:
        status = f"FAIL {result['failure']}" if result["failure"] else "PASS"
        print(f"{status}  {result['lanes']} lanes  {result['name']}  {result['seconds']:.1f} s", flush=True)
        if result["failure"]:
            misses.append(f"run {result['name']} at {result['lanes']} lanes failed: {result['failure']}")

    # Report the intervals against the limits
    rows = [f"RTL of commit {commit}, {state}", "",
            f"{'lanes':>5}  {'run':<10}{'class':<12}{'macroblocks':<13}{'largest':>8}{'mean':>8}{'limit':>7}"
            f"{'':>6}  intervals"]
    for result in results:
        for roi_class, first, last in segments.get(result["name"], []):
            place = f"{result['lanes']:>5}  {result['name']:<10}{roi_class:<12}{first:>3} to {last:<5}"
            found = interval(result, first, last)
            if found is None:
                rows.append(f"{place}{'missing':>8}")
                misses.append(f"run {result['name']} at {result['lanes']} lanes printed no {roi_class} decisions")
                continue
            largest, mean, steps = found
            limit = FOREGROUND_LANE_CYCLES // result["lanes"] if roi_class == "foreground" else BACKGROUND_CYCLES
            mark = "miss" if largest > limit else ""
            rows.append(f"{place}{largest:>8}{mean:>8.1f}{limit:>7}{mark:>6}  {' '.join(str(step) for step in steps)}")
            if mark:
                misses.append(f"{roi_class} interval {largest} cycles in run {result['name']} at "
                              f"{result['lanes']} lanes, limit {limit}")
        if result["name"] == "workload":
            rows.append(f"{'':>5}  bench figures {result['figures']}")
            for (roi_class, first, last), figure in zip(segments["workload"], ("fg_mb_cycles", "bg_mb_cycles")):
                found = interval(result, first, last)
                if found and result["figures"].get(figure) != found[0]:
                    misses.append(f"{figure} {result['figures'].get(figure)} in run workload at {result['lanes']} "
                                  f"lanes differs from the interval {found[0]} read from its decisions")

    # Count the whole decisions that the held FIFO gave back
    rows += ["", f"{'lanes':>5}  {'run':<10}{'beats':>6}{'gap':>6}{'decisions':>11}  hold"]
    for result in results:
        if not result["name"].startswith("hold"):
            continue
        counted = [re.match(r"beats (\d+) first (\d) gap (\d+)", line) for line in result["hold"]]
        counted = [match for match in counted if match]
        if not counted:
            misses.append(f"run {result['name']} at {result['lanes']} lanes gave no beat count after the hold")
            continue
        beats, first, gap = (int(value) for value in counted[0].groups())
        whole = beats // 2 if first else (beats - 1) // 2
        rows.append(f"{result['lanes']:>5}  {result['name']:<10}{beats:>6}{gap:>6}{whole:>11}  "
                    + "; ".join(result["hold"][:2]))
    rows += ["", "Commands, from the project root"] + [result["command"] for result in results]
    report = "\n".join(rows) + "\n"
    (work / "throughput.txt").write_text(report)
    print(report, flush=True)

    # List the misses where the project keeps its pending rows
    (work / "throughput.pending").write_text("".join(f"throughput  {miss}\n" for miss in misses))
    if misses:
        for miss in misses:
            print(f"MISS  throughput  {miss}", flush=True)
        print(f"throughput: FAIL, {len(misses)} misses, report in {work / 'throughput.txt'}", flush=True)
        return 1
    print(f"throughput: PASS, report in {work / 'throughput.txt'}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
