#!/usr/bin/env python3
"""Reports, per layer, how far any shape of the block's GDS and of its abstract LEF lies beyond the
outline, and fails above zero.

The outline is the DEF's DIEAREA. The abstract's SIZE must equal it, with its origin at the die's
lower left corner. A GDS layer is named by the layer properties file where it lists the layer, and by
its number and datatype where it does not. Shapes that touch the outline are inside it.

Run with a Python that has the klayout module. The verdict is the last line: EDGE PASS or EDGE FAIL.
"""
import argparse
import re
import sys

VERDICT = "EDGE"


class Unreadable(Exception):
    pass


def read_die(path):
    units = None
    die = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise Unreadable(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                die = [int(value) for point in points for value in point]
            elif words[:1] == ["COMPONENTS"]:
                break
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA before COMPONENTS")
    x1, y1, x2, y2 = die
    return units, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def layer_names(path):
    names = {}
    if not path:
        return names
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*(.*?)\s*</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)@\d+\s*</source>", block)
        if name and source and name.group(1):
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(name.group(1).split())
    return names


def clearance(box, outline):
    """The least distance from a box to the outline, negative where it reaches beyond, and that side."""
    x1, y1, x2, y2 = box
    ox1, oy1, ox2, oy2 = outline
    sides = {"W": x1 - ox1, "S": y1 - oy1, "E": ox2 - x2, "N": oy2 - y2}
    side = min(sides, key=lambda key: sides[key])
    return sides[side], side


def gds_layers(path, names):
    import klayout.db as kdb

    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells, expected one")
    top = tops[0]
    dbu = layout.dbu
    boxes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        key = (info.layer, info.datatype)
        label = names.get(key, f"{info.layer}/{info.datatype}")
        boxes[label] = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
    if not boxes:
        raise Unreadable(f"{path}: no shapes in the top cell {top.name}")
    return top.name, boxes


def lef_layers(path, macro):
    """Bounding box per layer of every pin port and obstruction of one macro, with its SIZE and ORIGIN."""
    text = open(path).read()
    match = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no MACRO {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: MACRO {macro} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    origin = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    boxes = {}
    layer = None
    statements = 0
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        while words and words[0] in ("END", "PORT", "OBS") or (len(words) > 1 and words[0] == "PIN"):
            words = words[2:] if words[0] in ("END", "PIN") else words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            continue
        if words[0] not in ("RECT", "POLYGON"):
            continue
        values = [word for word in words[1:] if word != "MASK"]
        if words[1:2] == ["MASK"]:
            values = values[1:]
        try:
            numbers = [float(word) for word in values]
        except ValueError:
            raise Unreadable(f"{path}: unparsed shape '{statement.strip()}'")
        if layer is None or len(numbers) < 4 or len(numbers) % 2:
            raise Unreadable(f"{path}: unparsed shape '{statement.strip()}'")
        xs = [value + origin[0] for value in numbers[0::2]]
        ys = [value + origin[1] for value in numbers[1::2]]
        box = (min(xs), min(ys), max(xs), max(ys))
        old = boxes.get(layer)
        boxes[layer] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                                max(old[2], box[2]), max(old[3], box[3]))
        statements += 1
    if not statements:
        raise Unreadable(f"{path}: MACRO {macro} has no pin or obstruction shapes")
    return (float(size.group(1)), float(size.group(2))), origin, boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--macro", default="ldc")
    parser.add_argument("--lyp", help="layer properties file that names the GDS layers")
    parser.add_argument("--report", help="also write the table here")
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        units, die_dbu = read_die(args.def_path)
        die = tuple(value / units for value in die_dbu)
        lines.append(f"outline (DEF DIEAREA): {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um")
        top, gds = gds_layers(args.gds, layer_names(args.lyp))
        size, origin, lef = lef_layers(args.lef, args.macro)
    except (OSError, Unreadable) as error:
        print(f"{VERDICT} FAIL: cannot judge: {error}")
        return 2

    # The abstract is placed by its origin at the die's lower left corner.
    width, height = die[2] - die[0], die[3] - die[1]
    lines.append(f"abstract SIZE {size[0]:.3f} BY {size[1]:.3f}, ORIGIN {origin[0]:.3f} {origin[1]:.3f}")
    if abs(size[0] - width) > 0.5 / units or abs(size[1] - height) > 0.5 / units:
        failures.append(f"abstract SIZE {size[0]:.3f} x {size[1]:.3f} is not the die's {width:.3f} x {height:.3f}")
    local_outline = (0.0, 0.0, width, height)

    lines.append("")
    lines.append("inside_um is the least distance from the layer's shapes to the outline; below zero they reach beyond it")
    lines.append(f"{'source':8} {'layer':32} {'inside_um':>10} {'side':>4}   bounding box (um)")
    worst = 0.0
    for source, boxes, outline in (("gds", gds, die), ("lef", lef, local_outline)):
        for layer in sorted(boxes):
            box = boxes[layer]
            # Coordinates are on a 1 nm grid; what is under half a grid step is rounding.
            inside, side = clearance(box, outline)
            inside = round(inside, 4)
            lines.append(f"{source:8} {layer:32} {inside:10.3f} {side:>4}   "
                         f"{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}")
            if inside < 0:
                worst = max(worst, -inside)
                failures.append(f"{source} {layer} {-inside:.3f} um beyond the {side} edge")

    text = "\n".join(lines)
    print(f"GDS top cell {top}")
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(f"GDS top cell {top}\n{text}\n")
    if failures:
        print(f"{VERDICT} FAIL: {len(failures)} layer{'s' if len(failures) > 1 else ''} reach{'' if len(failures) > 1 else 'es'} beyond the outline, up to {worst:.3f} um: "
              + "; ".join(failures[:6]) + ("; ..." if len(failures) > 6 else ""))
        return 1
    print(f"{VERDICT} PASS: every shape of the GDS ({len(gds)} layers) and of the abstract ({len(lef)} layers) "
          "lies inside the outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
