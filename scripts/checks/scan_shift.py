# Scan shift check

import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from cell_models import ModelError, flavours_in, write_models

TESTBENCH = Path(__file__).with_name("scan_shift_tb.sv")
EXTRA_CYCLES = 64
MIN_COMPARED = 16
CHAIN_LINE = re.compile(r"chain (\d+) clock (\S+) scan_in (\S+) scan_out (\S+) length (\d+) inversions (\d+)$")
FLOP_LINE = re.compile(r"(\d+) (\S+) ([01])$")
CYCLE_LINE = re.compile(r"scan_shift: cycle (\d+) out ([01xzXZ]+) probes ([01xzXZ]*)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

misses = []


class Chain:
    def __init__(self, index, clock, scan_in, scan_out, length, inversions):
        self.index = index
        self.clock = clock
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.inversions = inversions
        self.flops = []


def fail(message):
    print(f"FAIL  scan_shift  {message}", flush=True)
    misses.append(message)


def write_pending(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"scan_shift  {row}\n" for row in rows))


def finish(pending):
    write_pending(pending, misses)
    if misses:
        print(f"scan_shift: FAIL, {len(misses)} misses", flush=True)
        sys.exit(1)
    print("scan_shift: PASS", flush=True)
    sys.exit(0)


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if match := CHAIN_LINE.match(line):
            index, clock, scan_in, scan_out, length, inversions = match.groups()
            chains.append(Chain(int(index), clock, scan_in, scan_out, int(length), int(inversions)))
        elif (match := FLOP_LINE.match(line)) and chains:
            chains[-1].flops.append((int(match.group(1)), match.group(2), int(match.group(3))))
        else:
            raise ValueError(f"{path}:{number} cannot be read: {line[:100]}")
    return chains


def verilog_name(name):
    # The chain file spells names as odb does, with brackets escaped by a backslash
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][\w$]*", plain) else f"\\{plain} "


def write_netlist(odb, path, work):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {path}\n")
    print(f"scan_shift: writing the netlist of {odb}", flush=True)
    result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4", str(script)],
                            capture_output=True, text=True, timeout=1800)
    (work / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not path.is_file():
        raise RuntimeError(f"openroad could not write the netlist of {odb} (exit {result.returncode})")


def follows(outputs, inputs, delay, inversion):
    compared = 0
    for cycle in range(delay, len(outputs)):
        expected = str(int(inputs[cycle - delay]) ^ inversion)
        if outputs[cycle] != expected:
            return False
        compared += 1
    return compared >= MIN_COMPARED


def main():
    parser = argparse.ArgumentParser()
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--netlist", help="stitched gate netlist of mde_top")
    design.add_argument("--odb", help="stitched database, whose netlist is written first")
    parser.add_argument("--chains", required=True, help="chain description written by the flow")
    parser.add_argument("--macros", nargs="*", default=sorted(str(path) for path in Path("tb/sram").glob("*.sv")))
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--pending", default="build/checks/scan_shift.pending")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    pending = Path(args.pending)
    write_pending(pending, ["did not finish"])
    work.mkdir(parents=True, exist_ok=True)

    # Check the inputs
    for tool in ("iverilog", "vvp") + (("openroad",) if args.odb else ()):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
            finish(pending)
    design_file = Path(args.odb or args.netlist)
    missing = [str(path) for path in [design_file, Path(args.chains)] + [Path(name) for name in args.macros]
               if not path.is_file()]
    if missing or not args.macros:
        fail(f"missing input {', '.join(missing) or 'SRAM models under tb/sram'}")
        finish(pending)
    try:
        chains = read_chains(args.chains)
    except ValueError as error:
        fail(str(error))
        finish(pending)
    if not chains:
        fail(f"{args.chains} describes no chain")
        finish(pending)
    print(f"scan_shift: {len(chains)} chains, {sum(len(chain.flops) for chain in chains)} flops in {args.chains}",
          flush=True)

    # Write the netlist of a database
    netlist = Path(args.netlist) if args.netlist else work / "scan_netlist.v"
    if args.odb:
        try:
            write_netlist(Path(args.odb).resolve(), netlist, work)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            fail(str(error))
            finish(pending)

    # Compare the chain file with the netlist
    text = netlist.read_text()
    masters = {name.removeprefix("\\"): master for master, name in INSTANCE.findall(text)}
    width = re.search(r"output\s*\[(\d+):0\]\s*scan_out\b", text)
    ports = int(width.group(1)) + 1 if width else 0
    if ports != len(chains) or sorted(chain.index for chain in chains) != list(range(len(chains))):
        fail(f"the netlist has {ports} scan outputs and the chain file numbers {len(chains)} chains")
        finish(pending)
    usable = []
    for chain in chains:
        problems = []
        if chain.scan_in != f"scan_in[{chain.index}]" or chain.scan_out != f"scan_out[{chain.index}]":
            problems.append(f"uses {chain.scan_in} and {chain.scan_out}")
        if len(chain.flops) != chain.length or [flop[0] for flop in chain.flops] != list(range(chain.length)):
            problems.append(f"lists {len(chain.flops)} flops for a length of {chain.length}")
        for position, name, _ in chain.flops:
            master = masters.get(name.replace("\\", ""))
            if master is None or not master.startswith("SDF"):
                problems.append(f"flop {position} ({name}) is {'not in the netlist' if master is None else master}")
                break
        if problems:
            fail(f"chain {chain.index} {', '.join(problems)}")
        else:
            usable.append(chain)
    if not usable:
        finish(pending)

    # Write patterns and probes
    cycles = max(chain.length for chain in chains) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    inputs = {chain.index: "".join(generator.choice("01") for _ in range(cycles)) for chain in chains}
    with open(work / "scan_shift_patterns.mem", "w") as patterns:
        for cycle in range(cycles):
            patterns.write("".join(inputs[index][cycle] for index in reversed(range(len(chains)))) + "\n")
    probes = [(chain, position, name, polarity) for chain in usable for position, name, polarity in chain.flops]
    with open(work / "scan_shift_probes.svh", "w") as include:
        for number, (chain, position, name, polarity) in enumerate(probes):
            include.write(f"  assign probe[{number}] = dut.{verilog_name(name)}.SI;\n")
    (work / "scan_shift_sizes.svh").write_text(
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int CYCLES = {cycles};\n"
        f"  localparam int PROBES = {max(len(probes), 1)};\n")

    # Build cell models in the flavours that the netlist uses
    try:
        models = write_models(flavours_in([netlist]), work / "cells.v")
    except ModelError as error:
        fail(str(error))
        finish(pending)

    # Compile
    image = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", str(work), "-o", str(image), str(TESTBENCH),
               str(netlist.resolve()), str(models)] + [str(Path(name).resolve()) for name in args.macros]
    print(f"scan_shift: compiling {netlist} with Icarus", flush=True)
    start = time.time()
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    messages = [line for line in (compiled.stdout + compiled.stderr).splitlines() if line.strip()]
    errors = [line for line in messages if re.search(r": (error|fatal):", line, re.I)]
    print(f"scan_shift: compiled in {time.time() - start:.0f} s, {len(errors)} errors, {len(messages)} messages",
          flush=True)
    if compiled.returncode != 0 or errors:
        fail(f"Icarus cannot elaborate {netlist}, the first error is {(errors or messages or ['none'])[0]!r}")
        finish(pending)

    # Shift
    print(f"scan_shift: shifting {cycles} cycles with scan_en at 1 and both clocks at 10 ns", flush=True)
    start = time.time()
    lines = []
    step = max(cycles // 10, 1)
    with open(work / "simulation.log", "w") as log:
        simulation = subprocess.Popen(["timeout", str(args.timeout), "vvp", "-n", str(image)], cwd=work,
                                      stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in simulation.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if (match := CYCLE_LINE.match(lines[-1])) and int(match.group(1)) % step == step - 1:
                print(f"scan_shift: cycle {int(match.group(1)) + 1} of {cycles} after {time.time() - start:.0f} s",
                      flush=True)
        status = simulation.wait()
    print(f"scan_shift: simulated in {time.time() - start:.0f} s", flush=True)
    if status == 124:
        fail(f"simulation ran past {args.timeout} s")
        finish(pending)
    if status != 0:
        fail(f"vvp stopped with exit code {status}")
        finish(pending)

    # Read the samples
    outputs = {chain.index: [] for chain in chains}
    probed = []
    done = False
    unread = []
    for line in lines:
        if match := CYCLE_LINE.match(line):
            out, values = match.group(2), match.group(3)
            if len(out) != len(chains) or (probes and len(values) != len(probes)):
                unread.append(line)
                continue
            for chain in chains:
                outputs[chain.index].append(out[len(chains) - 1 - chain.index])
            probed.append(values[::-1])
        elif line == "scan_shift: done":
            done = True
        elif not (line.startswith("scan_shift: shifting") or "$finish called" in line or not line.strip()):
            unread.append(line)
    if unread:
        fail(f"{len(unread)} lines of the simulation could not be read, the first is {unread[0][:120]!r}")
    if not done or len(outputs[chains[0].index]) != cycles:
        fail(f"the simulation ended after {len(outputs[chains[0].index])} of {cycles} cycles")
        finish(pending)

    # Judge each chain at its scan output and along its flops
    for chain in usable:
        inversion = chain.inversions % 2
        output = outputs[chain.index]
        broken = None
        for number, (owner, position, name, polarity) in enumerate(probes):
            if owner is not chain or broken is not None:
                continue
            if not follows([values[number] for values in probed], inputs[chain.index], position, polarity):
                broken = (position, name)
        if follows(output, inputs[chain.index], chain.length, inversion):
            if broken is None:
                print(f"PASS  scan_shift  chain {chain.index} on {chain.clock} shifts through {chain.length} flops "
                      f"to {chain.scan_out} with {chain.inversions} inversions (expected {chain.length})", flush=True)
            else:
                fail(f"chain {chain.index} reaches {chain.scan_out} after {chain.length} cycles, but its flop "
                     f"{broken[0]} ({broken[1]}) does not hold the bit that the chain file puts there")
            continue
        measured = [(delay, flip) for delay in range(cycles - MIN_COMPARED + 1) for flip in (0, 1)
                    if follows(output, inputs[chain.index], delay, inversion ^ flip)]
        if measured:
            delay, flip = measured[0]
            seen = f"{chain.scan_out} follows after {delay} cycles{' with the wrong polarity' if flip else ''}"
        else:
            seen = f"{chain.scan_out} does not follow {chain.scan_in}"
        where = f"broken at flop {broken[0]} ({broken[1]})" if broken else "broken after its last flop"
        fail(f"chain {chain.index} {where}, {seen}, expected {chain.length} cycles")

    finish(pending)


if __name__ == "__main__":
    main()
