#!/usr/bin/env python3
"""Write the top's pin table from a released top.

Reads the PINS section of the released top's final DEF and writes one row for
each signal pin: its edge of the die, its layer, the location at which the pin
was placed (the DEF's PLACED point, which place_pin takes as -location) and
its shape in microns. Supply pins are left out. The abstract of the same
release, when given, must hold the same shape for every signal pin, so that the
table is the pins of the released tbu.lef; the generator fails otherwise, and
on any line of the PINS section that it cannot read.

The table was written once, from the base top of run release-1.2:

    python3 flow/tbu/write_pin_table.py \\
        --def BUILD/tbu/final/tbu.def --lef BUILD/handoff/base/tbu/tbu.lef \\
        --source "the base top of run release-1.2 (commit c1414db)" \\
        --out flow/tbu/pins.csv

where BUILD is that run's build folder. flow/tbu/pins.tcl places the pins from
it, and the placed-design check (scripts/check_floorplan.tcl) holds every pin
to it.
"""

import argparse
import re
import sys

EDGES = ("W", "E", "S", "N")


def fail(text):
    sys.exit(f"write_pin_table: {text}")


def read_def(path):
    """Return the die box and the pins of a DEF, in database units."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no UNITS, rectangular DIEAREA or PINS section")
    dbu = int(units.group(1))
    die = tuple(int(value) for value in die.groups())

    # One statement a pin, from "- NAME" to ";"
    statements = re.findall(r"^\s*- (.*?);\s*$", section.group(2), re.M | re.S)
    if len(statements) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and holds {len(statements)}")
    pins = {}
    for statement in statements:
        words = statement.split()
        name = words[0]
        use = re.search(r"\+ USE (\w+)", statement)
        if use is None:
            fail(f"{path}: pin {name} has no USE")
        if use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.findall(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if len(shapes) != 1 or len(place) != 1 or statement.count("+ PORT") > 1:
            fail(f"{path}: pin {name} has {len(shapes)} shapes and {len(place)} locations, one each expected")
        layer, *offsets = shapes[0]
        offsets = [int(value) for value in offsets]
        _, x, y, orient = place[0]
        if orient != "N":
            fail(f"{path}: pin {name} has orientation {orient}, N expected")
        x, y = int(x), int(y)
        box = (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
        pins[name] = {"layer": layer, "x": x, "y": y, "box": box}
    return dbu, die, pins


def read_lef_pins(path, dbu):
    """Return each pin's layer and shapes of a LEF macro, in database units."""
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and pin is not None and words[1:] == [pin]:
                pin = None
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                box = tuple(round(float(value) * dbu) for value in words[1:5])
                pins[pin].append((layer, box))
    return pins


def edge_of(box, die):
    """The die edge that a pin's shape touches."""
    touches = []
    if box[0] <= die[0]:
        touches.append("W")
    if box[2] >= die[2]:
        touches.append("E")
    if box[1] <= die[1]:
        touches.append("S")
    if box[3] >= die[3]:
        touches.append("N")
    return touches


def um(value, dbu):
    return f"{value / dbu:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the released top")
    parser.add_argument("--lef", help="abstract of the same release, checked against the DEF")
    parser.add_argument("--source", required=True, help="the release and commit, named in the first line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dbu, die, pins = read_def(args.def_path)
    if not pins:
        fail(f"{args.def_path} has no signal pins")

    if args.lef:
        lef = read_lef_pins(args.lef, dbu)
        differ = []
        for name, pin in sorted(pins.items()):
            if lef.get(name) != [(pin["layer"], pin["box"])]:
                differ.append(f"{name}: DEF {pin['layer']} {pin['box']}, LEF {lef.get(name)}")
        if differ:
            fail(f"{len(differ)} pins of {args.def_path} differ from {args.lef}:\n  " + "\n  ".join(differ[:10]))

    rows = []
    for name, pin in pins.items():
        edges = edge_of(pin["box"], die)
        if len(edges) != 1:
            fail(f"pin {name} touches the die edges {edges or 'none'}, one expected")
        rows.append((EDGES.index(edges[0]), pin["box"][1] if edges[0] in "WE" else pin["box"][0], name, edges[0], pin))
    rows.sort(key=lambda row: row[:3])

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/tbu/write_pin_table.py from {args.source}: {args.def_path}"
                  f"{', checked against ' + args.lef if args.lef else ''}; do not edit\n")
        out.write(f"# die {um(die[2] - die[0], dbu)} x {um(die[3] - die[1], dbu)} um; "
                  f"{len(rows)} signal pins; x y is the pin's location (place_pin -location), "
                  "xlo ylo xhi yhi its shape, in um\n")
        out.write("pin,edge,layer,x,y,xlo,ylo,xhi,yhi\n")
        for _, _, name, edge, pin in rows:
            out.write(",".join([name, edge, pin["layer"], um(pin["x"], dbu), um(pin["y"], dbu)]
                               + [um(value, dbu) for value in pin["box"]]) + "\n")
    counts = {edge: sum(1 for row in rows if row[3] == edge) for edge in EDGES}
    print(f"{args.out}: {len(rows)} signal pins, " + ", ".join(f"{counts[e]} {e}" for e in EDGES))


if __name__ == "__main__":
    main()
