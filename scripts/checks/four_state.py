# Four-state reset check

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from cell_models import ModelError, flavours_in, write_models

CONTROL_PORTS = ("ref_ready", "mb_ready", "dec_valid", "dec_first", "cfg_out", "scan_out")
DATA_PORTS = ("dec_data",)
TESTBENCH = Path(__file__).with_name("four_state_tb.sv")
SAMPLE = re.compile(r"four_state: sample (\d+) (.*)$")
RELEASE = re.compile(r"four_state: resets released at (\d+) ps$")
DONE = re.compile(r"four_state: done at (\d+) ps$")
OTHER = re.compile(r"four_state: resets asserted at 0 ps, .*$")

misses = []


def fail(message):
    print(f"FAIL  four_state  {message}", flush=True)
    misses.append(message)


def write_pending(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"four_state  {row}\n" for row in rows))


def finish(pending):
    write_pending(pending, misses)
    if misses:
        print(f"four_state: FAIL, {len(misses)} misses", flush=True)
        sys.exit(1)
    print("four_state: PASS", flush=True)
    sys.exit(0)


def sources(args):
    if args.netlist:
        return [Path(args.netlist)], f"netlist {args.netlist}"
    design = json.loads(Path(args.rtl).read_text())
    root = Path(args.rtl).resolve().parent
    return [root / name for name in design["files"]], f"RTL of {args.rtl}"


def main():
    parser = argparse.ArgumentParser()
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--netlist", help="gate netlist of mde_top")
    design.add_argument("--rtl", help="design.json, whose RTL files are simulated")
    parser.add_argument("--macros", nargs="*", default=sorted(str(path) for path in Path("tb/sram").glob("*.sv")))
    parser.add_argument("--work", default="build/checks/four_state")
    parser.add_argument("--pending", default="build/checks/four_state.pending")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    work = Path(args.work)
    pending = Path(args.pending)
    write_pending(pending, ["did not finish"])
    work.mkdir(parents=True, exist_ok=True)

    # Check the inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
            finish(pending)
    try:
        files, what = sources(args)
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the design list ({error})")
        finish(pending)
    missing = [str(path) for path in files + [Path(name) for name in args.macros] if not path.is_file()]
    if missing:
        fail(f"missing input {', '.join(missing)}")
        finish(pending)
    if not args.macros:
        fail("no SRAM models found under tb/sram")
        finish(pending)
    print(f"four_state: simulating the {what}", flush=True)

    # Build cell models in the flavours that the design uses
    flavours = flavours_in(files)
    try:
        models = write_models(flavours, work / "cells.v") if flavours else None
    except ModelError as error:
        fail(str(error))
        finish(pending)

    # Compile
    image = work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image), str(TESTBENCH)]
    command += [str(path) for path in files] + list(args.macros)
    if models:
        command.append(str(models))
    print(f"four_state: compiling {len(files)} design files with Icarus", flush=True)
    start = time.time()
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    messages = [line for line in (compiled.stdout + compiled.stderr).splitlines() if line.strip()]
    errors = [line for line in messages if re.search(r": (error|fatal):", line, re.I)]
    # The kit's asynchronous flop models carry ifnone edge paths, which Icarus
    # skips. Those lines are counted apart so that no other message goes unseen.
    skipped_paths = [line for line in messages if "ifnone with an edge-sensitive path" in line]
    others = [line for line in messages if line not in errors and line not in skipped_paths]
    print(f"four_state: compiled in {time.time() - start:.0f} s, {len(errors)} errors, "
          f"{len(skipped_paths)} skipped cell timing paths, {len(others)} other messages", flush=True)
    for line in (errors + others)[:20]:
        print(f"  {line}")
    if compiled.returncode != 0 or errors:
        fail(f"Icarus cannot elaborate the {what}, the first error is {(errors or messages or ['none'])[0]!r}")
        finish(pending)

    # Simulate
    print("four_state: simulating reset with every register unknown", flush=True)
    start = time.time()
    try:
        simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
        finish(pending)
    (work / "simulation.log").write_text(simulated.stdout + simulated.stderr)
    print(f"four_state: simulated in {time.time() - start:.0f} s", flush=True)
    if simulated.returncode != 0:
        fail(f"vvp stopped with exit code {simulated.returncode}")
        finish(pending)

    # Read the samples
    release = None
    done = None
    samples = []
    unread = []
    for line in simulated.stdout.splitlines():
        if not line.startswith("four_state:"):
            if line.strip() and "$finish called" not in line:
                unread.append(line)
            continue
        if match := SAMPLE.match(line):
            values = dict(re.findall(r"(\w+)=([01xzXZ]+)", match.group(2)))
            if set(values) != set(CONTROL_PORTS + DATA_PORTS):
                unread.append(line)
                continue
            samples.append((int(match.group(1)), values))
        elif match := RELEASE.match(line):
            release = int(match.group(1))
        elif match := DONE.match(line):
            done = int(match.group(1))
        elif not OTHER.match(line):
            unread.append(line)
    if unread:
        fail(f"{len(unread)} lines of the simulation could not be read, the first is {unread[0][:120]!r}")
    if release is None or done is None:
        fail("the simulation did not report the reset release and its end")
        finish(pending)
    after = [values for moment, values in samples if moment > release]
    if not after:
        fail("no sample after the reset release")
        finish(pending)
    print(f"four_state: {len(after)} samples from the release at {release} ps to {done} ps", flush=True)

    # Judge each control output
    for port in CONTROL_PORTS:
        unknown = [values[port] for values in after if re.search(r"[xzXZ]", values[port])]
        known_from = next((moment for moment, values in samples if not re.search(r"[xzXZ]", values[port])), None)
        settled = f"known from {known_from} ps" if known_from is not None else "never known"
        if unknown:
            fail(f"{port} unknown in {len(unknown)} of {len(after)} samples after reset, last {after[-1][port]} (limit 0)")
        else:
            print(f"PASS  four_state  {port} known in all {len(after)} samples after reset, {settled} (limit 0 unknown)",
                  flush=True)

    # Report data outputs without judging them
    for port in DATA_PORTS:
        last = after[-1][port]
        bits = len(re.findall(r"[xzXZ]", last))
        print(f"INFO  four_state  {port} has {bits} of {len(last)} bits unknown at the end (not judged)", flush=True)

    finish(pending)


if __name__ == "__main__":
    main()
