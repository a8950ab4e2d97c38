#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# The classes of flow/path_classes.tcl, in the same order, applied to sign-off's worst setup path of each
# endpoint.
CLASSES = [
    ("crossing", "clock crossing bound"),
    ("port", "port path, functional"),
    ("scan_port", "port path, scan"),
    ("sram_read", "SRAM read"),
    ("sram_write", "SRAM write"),
    ("gate_enable", "clock-gate enable"),
    ("lookup", "lookup loop"),
    ("sample_read", "patch-file sample read"),
    ("patch_other", "patch file, other"),
    ("sharpen_mult", "sharpening multiplier"),
    ("sharpen_other", "sharpening, other"),
    ("resampler", "resampler products"),
    ("mesh", "mesh interpolation and stepping"),
    ("other", "other"),
]
LOOKUP_START = re.compile(r"^u_patch_file\.(u_lookup\.|head|back|credits|pair_ready|window_low_prev)")


def masters_of(def_path):
    masters = {}
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
    if not masters:
        sys.exit(f"signoff_classes: no components in {def_path}")
    return masters


def class_of(start, end, masters, clocks):
    start_inst, end_inst = start.rsplit("/", 1)[0] if "/" in start else None, end.rsplit("/", 1)[0] if "/" in end else None
    start_clock = clocks.get(start_inst)
    end_clock = clocks.get(end_inst)
    if start_clock and end_clock and start_clock != end_clock:
        return "crossing"
    if start_inst is None or end_inst is None:
        names = [name for name in (start, end)]
        return "scan_port" if any(name.startswith("scan_") for name in names) else "port"
    if start_inst not in masters or end_inst not in masters:
        sys.exit(f"signoff_classes: {start_inst if start_inst not in masters else end_inst} is not in the DEF")
    if masters[start_inst].startswith("fake"):
        return "sram_read"
    if masters[end_inst].startswith("fake"):
        return "sram_write"
    if masters[end_inst].startswith("ICG"):
        return "gate_enable"
    if end_inst.startswith("u_patch_file."):
        if LOOKUP_START.match(start_inst):
            return "lookup"
        if end_inst.startswith("u_patch_file.sample"):
            return "sample_read"
        return "patch_other"
    if end_inst.startswith("u_sharpen."):
        if end_inst.startswith("u_sharpen.p1_product") or start_inst.startswith("u_sharpen.gain"):
            return "sharpen_mult"
        return "sharpen_other"
    if end_inst.startswith("u_resampler"):
        return "resampler"
    if end_inst.startswith("u_mesh."):
        return "mesh"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Sign-off's setup slack at one corner, by the timing study's path classes.")
    parser.add_argument("--sta", required=True, help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--near-pct", type=float, default=5.0)
    arguments = parser.parse_args()

    masters = masters_of(arguments.def_path)
    clocks, setup, period = {}, [], None
    with open(arguments.sta) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[:2] == ["sdc", "create_clock"] and fields[3] == "clk":
                period = float(fields[5]) * 1000
            elif fields[:3] == ["slack", "max", "setup"]:
                setup.append((float(fields[4]) * 1000, fields[5], fields[6]))
    if not setup or period is None or not clocks:
        sys.exit(f"signoff_classes: no setup slacks, core clock or clock sinks in {arguments.sta}")

    near = arguments.near_pct / 100 * period
    worst, counts, failing = {}, defaultdict(int), defaultdict(int)
    for slack, end, start in setup:
        name = class_of(start, end, masters, clocks)
        counts[name] += slack < near
        failing[name] += slack < 0
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, start, end)

    print(f"setup at {arguments.sta.split('/')[-2]}: core period {period:.1f} ps, {len(setup)} endpoints, near under {near:.1f} ps")
    print(f"{'class':32s} {'worst (ps)':>10s} {'failing':>8s} {'near':>6s}  worst path")
    for key, label in CLASSES:
        if key not in worst:
            print(f"{label:32s} {'no path':>10s}")
            continue
        slack, start, end = worst[key]
        print(f"{label:32s} {slack:10.1f} {failing[key]:8d} {counts[key]:6d}  {start} -> {end}")


if __name__ == "__main__":
    main()
