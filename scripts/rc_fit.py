#!/usr/bin/env python3
"""Wire capacitance and resistance per length, from an extraction."""

import argparse
import collections
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (fF) and resistance (ohm) of each net."""
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map" and line[:2].startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
                continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = plain(names.get(key, key))
                nets[net] = [float(total) * 1e3, 0.0]
                section = None
            elif net is None:
                continue
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    raise SystemExit(f"{path}: unparsed resistor: {line.strip()}")
                nets[net][1] += float(fields[3])
    if not nets:
        raise SystemExit(f"{path}: no nets")
    return nets


def read_def(path):
    """Routed length (um) per layer, via count per cut layer and use of each net."""
    nets = {}
    units = None
    in_nets = False
    name = None
    layer = None
    last = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            index = 0
            if tokens[:1] == ["-"]:
                name = plain(tokens[1])
                nets[name] = {"use": "signal", "length": collections.Counter(), "vias": collections.Counter()}
                layer = None
                index = 2
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer, last = tokens[index + 1], None
                    index += 2
                elif token == "USE":
                    nets[name]["use"] = tokens[index + 1].lower()
                    index += 2
                elif token == "RECT":
                    index = tokens.index(")", index) + 1
                elif token == "(" and layer is not None:
                    end = tokens.index(")", index)
                    x, y = tokens[index + 1:index + 3]
                    point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                    if last is not None:
                        nets[name]["length"][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                    last = point
                    index = end + 1
                else:
                    via = re.match(r"VIA(\d)\d", token)
                    if via and layer is not None:
                        nets[name]["vias"]["V" + via.group(1)] += 1
                    index += 1
    if units is None or not nets:
        raise SystemExit(f"{path}: no units or no nets")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="routes", required=True)
    parser.add_argument("--nets", required=True, help="Steiner length of each net, from rc_compare.tcl")
    arguments = parser.parse_args()

    # Read the three views of each net
    extracted = read_spef(arguments.spef)
    print(f"rc_fit: {len(extracted)} nets extracted", file=sys.stderr)
    routed = read_def(arguments.routes)
    print(f"rc_fit: {len(routed)} nets routed", file=sys.stderr)
    steiner = {}
    with open(arguments.nets) as stream:
        for line in stream:
            name, _, length = line.rsplit(None, 2)
            steiner[plain(name)] = float(length)
    rows = [(routed[name]["use"], [routed[name]["length"][layer] for layer in LAYERS],
             [routed[name]["vias"][cut] for cut in CUTS], extracted[name], steiner[name])
            for name in routed if name in extracted and name in steiner and sum(routed[name]["length"].values()) > 0.5]
    print(f"rc_fit: {len(rows)} routed nets in all three", file=sys.stderr)

    # Per Steiner um, for clock and signal nets
    print("| Nets | Count | Routed over Steiner | C per Steiner um (fF) | Wire R per Steiner um (ohm) | R per Steiner um (ohm) |")
    lengths = numpy.array([row[1] for row in rows])
    vias = numpy.array([row[2] for row in rows], dtype=float)
    capacitance = numpy.array([row[3][0] for row in rows])
    resistance = numpy.array([row[3][1] for row in rows])
    estimated = numpy.array([row[4] for row in rows])
    resistance_fit = numpy.linalg.lstsq(numpy.hstack([lengths, vias]), resistance, rcond=None)[0]
    capacitance_fit = numpy.linalg.lstsq(lengths, capacitance, rcond=None)[0]
    wire_resistance = resistance - vias @ resistance_fit[len(LAYERS):]
    for use in ("clock", "signal"):
        mask = numpy.array([row[0] == use for row in rows])
        length = estimated[mask].sum()
        print(f"| {use} | {mask.sum()} | {lengths[mask].sum() / length:.3f} | {capacitance[mask].sum() / length:.4f} "
              f"| {wire_resistance[mask].sum() / length:.1f} | {resistance[mask].sum() / length:.1f} |")
        shares = lengths[mask].sum(axis=0) / lengths[mask].sum()
        print(f"rc_fit: {use} wire by layer: " + ", ".join(f"{layer} {share:.1%}" for layer, share in zip(LAYERS, shares)),
              file=sys.stderr)

    # Per layer, with vias apart for resistance
    print("| Layer | R (ohm/um) | C (fF/um) |")
    for index, layer in enumerate(LAYERS):
        print(f"| {layer} | {resistance_fit[index]:.1f} | {capacitance_fit[index]:.4f} |")
    for index, cut in enumerate(CUTS):
        print(f"| {cut} | {resistance_fit[len(LAYERS) + index]:.1f} (ohm a cut) | |")
    residual = (capacitance - lengths @ capacitance_fit) / numpy.maximum(capacitance, 1e-3)
    print(f"rc_fit: capacitance residual {numpy.std(residual):.1%} a net", file=sys.stderr)


if __name__ == "__main__":
    main()
