#!/usr/bin/env python3
import argparse
import glob
import re
import sys

import klayout.db as kdb

# The DRC check runs the kit's deck on windows of a 22 x 15 grid over the die. A window is counted as seen
# when one of a run's window clips has the centre of its V1 extent inside it, or of its whole extent where
# the clip holds no V1 (over an SRAM).
COLUMNS, ROWS = 22, 15
MACROS = ("fakeram_256x128", "fakeregfile_128x64")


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


def windows_seen(folder, width, height):
    clips = glob.glob(f"{folder}/drc/window*.gds")
    if not clips:
        sys.exit(f"drc_windows: no window clips in {folder}/drc")
    seen = set()
    for path in clips:
        layout = kdb.Layout()
        layout.read(path)
        box = kdb.Region(layout.top_cell().begin_shapes_rec(layout.layer(21, 0))).bbox().to_dtype(layout.dbu)
        if box.empty():
            box = layout.top_cell().dbbox()
        if box.empty():
            sys.exit(f"drc_windows: an empty clip, {path}")
        column = min(int((box.left + box.right) / 2 / (width / COLUMNS)), COLUMNS - 1)
        row = min(int((box.bottom + box.top) / 2 / (height / ROWS)), ROWS - 1)
        seen.add((column, row))
    return seen


def main():
    parser = argparse.ArgumentParser(description="Die windows that DRC runs have seen, together.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("folders", nargs="+", help="output folders of sign-off runs with a drc check")
    arguments = parser.parse_args()

    width, height, macros = die_and_macros(arguments.def_path, arguments.lef_dir)
    total = set()
    for folder in arguments.folders:
        seen = windows_seen(folder, width, height)
        total |= seen
        print(f"{folder}: {len(seen)} windows, {len(total)} together")
    print(f"seen {len(total)} of {COLUMNS * ROWS} windows")

    window_width, window_height = width / COLUMNS, height / ROWS
    unseen = [(column, row) for column in range(COLUMNS) for row in range(ROWS) if (column, row) not in total]
    over_macros = 0
    for column, row in unseen:
        x0, y0 = column * window_width, row * window_height
        covered = sum(max(0.0, min(x0 + window_width, x1) - max(x0, mx0)) *
                      max(0.0, min(y0 + window_height, y1) - max(y0, my0)) for mx0, my0, x1, y1 in macros)
        over_macros += covered > 0.5 * window_width * window_height
    print(f"unseen {len(unseen)}: {over_macros} mostly over SRAMs, {len(unseen) - over_macros} over standard-cell rows")
    for row in range(ROWS - 1, -1, -1):
        columns = [column for column, unseen_row in unseen if unseen_row == row]
        if columns:
            print(f"row {row}: unseen columns {columns}")


if __name__ == "__main__":
    main()
