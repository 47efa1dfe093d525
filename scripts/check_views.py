# Hand-off views check

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

# Setup slack difference (ps) allowed between the SS model and the block at a port with a budget
# The model is written with an ideal clock edge at its clock pin and without derates on its check arcs, which made it
# up to 7.0 ps optimistic on gcd and on the small layout, whose clock trees are 60 to 110 ps deep.
TOLERANCE = 8.0
SIZE_TOLERANCE = 0.001
EDGES = ("north", "south", "west", "east")
PIN_ORDER_COLUMNS = ["pin", "edge", "offset", "layer", "direction", "bus", "bit"]
BIT = re.compile(r"(.+)\[(\d+)\]$")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

misses = []


def record(verdict, message):
    print(f"{verdict:5} views  {message}", flush=True)
    if verdict == "FAIL":
        misses.append(message)


def finish(pending):
    pending.parent.mkdir(parents=True, exist_ok=True)
    pending.write_text("".join(f"views  {message}\n" for message in misses))
    if misses:
        print(f"views: FAIL, {len(misses)} misses", flush=True)
        sys.exit(1)
    print("views: PASS", flush=True)
    sys.exit(0)


class Unparsed(Exception):
    pass


def split_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# LEF abstract

LEF_STATEMENTS = {
    "top": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "MACRO", "END"},
    "UNITS": {"DATABASE", "END"},
    "MACRO": {"FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE", "PIN", "OBS", "END"},
    "PIN": {"DIRECTION", "USE", "SHAPE", "PORT", "END"} | {"ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                                                          "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAMODEL"},
    "PORT": {"LAYER", "RECT", "POLYGON", "CLASS", "END"},
    "OBS": {"LAYER", "RECT", "POLYGON", "END"},
}


def read_lef(path, design):
    # Return the macro's size, its signal pins and directions, and its supply pins
    size = None
    pins = {}
    supplies = {}
    context = ["top"]
    macro = None
    pin = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword not in LEF_STATEMENTS[context[-1]]:
            raise Unparsed(f"{path}:{number}: {line.strip()}")
        if keyword == "END":
            if context[-1] == "top" and words[1:] == ["LIBRARY"]:
                break
            if context[-1] == "top":
                raise Unparsed(f"{path}:{number}: {line.strip()}")
            context.pop()
            continue
        if keyword in ("UNITS", "PORT", "OBS"):
            context.append(keyword)
        elif keyword == "MACRO":
            macro = words[1]
            context.append("MACRO")
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            if macro == design:
                pins[words[1]] = pin
            context.append("PIN")
        elif keyword == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "SIZE" and macro == design:
            match = re.fullmatch(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
            if not match:
                raise Unparsed(f"{path}:{number}: {line.strip()}")
            size = (float(match.group(1)), float(match.group(2)))
    if macro != design:
        raise Unparsed(f"{path}: no macro {design}")
    if size is None:
        raise Unparsed(f"{path}: macro {design} has no SIZE")
    signals = {}
    for name, pin in pins.items():
        if pin["direction"] is None:
            raise Unparsed(f"{path}: pin {name} has no DIRECTION")
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = pin["use"].lower()
        else:
            signals[name] = pin["direction"]
    return size, signals, supplies


# Gate netlist

def read_netlist(path, design):
    # Return the module's ports, bit by bit, with their directions
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{re.escape(design)}\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if not match:
        raise Unparsed(f"{path}: no module {design}")
    listed = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not re.match(r"(input|output|inout)\b", statement):
            continue
        declaration = re.fullmatch(r"(input|output|inout)(?: wire)?(?: \[(\d+):(\d+)\])? (.+)", statement)
        if not declaration:
            raise Unparsed(f"{path}: {statement}")
        direction, high, low, names = declaration.groups()
        for name in (name.strip() for name in names.split(",")):
            if not IDENTIFIER.match(name):
                raise Unparsed(f"{path}: {statement}")
            declared[name] = (direction, high, low)
    bits = {}
    for name in listed:
        if name not in declared:
            raise Unparsed(f"{path}: port {name} of module {design} is not declared")
        direction, high, low = declared[name]
        if high is None:
            bits[name] = direction
            continue
        step = 1 if int(low) >= int(high) else -1
        for index in range(int(high), int(low) + step, step):
            bits[f"{name}[{index}]"] = direction
    return bits


# Liberty model

LIBERTY_LINES = (
    ("open", re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')),
    ("close", re.compile(r"\}$")),
    ("simple", re.compile(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?$')),
    ("complex", re.compile(r"(\w+)\s*\(.*\)\s*;$")),
)


def read_liberty(path, design):
    # Return the cell's pins, bit by bit, with directions, and the names of pins without timing arcs
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S).replace("\\\n", " ")
    stack = []
    types = {}
    bits = {}
    arcs = set()
    cells = 0
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        kind, match = next(((kind, pattern.match(line)) for kind, pattern in LIBERTY_LINES if pattern.match(line)),
                           (None, None))
        if not line or kind == "complex":
            continue
        if kind is None or (not stack and kind != "open"):
            raise Unparsed(f"{path}:{number}: {line}")
        if kind == "open":
            stack.append({"group": match.group(1), "name": match.group(2), "attributes": {}})
            continue
        if kind == "simple":
            stack[-1]["attributes"][match.group(1)] = match.group(2)
            continue

        # Take the group that closes
        group = stack.pop()
        attributes = group["attributes"]
        groups = [entry["group"] for entry in stack] + [group["group"]]
        if groups == ["library", "type"]:
            first, last = int(attributes["bit_from"]), int(attributes["bit_to"])
            indices = list(range(first, last + 1)) if last >= first else list(range(first, last - 1, -1))
            if len(indices) != int(attributes["bit_width"]):
                raise Unparsed(f"{path}:{number}: type {group['name']} has bit_width {attributes['bit_width']}")
            types[group["name"]] = indices
        if groups == ["library", "cell"]:
            cells += group["name"] == design
        if groups[:2] != ["library", "cell"] or len(stack) < 2 or stack[1]["name"] != design:
            continue
        if groups == ["library", "cell", "pin"] or (groups == ["library", "cell", "bus", "pin"]
                                                    and "direction" in attributes):
            bits[group["name"]] = attributes.get("direction")
        elif groups == ["library", "cell", "bus"]:
            if attributes.get("bus_type") not in types:
                raise Unparsed(f"{path}:{number}: bus {group['name']} has no type")
            for index in types[attributes["bus_type"]]:
                bits[f"{group['name']}[{index}]"] = attributes.get("direction")
        elif groups[-1] == "timing" and groups[-2] == "pin":
            arcs.add(stack[-1]["name"])
    if stack or cells != 1:
        raise Unparsed(f"{path}: {len(stack)} groups left open, {cells} cells named {design}")
    for pin, direction in bits.items():
        if direction not in ("input", "output", "inout"):
            raise Unparsed(f"{path}: pin {pin} has direction {direction}")
    return bits, set(bits) - arcs


# Pin order table

def read_pin_order(path):
    # Return each pin's row, after checking the columns against each other
    rows = {}
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != PIN_ORDER_COLUMNS:
            raise Unparsed(f"{path}: header {header}, not {','.join(PIN_ORDER_COLUMNS)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(PIN_ORDER_COLUMNS):
                raise Unparsed(f"{path}:{number}: {','.join(row)}")
            pin, edge, offset, layer, direction, bus, bit = row
            bus_name, index = split_bit(pin)
            if (edge not in EDGES or not re.fullmatch(r"\d+\.\d+", offset) or not layer
                    or direction not in ("input", "output", "inout") or bus != bus_name
                    or bit != ("" if index is None else str(index)) or pin in rows):
                raise Unparsed(f"{path}:{number}: {','.join(row)}")
            rows[pin] = {"edge": edge, "offset": float(offset), "layer": layer, "direction": direction}
    if not rows:
        raise Unparsed(f"{path}: no pins")
    return rows


def buses(bits):
    # Return each port's bit indices, None for a single-bit port
    found = {}
    for name in bits:
        bus, index = split_bit(name)
        found.setdefault(bus, set())
        if index is not None:
            found[bus].add(index)
    return {bus: (min(indices), max(indices), len(indices)) if indices else None for bus, indices in found.items()}


def describe(width):
    return "1 bit" if width is None else f"[{width[1]}:{width[0]}], {width[2]} bits"


def compare_ports(views):
    # Compare the port bits, directions and bus widths of every view with the netlist's
    names = list(views)
    reference = names[0]
    for name in names[1:]:
        missing = sorted(set(views[reference]) - set(views[name]))
        extra = sorted(set(views[name]) - set(views[reference]))
        turned = sorted(pin for pin in set(views[reference]) & set(views[name])
                        if views[reference][pin] != views[name][pin])
        if missing:
            record("FAIL", f"{len(missing)} port bits of the {reference} missing from the {name}, the first {missing[0]}")
        if extra:
            record("FAIL", f"{len(extra)} port bits of the {name} not in the {reference}, the first {extra[0]}")
        for pin in turned[:5]:
            record("FAIL", f"{pin} is an {views[reference][pin]} in the {reference} and an {views[name][pin]} in the {name}")
        if len(turned) > 5:
            record("FAIL", f"{len(turned) - 5} more ports with a different direction in the {name}")
        widths = buses(views[reference])
        other = buses(views[name])
        for bus in sorted(set(widths) & set(other)):
            if widths[bus] != other[bus]:
                record("FAIL", f"port {bus} is {describe(widths[bus])} in the {reference} and {describe(other[bus])} in the {name}")
        if not (missing or extra or turned):
            record("PASS", f"{name} names the {reference}'s {len(views[name])} port bits with the same directions")


# Timing sessions

PORT_SLACKS = r"""
proc views_slack {paths} {
  if {![llength $paths]} { return none }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set setup [views_slack [find_timing_paths -from $port -path_delay max]]
    set hold [views_slack [find_timing_paths -from $port -path_delay min]]
  } else {
    set setup [views_slack [find_timing_paths -to $port -path_delay max]]
    set hold [views_slack [find_timing_paths -to $port -path_delay min]]
  }
  puts "views-check slack $name $setup $hold"
}
puts "views-check done"
"""


def run_session(command, script, log, timeout, tag="views-check"):
    # Run a timing session and return its result lines
    try:
        result = subprocess.run(command + [str(script)], capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unparsed(f"{command[0]} did not run: {error}")
    log.write_text(result.stdout + result.stderr)
    lines = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith(f"{tag} ")]
    if result.returncode or ["done"] not in lines:
        raise Unparsed(f"{command[0]} stopped with exit code {result.returncode}, see {log}")
    return lines


def port_slacks(lines):
    slacks = {}
    for words in lines:
        if words[0] == "slack":
            slacks[words[1]] = [None if value == "none" else float(value) for value in words[2:4]]
    return slacks


DELAY = re.compile(r"(set_(input|output)_delay) (-?[\d.]+) (.*?)-reference_pin \[get_pins \{([^}]*)\}\] (.*)$")


def budget_lines(text):
    # Return each port delay line with the ports that it names
    found = []
    for line in text.replace("\\\n", " ").splitlines():
        match = DELAY.match(line)
        if match:
            groups = re.findall(r"get_ports \{([^}]*)\}", match.group(6))
        elif re.match(r"set_(input|output)_delay ", line) and not re.search(r"get_(pins|cells|nets)\b", line):
            groups = re.findall(r"get_ports \{([^}]*)\}", line)
        else:
            continue
        found.append((line, [port for group in groups for port in group.split()]))
    return found


def model_constraints(text, design, latencies):
    # Replace each reference pin by its clock arrival in the block, and leave out what names the block's inside
    lines = []
    left_out = 0
    for line in text.replace("\\\n", " ").splitlines():
        match = DELAY.match(line)
        if match:
            command, kind, value, flags, pin, rest = match.groups()
            sides = [side for side in ("max", "min") if f"-{side}" in flags.split()] or ["max", "min"]
            flags = " ".join(word for word in flags.split() if word not in ("-max", "-min"))
            for side in sides:
                latency = latencies[pin][side]
                delay = float(value) + (latency if kind == "input" else -latency)
                lines.append(f"{command} {delay:.4f} {flags} -{side} {rest}")
            continue
        if re.search(r"get_(pins|cells|nets)\b", line):
            left_out += 1
            continue
        lines.append(line.replace(f"current_design {design}", f"current_design {design}_views_check"))
    ports = {port for _, names in budget_lines(text) for port in names}
    return "\n".join(lines) + "\n", ports, left_out


def wrapper(design, ports):
    # A top with the block's ports, for timing the Liberty model
    names = list(dict.fromkeys(split_bit(pin)[0] for pin in ports))
    widths = buses(ports)
    text = [f"module {design}_views_check ({', '.join(names)});"]
    for name in names:
        direction = ports[f"{name}[{widths[name][0]}]"] if widths[name] else ports[name]
        width = f"[{widths[name][1]}:{widths[name][0]}] " if widths[name] else ""
        text.append(f"  {direction} {width}{name};")
    text.append(f"  {design} block ({', '.join(f'.{name}({name})' for name in names)});")
    text.append("endmodule")
    return "\n".join(text) + "\n"


def tcl_list(values):
    return "{" + " ".join(f"{{{value}}}" for value in values) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True, help="folder of the views, named after the design")
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--spef", required=True, help="final parasitics")
    parser.add_argument("--libraries", nargs="+", default=[], help="SS Liberty of the cells and macros")
    parser.add_argument("--settings", help="flow settings whose DIE_AREA the LEF must match as well")
    parser.add_argument("--lef")
    parser.add_argument("--netlist")
    parser.add_argument("--liberty", help="SS Liberty model")
    parser.add_argument("--fast-liberty")
    parser.add_argument("--pin-order")
    parser.add_argument("--func-sdc")
    parser.add_argument("--work", default="build/checks/views")
    parser.add_argument("--pending", default="build/checks/views.pending")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    views = Path(args.views)
    files = {
        "netlist": Path(args.netlist or views / f"{args.design}.v"),
        "LEF": Path(args.lef or views / f"{args.design}.lef"),
        "SS Liberty": Path(args.liberty or views / f"{args.design}_slow.lib"),
        "FF Liberty": Path(args.fast_liberty or views / f"{args.design}_fast.lib"),
        "pin order": Path(args.pin_order or views / f"{args.design}_pin_order.csv"),
        "func SDC": Path(args.func_sdc or views / f"{args.design}_func.sdc"),
        "final database": Path(args.odb),
        "final parasitics": Path(args.spef),
    }
    files.update({f"library {Path(library).name}": Path(library) for library in args.libraries})
    pending = Path(args.pending)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    pending.write_text("views  did not finish\n")

    # Find every file
    print(f"views: {args.design} in {views}", flush=True)
    absent = [f"{label} {path}" for label, path in files.items() if not path.is_file() or not path.stat().st_size]
    if not args.libraries:
        absent.append("the SS Liberty of the cells (--libraries)")
    for item in absent:
        record("FAIL", f"missing {item}")
    if absent:
        finish(pending)

    # Read the views
    try:
        netlist = read_netlist(files["netlist"], args.design)
        size, lef_pins, supplies = read_lef(files["LEF"], args.design)
        slow, slow_bare = read_liberty(files["SS Liberty"], args.design)
        fast, fast_bare = read_liberty(files["FF Liberty"], args.design)
        order = read_pin_order(files["pin order"])
    except (Unparsed, OSError, ValueError, KeyError, IndexError) as error:
        record("FAIL", f"unparsed: {error}")
        finish(pending)
    print(f"views: netlist {len(netlist)} port bits, LEF {len(lef_pins)} signal pins and supplies "
          f"{' '.join(sorted(supplies)) or 'none'}, SS Liberty {len(slow)} pins, FF Liberty {len(fast)} pins, "
          f"pin order {len(order)} rows", flush=True)

    # Leave the supplies out of the Liberty views, which list them as inputs without arcs
    for label, bits, bare in (("SS Liberty", slow, slow_bare), ("FF Liberty", fast, fast_bare)):
        for supply in sorted(supplies):
            if supply in bits and supply in bare:
                del bits[supply]
                print(f"views: {label} lists supply {supply} as a pin without arcs, left out", flush=True)

    # Compare the ports
    compare_ports({
        "netlist": netlist,
        "LEF": lef_pins,
        "SS Liberty": slow,
        "FF Liberty": fast,
        "pin order": {pin: row["direction"] for pin, row in order.items()},
    })
    for name, width in sorted(buses(netlist).items()):
        if width is not None:
            print(f"views: bus {name} {describe(width)}", flush=True)

    # Measure the block on the final database
    sdc_text = files["func SDC"].read_text()
    reference_pins = sorted({match.group(5) for match in map(DELAY.match, sdc_text.replace("\\\n", " ").splitlines())
                             if match})
    if not reference_pins:
        record("FAIL", f"no port delay of {files['func SDC']} counts from a register's clock pin")
        finish(pending)
    block_script = work / "block.tcl"
    block_script.write_text("\n".join([
        f"foreach library {tcl_list(args.libraries)} {{ read_liberty $library }}",
        f"read_db {{{files['final database']}}}",
        f"read_spef {{{files['final parasitics']}}}",
        f"read_sdc {{{files['func SDC']}}}",
        "set block [ord::get_db_block]",
        "set unit [expr {double([$block getDbUnitsPerMicron])}]",
        "set die [$block getDieArea]",
        "puts \"views-check die [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] "
        "[expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]\"",
        PORT_SLACKS.replace('puts "views-check done"', ""),
        f"foreach pin {tcl_list(reference_pins)} {{",
        "  set found [get_pins $pin]",
        "  puts \"views-check latency $pin [get_property $found arrival_max_rise] [get_property $found arrival_min_rise]\"",
        "}",
        "puts \"views-check done\"",
    ]) + "\n")
    print(f"views: timing the block on {files['final database']} with {files['final parasitics']}", flush=True)
    try:
        lines = run_session(["openroad", "-no_splash", "-exit", "-threads", "4"], block_script, work / "block.log",
                            args.timeout)
    except Unparsed as error:
        record("FAIL", str(error))
        finish(pending)
    die = next((list(map(float, words[1:5])) for words in lines if words[0] == "die"), None)
    latencies = {words[1]: {"max": float(words[2]), "min": float(words[3])} for words in lines if words[0] == "latency"}
    block_slacks = port_slacks(lines)
    if die is None or set(latencies) != set(reference_pins):
        record("FAIL", f"unparsed: no die area or reference pin arrival in {work / 'block.log'}")
        finish(pending)

    # Hold the LEF's size to the outline
    outlines = {"final database": (die[2] - die[0], die[3] - die[1])}
    if args.settings:
        match = re.search(r"^export DIE_AREA\s*\??=\s*(.*)$", Path(args.settings).read_text(), re.M)
        if not match:
            record("FAIL", f"{args.settings} sets no DIE_AREA")
        else:
            x1, y1, x2, y2 = map(float, match.group(1).split())
            outlines[f"DIE_AREA of {args.settings}"] = (x2 - x1, y2 - y1)
    for label, (width, height) in outlines.items():
        if abs(size[0] - width) > SIZE_TOLERANCE or abs(size[1] - height) > SIZE_TOLERANCE:
            record("FAIL", f"LEF size {size[0]:.3f} x {size[1]:.3f} um, the {label} {width:.3f} x {height:.3f} um")
        else:
            record("PASS", f"LEF size {size[0]:.3f} x {size[1]:.3f} um equals the {label}")

    # Hold each pin order offset to its edge
    for pin, row in sorted(order.items()):
        length = size[0] if row["edge"] in ("north", "south") else size[1]
        if row["offset"] > length + SIZE_TOLERANCE:
            record("FAIL", f"pin order puts {pin} {row['offset']:.3f} um along the {row['edge']} edge, "
                           f"which is {length:.3f} um long")

    # Time the SS model with the same budgets
    model_sdc, budgeted, left_out = model_constraints(sdc_text, args.design, latencies)
    for pin in reference_pins:
        print(f"views: reference pin {pin} at {latencies[pin]['max']:.2f} ps late, "
              f"{latencies[pin]['min']:.2f} ps early", flush=True)
    unbudgeted = sorted(set(netlist) - budgeted)
    print(f"views: {len(budgeted)} ports with budgets; {left_out} constraints on the block's inside left out "
          f"for the model", flush=True)
    if unbudgeted:
        print(f"views: {len(unbudgeted)} ports without a budget, not timed here: {' '.join(unbudgeted[:12])}"
              f"{' ...' if len(unbudgeted) > 12 else ''}", flush=True)
    (work / "model.sdc").write_text(model_sdc)
    (work / "model_top.v").write_text(wrapper(args.design, netlist))
    model_script = work / "model.tcl"
    model_script.write_text("\n".join([
        f"foreach library {tcl_list(args.libraries)} {{ read_liberty $library }}",
        f"read_liberty {{{files['SS Liberty']}}}",
        f"read_verilog {{{work / 'model_top.v'}}}",
        f"link_design {args.design}_views_check",
        f"read_sdc {{{work / 'model.sdc'}}}",
        PORT_SLACKS,
    ]) + "\n")
    print(f"views: timing the SS model {files['SS Liberty']} in sta", flush=True)
    try:
        model_slacks = port_slacks(run_session(["sta", "-no_splash", "-exit"], model_script, work / "model.log",
                                               args.timeout))
    except Unparsed as error:
        record("FAIL", str(error))
        finish(pending)

    # Compare each budgeted port's setup slack, and show its hold slack
    print(f"views: {'port':24} {'block setup':>12} {'model setup':>12} {'block hold':>12} {'model hold':>12}", flush=True)
    worst = {"setup": 0.0, "hold": 0.0}
    compared = 0
    for port in sorted(budgeted):
        block = block_slacks.get(port)
        model = model_slacks.get(port)
        if block is None or model is None:
            record("FAIL", f"no slack for port {port} in the {'block' if block is None else 'model'}")
            continue
        text = [("none" if value is None else f"{value:.2f}") for value in (block[0], model[0], block[1], model[1])]
        print(f"views: {port:24} {text[0]:>12} {text[1]:>12} {text[2]:>12} {text[3]:>12}", flush=True)
        for index, check in enumerate(("setup", "hold")):
            if (block[index] is None) != (model[index] is None):
                record("FAIL", f"{port} {check} is timed in the {'model' if block[index] is None else 'block'} only")
            elif block[index] is not None:
                worst[check] = max(worst[check], model[index] - block[index], key=abs)
        if block[0] is None and model[0] is None:
            compared += 1
        elif None not in (block[0], model[0]):
            compared += 1
            if abs(model[0] - block[0]) > TOLERANCE:
                record("FAIL", f"{port} setup slack {model[0]:.2f} ps in the SS model, {block[0]:.2f} ps in the block "
                               f"({model[0] - block[0]:+.2f} ps)")
    if not budgeted:
        record("FAIL", "no port has a budget")
    elif compared == len(budgeted) and abs(worst["setup"]) <= TOLERANCE:
        record("PASS", f"setup slack of the SS model within {TOLERANCE:.1f} ps of the block's at all {len(budgeted)} "
                       f"ports with budgets, largest difference {worst['setup']:+.2f} ps")
    print(f"NOTE  views  hold slack is shown, not held: the model's largest difference is {worst['hold']:+.2f} ps, "
          f"because it has only the latest clock-to-output arc and no derate on its check arcs", flush=True)
    finish(pending)


if __name__ == "__main__":
    main()
