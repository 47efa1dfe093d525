# Port slack table

import argparse
import csv
import re
import sys
from pathlib import Path

from check_views import Unparsed, budget_lines, run_session, split_bit, tcl_list

TAG = "port-slack"
CORNERS = (("SS", "slow"), ("FF", "fast"))
CHECKS = ("setup", "hold")
COLUMNS = ["port", "direction", "ss_setup_ps", "ss_hold_ps", "ff_setup_ps", "ff_hold_ps"]
NUMBER = re.compile(r"-?\d+(\.\d+)?$")

misses = []


def record(verdict, message):
    print(f"{verdict:5} port-slack  {message}", flush=True)
    if verdict == "FAIL":
        misses.append(message)


def finish(pending, outputs):
    pending.parent.mkdir(parents=True, exist_ok=True)
    pending.write_text("".join(f"port-slack  {message}\n" for message in misses))
    if misses:
        for output in outputs:
            output.unlink(missing_ok=True)
        print(f"port-slack: FAIL, {len(misses)} misses, no table written", flush=True)
        sys.exit(1)
    print("port-slack: PASS", flush=True)
    sys.exit(0)


# Worst slack of every path from an input port or to an output port
# find_timing_paths gives one path per path group, so a port that reaches two clocks returns two paths and the
# smallest slack is taken from all of them.
PORT_SCRIPT = r"""
proc port_worst {paths} {
  set worst none
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq "none"} { return none }
  return [format %.3f $worst]
}

foreach name $budgeted { set wanted($name) 1 }
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![info exists wanted($name)]} { continue }
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set setup [port_worst [find_timing_paths -from $port -path_delay max]]
    set hold [port_worst [find_timing_paths -from $port -path_delay min]]
  } else {
    set setup [port_worst [find_timing_paths -to $port -path_delay max]]
    set hold [port_worst [find_timing_paths -to $port -path_delay min]]
  }
  puts "port-slack slack $name $direction $setup $hold"
}
puts "port-slack done"
"""


def read_budgets(path):
    # Return each budgeted port with its budget, the port delay lines without their port lists
    text = path.read_text()
    raw = [line for line in text.replace("\\\n", " ").splitlines() if re.match(r"set_(input|output)_delay ", line)]
    found = budget_lines(text)
    read = {line for line, names in found if names}
    for line in raw:
        if line not in read:
            raise Unparsed(f"{path}: port delay without a port list: {line.strip()}")
    budgets = {}
    for line, names in found:
        key = re.sub(r"\s*\[get_ports \{[^}]*\}\]", "", line).strip()
        for name in names:
            budgets.setdefault(name, set()).add(key)
    if not budgets:
        raise Unparsed(f"{path}: no port delay")
    return {name: tuple(sorted(keys)) for name, keys in budgets.items()}


def parse_slacks(lines, log):
    # Return each port's direction and its setup and hold slack
    slacks = {}
    for words in lines:
        if words == ["done"]:
            continue
        if (len(words) != 5 or words[0] != "slack" or words[2] not in ("input", "output")
                or not all(value == "none" or NUMBER.match(value) for value in words[3:5])):
            raise Unparsed(f"{log}: {TAG} {' '.join(words)}")
        slacks[words[1]] = (words[2], [None if value == "none" else float(value) for value in words[3:5]])
    return slacks


def natural(name):
    bus, index = split_bit(name)
    return (bus, -1 if index is None else index)


def groups(ports, budgets, directions):
    # Group the bits of each bus into runs of neighbouring indices that share a direction and a budget
    rows = []
    for name in sorted(ports, key=natural):
        bus, index = split_bit(name)
        last = rows[-1] if rows else None
        if (last and index is not None and last["bus"] == bus and last["indices"][-1] + 1 == index
                and budgets[last["bits"][0]] == budgets[name] and directions[last["bits"][0]] == directions[name]):
            last["bits"].append(name)
            last["indices"].append(index)
        else:
            rows.append({"bus": bus, "bits": [name], "indices": [] if index is None else [index]})
    for row in rows:
        indices = row["indices"]
        if not indices:
            row["label"] = row["bus"]
        elif len(indices) == 1:
            row["label"] = row["bits"][0]
        else:
            row["label"] = f"{row['bus']}[{indices[-1]}:{indices[0]}]"
    return rows


def write_csv(path, ports, directions, table):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(COLUMNS)
        for name in sorted(ports, key=natural):
            writer.writerow([name, directions[name]] + [f"{value:.2f}" for value in table[name]])


def write_rst(path, run, rows, directions, table):
    lines = [
        f"Generated by ``scripts/port_slack.py`` from the final database of run {run}.",
        "A bus row gives the worst bit of each column, with its index.",
        "",
        ".. list-table:: Port slack in ps, run " + run,
        "   :header-rows: 1",
        "",
        "   * - Ports",
        "     - Direction",
        "     - SS setup",
        "     - SS hold",
        "     - FF setup",
        "     - FF hold",
    ]
    for row in rows:
        cells = []
        for column in range(4):
            worst = min(row["bits"], key=lambda bit: table[bit][column])
            value = f"{table[worst][column]:.1f}"
            if len(row["bits"]) > 1:
                value += f" (bit {split_bit(worst)[1]})"
            cells.append(value)
        lines.append(f"   * - ``{row['label']}``")
        lines.append(f"     - {directions[row['bits'][0]]}")
        lines.extend(f"     - {cell}" for cell in cells)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True, help="run name for the table, for example r24")
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--spef", required=True, help="final parasitics")
    parser.add_argument("--func-sdc", required=True, help="functional constraints of the views")
    parser.add_argument("--slow-libraries", nargs="+", default=[], help="SS Liberty of the cells and macros")
    parser.add_argument("--fast-libraries", nargs="+", default=[], help="FF Liberty of the cells and macros")
    parser.add_argument("--csv", default="build/port_slack.csv")
    parser.add_argument("--rst", default="build/port_slack.rst")
    parser.add_argument("--work", default="build/port_slack")
    parser.add_argument("--pending", default="build/port_slack/port_slack.pending")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    outputs = [Path(args.csv), Path(args.rst)]
    for output in outputs:
        output.unlink(missing_ok=True)
    pending = Path(args.pending)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    pending.parent.mkdir(parents=True, exist_ok=True)
    pending.write_text("port-slack  did not finish\n")

    # Find every file
    print(f"port-slack: {args.design}, run {args.run}", flush=True)
    files = {
        "final database": Path(args.odb),
        "final parasitics": Path(args.spef),
        "func SDC": Path(args.func_sdc),
    }
    libraries = {"SS": args.slow_libraries, "FF": args.fast_libraries}
    for corner, paths in libraries.items():
        files.update({f"{corner} library {Path(path).name}": Path(path) for path in paths})
    absent = [f"{label} {path}" for label, path in files.items() if not path.is_file() or not path.stat().st_size]
    absent += [f"the {corner} Liberty of the cells" for corner, paths in libraries.items() if not paths]
    for item in absent:
        record("FAIL", f"missing {item}")
    if absent:
        finish(pending, outputs)

    # Read the budgets
    try:
        budgets = read_budgets(files["func SDC"])
    except (Unparsed, OSError) as error:
        record("FAIL", f"unparsed: {error}")
        finish(pending, outputs)
    ports = sorted(budgets, key=natural)
    print(f"port-slack: {len(ports)} ports with budgets in {files['func SDC']}", flush=True)

    # Time the block at each corner in a session of its own
    slacks = {}
    for corner, name in CORNERS:
        script = work / f"{name}.tcl"
        script.write_text("\n".join([
            f"foreach library {tcl_list(libraries[corner])} {{ read_liberty $library }}",
            f"read_db {{{files['final database']}}}",
            f"read_spef {{{files['final parasitics']}}}",
            "set ::clock_tree_built 1",
            f"read_sdc {{{files['func SDC']}}}",
            f"set budgeted {tcl_list(ports)}",
            PORT_SCRIPT,
        ]) + "\n")
        log = work / f"{name}.log"
        print(f"port-slack: timing {args.design} at {corner} (log {log})", flush=True)
        try:
            lines = run_session(["openroad", "-no_splash", "-exit", "-threads", "4"], script, log, args.timeout,
                                tag=TAG)
        except Unparsed as error:
            record("FAIL", str(error))
            finish(pending, outputs)
        try:
            slacks[corner] = parse_slacks(lines, log)
        except Unparsed as error:
            record("FAIL", f"unparsed: {error}")
            finish(pending, outputs)
        print(f"port-slack: {len(slacks[corner])} ports timed at {corner}", flush=True)

    # Require a setup and a hold path at each corner
    table = {}
    directions = {}
    holes = []
    for port in ports:
        values = []
        for corner, _ in CORNERS:
            found = slacks[corner].get(port)
            if found is None:
                holes.append(f"{port} is not a port of the final database at {corner}")
                continue
            directions[port] = found[0]
            for check, value in zip(CHECKS, found[1]):
                if value is None:
                    holes.append(f"{port} has no {check} path at {corner}")
                values.append(value)
        table[port] = values
    for hole in holes[:10]:
        record("FAIL", hole)
    if len(holes) > 10:
        record("FAIL", f"{len(holes) - 10} more ports without a path")
    if holes:
        finish(pending, outputs)

    # Write the table
    rows = groups(ports, budgets, directions)
    write_csv(outputs[0], ports, directions, table)
    write_rst(outputs[1], args.run, rows, directions, table)
    for index, (corner, check) in enumerate((corner, check) for corner, _ in CORNERS for check in CHECKS):
        worst = min(ports, key=lambda port: table[port][index])
        print(f"port-slack: worst {corner} {check} {table[worst][index]:.2f} ps at {worst}", flush=True)
    record("PASS", f"{len(ports)} ports in {len(rows)} rows written to {outputs[0]} and {outputs[1]}")
    finish(pending, outputs)


if __name__ == "__main__":
    main()
