#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lyp", required=True, help="layer properties, for the layers' names")
parser.add_argument("--report", required=True)
parser.add_argument("start")
parser.add_argument("final")
args = parser.parse_args()

names = {}
view = open(args.lyp).read()
for block in re.findall(r"<properties>(.*?)</properties>", view, re.S):
    name = re.search(r"<name>(.*?)</name>", block)
    source = re.search(r"<source>(\d+)/(\d+)", block)
    if name and source:
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1))
        names[(int(source.group(1)), int(source.group(2)))] = label.strip()

layouts = []
for path in (args.start, args.final):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)
if layouts[0].top_cell().name != layouts[1].top_cell().name:
    sys.exit("the two layouts have different top cells")

layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
rows = []
for layer, datatype in layers:
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        region = db.Region()
        if index is not None:
            region = db.Region(layout.top_cell().begin_shapes_rec(index))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    rows.append((names.get((layer, datatype), "?"), layer, datatype, difference.count(), difference.area()))

with open(args.report, "w") as report:
    report.write("layer\tgds\tchanged_polygons\tchanged_area_dbu2\n")
    for name, layer, datatype, count, area in rows:
        report.write(f"{name}\t{layer}/{datatype}\t{count}\t{area}\n")
changed = [f"{name} ({layer}/{datatype})" for name, layer, datatype, count, _ in rows if count]
same = [f"{name} ({layer}/{datatype})" for name, layer, datatype, count, _ in rows if not count]
print(f"changed layers: {len(changed)}: {', '.join(changed)}")
print(f"unchanged layers: {len(same)}: {', '.join(same)}")
