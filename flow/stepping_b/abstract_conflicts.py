"""Top-level wires that the stepping-B slice's abstract no longer allows.

The base top is routed against the base slice's abstract. The stepping-B
slice's abstract has a few more obstruction shapes (the ECO's wiring at its
edge), so a top wire that crosses one of them is legal over the base slice and
a short over the stepping-B slice. This script lists the top's nets with a
wire on the layer of such a shape, within a margin of it, in every
slice instance.

    python3 abstract_conflicts.py TOP_DEF BASE_LEF B_LEF MARGIN_UM NETS SHAPES

NETS gets one net name a line, SHAPES one new shape a line in die coordinates
and DEF units (layer x1 y1 x2 y2, instance). Where the stepping-B abstract
adds no shape, both files are written empty: no top wire is at fault. The
script fails if it reads no obstruction in either abstract, no slice instance
or no routed net.
"""

import re
import sys


def lef_obstructions(path):
    """The macro's size and its OBS rectangles as (layer, x1, y1, x2, y2) in um."""
    size = None
    shapes = set()
    in_obs = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif in_obs and words[0] == "LAYER":
                layer = words[1]
            elif in_obs and words[0] == "RECT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                shapes.add((layer, x1, y1, x2, y2))
    if size is None or not shapes:
        sys.exit(f"abstract_conflicts: no SIZE or no OBS in {path}")
    return size, shapes


def place(box, origin, orient, size):
    """A rectangle of the macro in die coordinates, for DEF orientations."""
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        xs, ys = (x1, x2), (y1, y2)
    elif orient == "FS":
        xs, ys = (x1, x2), (height - y2, height - y1)
    elif orient == "S":
        xs, ys = (width - x2, width - x1), (height - y2, height - y1)
    elif orient == "FN":
        xs, ys = (width - x2, width - x1), (y1, y2)
    else:
        sys.exit(f"abstract_conflicts: orientation {orient} is not handled")
    return (origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1])


def main():
    top_def, base_lef, b_lef, margin, out, shapes_out = sys.argv[1:7]
    margin = float(margin)
    size, base_shapes = lef_obstructions(base_lef)
    b_size, b_shapes = lef_obstructions(b_lef)
    if b_size != size:
        sys.exit("abstract_conflicts: the two abstracts differ in size")
    new_shapes = sorted(b_shapes - base_shapes)
    print(f"{len(new_shapes)} obstruction shapes of the stepping-B abstract are not in the base one")

    with open(top_def) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    slices = re.findall(r"- (\S+) tbu_slice .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components)
    if not slices:
        sys.exit("abstract_conflicts: no tbu_slice instance in the DEF")

    # Boxes to keep clear, grown by the margin, in DEF units, by layer
    keep_clear = []
    exact = []
    for name, x, y, orient in slices:
        origin = (int(x) / units, int(y) / units)
        for layer, *box in new_shapes:
            x1, y1, x2, y2 = place(box, origin, orient, size)
            exact.append(f"{layer} {round(x1 * units)} {round(y1 * units)} {round(x2 * units)} {round(y2 * units)} {name}\n")
            keep_clear.append((layer, name, (x1 - margin) * units, (y1 - margin) * units,
                               (x2 + margin) * units, (y2 + margin) * units))
    for layer, name, x1, y1, x2, y2 in keep_clear:
        print(f"keep clear on {layer} in {name}: ({x1 / units:.3f}, {y1 / units:.3f}) - ({x2 / units:.3f}, {y2 / units:.3f})")

    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    conflicts = []
    routed = 0
    for block in nets.split("\n    - ")[1:]:
        net = block.split(None, 1)[0]
        hit = False
        statements = re.split(r"\+ ROUTED |\bNEW ", block)[1:]
        if statements:
            routed += 1
        for statement in statements:
            words = statement.split()
            layer = words[0]
            points = []
            x = y = None
            for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                if match.group(1) != "*":
                    x = int(match.group(1))
                if match.group(2) != "*":
                    y = int(match.group(2))
                points.append((x, y))
            segments = list(zip(points, points[1:])) or [(point, point) for point in points]
            for (ax, ay), (bx, by) in segments:
                for clear_layer, _, x1, y1, x2, y2 in keep_clear:
                    if clear_layer != layer:
                        continue
                    if min(ax, bx) <= x2 and max(ax, bx) >= x1 and min(ay, by) <= y2 and max(ay, by) >= y1:
                        hit = True
            if hit:
                break
        if hit:
            conflicts.append(net)
    if routed == 0:
        sys.exit("abstract_conflicts: no routed net in the DEF")
    print(f"{routed} routed nets read; {len(conflicts)} cross the new shapes: {' '.join(conflicts)}")
    with open(out, "w") as handle:
        handle.write("".join(f"{net}\n" for net in conflicts))
    with open(shapes_out, "w") as handle:
        handle.write("".join(exact))


if __name__ == "__main__":
    main()
