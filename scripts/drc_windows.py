#!/usr/bin/env python3
import argparse
import glob
import math
import re
import sys

import klayout.db as kdb

# The DRC check runs the kit's deck on windows of the die: the die cut into equal columns and rows, as many as
# whole 10 um windows take to cover it (22 x 15 = 330 on the slot layout's die, 20 x 13 = 260 on the derivative's),
# which is the count that the check's note gives. Each window clip holds every shape near its window, whole,
# so its extent can reach far past the window on long wires, but its vias stand within the window and the
# clip's margin. A clip is placed on the window whose margin holds the most of its via centres, and that window
# must hold at least SHARE of them, or the count stops.
WINDOW_UM = 10.0
MARGIN_UM = 0.6
SLACK_UM = 0.2
SHARE = 0.95
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
MACROS = ("fakeram_256x128", "fakeregfile_128x64")


def grid(width, height, window_um=WINDOW_UM):
    """Columns and rows of the windows over a die of width x height um."""
    return math.ceil(width / window_um - 1e-9), math.ceil(height / window_um - 1e-9)


def die_and_macros(def_path, lef_dir):
    text = open(def_path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width, height = (int(die.group(3)) - int(die.group(1))) / dbu, (int(die.group(4)) - int(die.group(2))) / dbu
    sizes = {}
    for name in MACROS:
        lef = open(f"{lef_dir}/{name}.lef").read()
        sizes[name] = tuple(float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
    macros = []
    pattern = r"- (\S+) (" + "|".join(MACROS) + r") .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
    for match in re.finditer(pattern, text):
        macro_width, macro_height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        macros.append((x, y, x + macro_width, y + macro_height))
    if not macros:
        sys.exit(f"drc_windows: no SRAM in {def_path}")
    return width, height, macros


def windows_seen(folder, width, height, columns, rows):
    clips = glob.glob(f"{folder}/drc/window*.gds")
    if not clips:
        sys.exit(f"drc_windows: no window clips in {folder}/drc")
    window_width, window_height = width / columns, height / rows
    reach = MARGIN_UM + SLACK_UM
    seen = set()
    for path in clips:
        layout = kdb.Layout()
        layout.read(path)
        centres = []
        for layer in VIA_LAYERS:
            region = kdb.Region(layout.top_cell().begin_shapes_rec(layout.layer(layer, 0)))
            centres += [polygon.bbox().center().to_dtype(layout.dbu) for polygon in region.each()]
        if not centres:
            sys.exit(f"drc_windows: a clip without vias, {path}")
        # A via array written whole can reach past the clip's margin, so the clip goes to the window whose margin
        # holds the most via centres, and that window must hold nearly all of them.
        middle_x = sorted(point.x for point in centres)[len(centres) // 2]
        middle_y = sorted(point.y for point in centres)[len(centres) // 2]
        best, best_count = None, -1
        for column in range(max(0, int(middle_x / window_width) - 1), min(columns, int(middle_x / window_width) + 2)):
            for row in range(max(0, int(middle_y / window_height) - 1), min(rows, int(middle_y / window_height) + 2)):
                x0, y0 = column * window_width, row * window_height
                count = sum(1 for point in centres if x0 - reach <= point.x <= x0 + window_width + reach and
                            y0 - reach <= point.y <= y0 + window_height + reach)
                if count > best_count:
                    best, best_count = (column, row), count
        if best_count < SHARE * len(centres):
            sys.exit(f"drc_windows: window {best} of the {columns} x {rows} grid holds only {best_count} of the "
                     f"{len(centres)} via centres of {path}")
        seen.add(best)
    return seen


def main():
    parser = argparse.ArgumentParser(description="Die windows that DRC runs have seen, together.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--window-um", type=float, default=WINDOW_UM,
                        help="window size that sets the grid; only a self-test gives another")
    parser.add_argument("folders", nargs="+", help="output folders of sign-off runs with a drc check")
    arguments = parser.parse_args()

    width, height, macros = die_and_macros(arguments.def_path, arguments.lef_dir)
    columns, rows = grid(width, height, arguments.window_um)
    print(f"die {width:.2f} x {height:.2f} um: {columns} x {rows} windows of {width / columns:.3f} x "
          f"{height / rows:.3f} um")
    total = set()
    for folder in arguments.folders:
        seen = windows_seen(folder, width, height, columns, rows)
        total |= seen
        print(f"{folder}: {len(seen)} windows, {len(total)} together")
    print(f"seen {len(total)} of {columns * rows} windows")

    window_width, window_height = width / columns, height / rows
    unseen = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in total]
    over_macros = 0
    for column, row in unseen:
        x0, y0 = column * window_width, row * window_height
        covered = sum(max(0.0, min(x0 + window_width, x1) - max(x0, mx0)) *
                      max(0.0, min(y0 + window_height, y1) - max(y0, my0)) for mx0, my0, x1, y1 in macros)
        over_macros += covered > 0.5 * window_width * window_height
    print(f"unseen {len(unseen)}: {over_macros} mostly over SRAMs, {len(unseen) - over_macros} over standard-cell rows")
    for row in range(rows - 1, -1, -1):
        columns = [column for column, unseen_row in unseen if unseen_row == row]
        if columns:
            print(f"row {row}: unseen columns {columns}")


if __name__ == "__main__":
    main()
