#!/usr/bin/env python3
"""Routed nets around the macros, from a DEF."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COLORS = {"M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xff7f0e, "M5": 0xd62728, "M6": 0x9467bd, "M7": 0x8c564b}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for their sizes")
    arguments = parser.parse_args()

    # Read macro sizes
    sizes = {}
    for path in arguments.lef:
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("area")
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(list(COLORS) + ["macro", "halo"])}
    wanted = set(arguments.nets)
    units = 1000.0

    # Draw the macros and the wires of the chosen nets
    with open(arguments.def_file) as stream:
        section = None
        name = None
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            tokens = line.split()
            if section == "COMPONENTS" and tokens[:1] == ["-"] and tokens[2] in sizes:
                index = tokens.index("(")
                x, y = float(tokens[index + 1]) / units, float(tokens[index + 2]) / units
                width, height = sizes[tokens[2]]
                if tokens[index + 4] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = db.DBox(x, y, x + width, y + height)
                top.shapes(layers["macro"]).insert(box)
                if "HALO" in tokens:
                    halo = float(tokens[tokens.index("HALO") + 1]) / units
                    top.shapes(layers["halo"]).insert(box.enlarged(halo, halo))
            elif section == "NETS":
                if tokens[:1] == ["-"]:
                    name = tokens[1].replace("\\", "")
                if name not in wanted:
                    continue
                for match in re.finditer(r"(?:ROUTED|NEW) (M\d) \( (\S+) (\S+) \S* ?\) \( (\S+) (\S+)", line):
                    layer, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if layer in layers:
                        points = [db.DPoint(float(x1) / units, float(y1) / units),
                                  db.DPoint(float(x2) / units, float(y2) / units)]
                        top.shapes(layers[layer]).insert(db.DPath(points, 0.6))

    # Render the window
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, index in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(index).layer}/0"
        color = COLORS.get(kind, 0xc0c0c0 if kind == "macro" else 0xe8e8e8)
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0 if kind in COLORS or kind == "macro" else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    window = db.DBox(*arguments.window)
    view.zoom_box(window)
    width = 1000
    view.save_image(arguments.picture, width, int(width * window.height() / window.width()))
    print(f"route_picture: {arguments.picture}")


if __name__ == "__main__":
    main()
