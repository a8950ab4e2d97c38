#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan_image  # noqa: E402

ROOTS = ("clk", "ring_clk")
FIGURES = ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "workload_ns", "workload_energy_nj")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWER = ("internal", "switching", "leakage", "total")

LEFT_OUT = ("CORE SPACER", "CORE WELLTAP")
GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDFH|DFF)")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL|R)$")
SYNTHESIZED = re.compile(r"^_\d+_$")
CELL_TYPE = re.compile(r"\$_[A-Z0-9_]+$")
INDEX = re.compile(r"\[\d+\]")

# Repair and port buffers, by the name that the step which placed them gives
REPAIR_NAMES = [
    ("rebuffer*", re.compile(r"^rebuffer\d+$"), "timing repair"),
    ("split*", re.compile(r"^split\d+$"), "timing repair"),
    ("wire*", re.compile(r"^wire\d+$"), "design repair, long wires"),
    ("load_slew*", re.compile(r"^load_slew\d+$"), "design repair, slew"),
    ("input*", re.compile(r"^input\d+$"), "input port buffers"),
    ("output*", re.compile(r"^output\d+$"), "output port buffers"),
    ("port_buffer*", re.compile(r"^port_buffer\d*$"), "buffers on ports that had none"),
    ("scan_in_buffer_*", re.compile(r"^scan_in_buffer_\d+$"), "scan input port buffers"),
    ("scan_out_buffer_*", re.compile(r"^scan_out_buffer_\d+$"), "scan output port buffers"),
]
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare")
REMAP_NAME = re.compile(r"^remap\d+$")

CLASSES = [
    ("clock_buffer", "clock buffers and inverters"),
    ("clock_gate", "clock gates"),
    ("flop", "flops"),
    ("hold", "hold cells"),
    ("repair", "repair and port buffers"),
    ("spare", "spares"),
    ("logic", "other logic"),
    ("unclassed", "not classed"),
    ("macro", "macros"),
    ("fill", "fill, decap and taps"),
]


def fail(message):
    sys.exit(f"power report: {message}")


def need(path, what):
    if not Path(path).is_file():
        fail(f"missing {what}: {path}")
    return Path(path)


def clean(name):
    return name.replace("\\", "")


# SIGN-OFF OUTPUT
def read_figures(path):
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}, report.get("name", "?")


def read_instances(path):
    instances = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} lacks the columns {', '.join(missing)}")
        where = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            name, cell, *values = (fields[index] for index in where)
            try:
                values = [1e3 * float(value) for value in values]
            except ValueError:
                fail(f"{path} line {number} has a figure that is no number: {line.strip()[:120]}")
            if name in instances:
                fail(f"{path} lists {name} twice")
            instances[name] = {"cell": cell, **dict(zip(POWER, values))}
    if not instances:
        fail(f"{path} lists no instances")
    return instances


def read_activity(path):
    # The file is the entries followed by the loop that applies them. A file that stops before the
    # loop is closed was cut short, even where every line read is whole.
    entry = re.compile(r'^set "::so::activity\(([^()"]+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    depth = None
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if depth is None:
                found = entry.match(line)
                if found:
                    try:
                        activity[clean(found.group(1))] = (float(found.group(2)), float(found.group(3)))
                    except ValueError:
                        fail(f"{path} line {number}: unreadable figures: {line[:120]}")
                    continue
                if not line.startswith("foreach "):
                    fail(f"{path} line {number} is not parsed: {line[:120]}")
                depth = 0
            elif depth == 0 and line.strip():
                fail(f"{path} line {number} follows the closing loop: {line[:120]}")
            depth += line.count("{") - line.count("}")
    if depth is None or depth != 0:
        fail(f"{path} ends before its closing loop, so it is cut short")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# CLOCK NETWORK
def trace_clocks(design, masters, netlist, pin_net):
    # Every clock net gets its root and the nearest clock gate above it. Buffers and inverters pass the
    # clock on, and so does a gate from CLK to GCLK.
    components = design["components"]
    root_nets = {root: [net for net, ports in netlist.ports.items() if root in ports] for root in ROOTS}
    for root, nets in root_nets.items():
        if len(nets) != 1:
            fail(f"the clock port {root} is on {len(nets)} nets")
    source = {}
    pending = [(nets[0], root, None) for root, nets in root_nets.items()]
    passing = {}
    sinks = {}
    strays = []
    while pending:
        net, root, gate = pending.pop()
        if net in source:
            if source[net] != (root, gate):
                fail(f"a clock net is reached from both {source[net]} and {(root, gate)}")
            continue
        source[net] = (root, gate)
        for owner, pin in netlist.loads[net]:
            master = components[owner]["master"]
            if GATE.match(master) and pin == "CLK":
                output = pin_net.get((owner, "GCLK"))
                sinks[owner] = (root, gate)
                if output is not None:
                    pending.append((output, root, owner))
            elif PASSING.match(master) and netlist.is_buffer(owner):
                passing[owner] = (root, gate)
                pending.extend((output, root, gate) for output in netlist.outputs[owner])
            elif pin in floorplan_image.CLOCK_PINS or masters[master]["class"].startswith("BLOCK"):
                sinks[owner] = (root, gate)
            else:
                strays.append((owner, pin, root))
    return passing, sinks, strays


# CLASSES
def classify(name, master, kind, clock_buffers):
    if kind.startswith("BLOCK"):
        return "macro", "macro"
    if kind in LEFT_OUT:
        return "fill", "fill" if kind == "CORE SPACER" else "tap"
    if SPARE_NAME.match(name):
        return "spare", "spare*"
    if GATE.match(master):
        return "clock_gate", "ICG*"
    if FLOP.match(master):
        return "flop", "SDFH*, DFF*"
    if name in clock_buffers:
        return "clock_buffer", "on the clock network"
    if HOLD_NAME.match(name):
        return "hold", "hold*"
    for label, pattern, _ in REPAIR_NAMES:
        if pattern.match(name):
            return "repair", label
    if kind in ("CORE TIEHIGH", "CORE TIELOW"):
        return "logic", "tie cells"
    if SYNTHESIZED.match(name):
        return "logic", "synthesized gates (_N_)"
    if "." in name or "$_" in name:
        return "logic", "named by the RTL"
    if REMAP_NAME.match(name):
        return "logic", "remap* (logic cones rebuilt by timing repair)"
    return "unclassed", "unknown name"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def group_name(name):
    return INDEX.sub("[]", CELL_TYPE.sub("", name))


# TABLES
class Table:
    def __init__(self, key, title, header, notes=()):
        self.key = key
        self.title = title
        self.header = header
        self.rows = []
        self.notes = list(notes)

    def add(self, *cells):
        self.rows.append([str(cell) for cell in cells])

    def text(self):
        widths = [max(len(row[index]) for row in [self.header] + self.rows) for index in range(len(self.header))]
        rule = "  ".join("=" * width for width in widths)

        def line(row):
            cells = [cell.ljust(width) if index == 0 else cell.rjust(width)
                     for index, (cell, width) in enumerate(zip(row, widths))]
            return "  ".join(cells).rstrip()

        out = [self.title, "-" * len(self.title), "", rule, line(self.header), rule]
        out += [line(row) for row in self.rows]
        out += [rule, ""]
        for note in self.notes:
            out += [note, ""]
        return "\n".join(out)

    def tsv(self):
        return "\n".join("\t".join(row) for row in [self.header] + self.rows) + "\n"


def mw(value):
    return f"{value:.3f}"


def uw(value):
    return f"{1e3 * value:.2f}"


def power_cells(total):
    return [mw(total[part]) for part in POWER]


def add_power(total, record):
    for part in POWER:
        total[part] += record[part]


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off run by unit, cell class, "
                                     "threshold voltage and clock gating.")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of one level")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout signed off")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--tsv-prefix", help="write each table also as PREFIX<table>.tsv")
    parser.add_argument("lefs", nargs="+", help="LEF files for every master in the DEF")
    arguments = parser.parse_args()

    # INPUTS
    signoff = Path(arguments.signoff)
    figures, run_name = read_figures(need(signoff / "report.json", "sign-off report"))
    instances = read_instances(need(signoff / "power" / "instances.tsv", "power table"))
    activity = read_activity(need(signoff / "activity" / "activity.tcl", "activity file"))
    def_path = need(arguments.def_file, "DEF")
    lefs = [str(need(path, "LEF")) for path in arguments.lefs]

    # The picture's reader exits with its own message, so it is caught and given ours.
    try:
        masters = floorplan_image.read_masters(lefs)
        design = floorplan_image.read_def(str(def_path))
    except SystemExit as error:
        fail(f"reading the layout: {error}")
    components = design["components"]
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        fail(f"no LEF view for {len(unknown)} masters, such as {unknown[0]}")

    # LAYOUT AGAINST POWER TABLE
    by_clean = {clean(name): name for name in components}
    if len(by_clean) != len(components):
        fail("two DEF components differ only in escape characters")
    absent = []
    for name, record in instances.items():
        raw = by_clean.get(name)
        if raw is None:
            kind = masters.get(record["cell"], {}).get("class", "")
            if kind not in LEFT_OUT:
                absent.append(name)
        elif components[raw]["master"] != record["cell"]:
            fail(f"{name} is {components[raw]['master']} in the DEF but {record['cell']} in the power table")
    if absent:
        fail(f"{len(absent)} instances of the power table are not in the DEF, such as {absent[0]}")
    unpowered = [name for name, raw in by_clean.items()
                 if name not in instances and masters[components[raw]["master"]]["class"] not in LEFT_OUT]
    if unpowered:
        fail(f"{len(unpowered)} DEF components have no power figure, such as {unpowered[0]}")

    # UNITS AND CONNECTIVITY
    try:
        netlist = floorplan_image.Netlist(design, masters)
        unit, reason = floorplan_image.assign_units(components, masters, netlist)
    except SystemExit as error:
        fail(f"assigning units: {error}")
    pin_net = {}
    for net, record in enumerate(design["nets"]):
        for owner, pin in record["terminals"]:
            if owner != "PIN":
                pin_net[(owner, pin)] = net
    passing, sinks, strays = trace_clocks(design, masters, netlist, pin_net)

    cells = []
    for raw, component in components.items():
        name = clean(raw)
        master = component["master"]
        kind = masters[master]["class"]
        record = instances.get(name, {"cell": master, **{part: 0.0 for part in POWER}})
        group, rule = classify(raw, master, kind, passing)
        cells.append({"raw": raw, "name": name, "master": master, "kind": kind, "class": group, "rule": rule,
                      "unit": unit[raw], "reason": reason[raw], **{part: record[part] for part in POWER}})

    macro_mw = sum(cell["total"] for cell in cells if cell["class"] == "macro")
    cell_mw = sum(cell["total"] for cell in cells if cell["class"] != "macro")
    table_mw = {part: sum(cell[part] for cell in cells) for part in POWER}

    # The sign-off figures must be the sum of the power table, apart from the macro power that the limits
    # add for macros without a power model.
    standard_mw = figures["power_mw"] - figures["macro_power_mw"]
    if abs(standard_mw - cell_mw) > 1e-3 * max(1.0, cell_mw):
        fail(f"the power table holds {cell_mw:.4f} mW of standard cells, the report {standard_mw:.4f} mW")
    for part in ("internal", "switching", "leakage"):
        if abs(table_mw[part] - figures[f"{part}_power_mw"]) > 1e-3 * max(1.0, table_mw[part]):
            fail(f"the power table's {part} power {table_mw[part]:.4f} mW differs from the report's "
                 f"{figures[f'{part}_power_mw']:.4f} mW")

    tables = []

    def cell_share(value, key):
        return "" if key == "macro" else f"{100 * value / cell_mw:.1f}%"

    # FIGURES
    workload_us = figures["workload_ns"] / 1e3
    standard_nj = figures["workload_energy_nj"] - figures["macro_power_mw"] * workload_us
    table = Table("figures", f"Sign-off figures of {run_name}", ["figure", "value", "unit"])
    shown = {"mw": "mW", "ns": "ns", "nj": "nJ"}
    for name in FIGURES:
        table.add(name, f"{figures[name]:.3f}", shown[name.rsplit("_", 1)[1]])
    table.add("standard_cell_power_mw", mw(standard_mw), "mW")
    table.add("standard_cell_energy_nj", f"{standard_nj:.1f}", "nJ")
    table.notes.append(
        f"Standard-cell power is power_mw less macro_power_mw, and its energy is the workload energy less "
        f"macro_power_mw over the {figures['workload_ns']:.1f} ns workload. The power table (power/instances.tsv) holds "
        f"{macro_mw:.3f} mW for the macros from their Liberty views, so macro_power_mw carries "
        f"{figures['macro_power_mw'] - macro_mw:.3f} mW more that no instance holds. The internal, switching "
        f"and leakage figures are the power table's sums, macros included, without that share.")
    tables.append(table)

    # UNITS
    unit_labels = [(key, label) for key, label, _, _ in floorplan_image.UNITS]
    unit_labels += [("clock tree", "clock tree"), ("unassigned", "unassigned"), ("macro", "macros"),
                    ("fill", "fill, decap and taps")]

    def unit_row(cell):
        if cell["class"] == "macro":
            return "macro"
        if cell["reason"] in ("fill", "tap"):
            return "fill"
        if cell["unit"] == floorplan_image.NO_UNIT:
            return "clock tree" if cell["reason"] == "clock tree" else "unassigned"
        return cell["unit"]

    counts = Counter()
    totals = defaultdict(lambda: dict.fromkeys(POWER, 0.0))
    unassigned = Counter()
    unassigned_mw = Counter()
    for cell in cells:
        row = unit_row(cell)
        counts[row] += 1
        add_power(totals[row], cell)
        if row == "unassigned":
            unassigned[cell["reason"]] += 1
            unassigned_mw[cell["reason"]] += cell["total"]
    table = Table("units", f"Power by unit, {run_name} (mW)",
                  ["unit", "cells", "internal", "switching", "leakage", "total", "share"])
    for key, label in unit_labels:
        table.add(label, counts[key], *power_cells(totals[key]), cell_share(totals[key]["total"], key))
    table.add("all", sum(counts.values()), *power_cells(table_mw), "")
    table.notes.append(
        "Units are those of the floorplan picture, by the same assignment. Clock tree cells are the cells "
        "that the layout added on clock nets. Unassigned cells are "
        + ", ".join(f"{reason} ({count} cells, {unassigned_mw[reason]:.3f} mW)"
                    for reason, count in unassigned.most_common()) + ". "
        f"Shares are of the {cell_mw:.3f} mW of standard cells.")
    tables.append(table)

    # CELL CLASSES
    counts = Counter()
    totals = defaultdict(lambda: dict.fromkeys(POWER, 0.0))
    rules = defaultdict(Counter)
    rule_mw = defaultdict(Counter)
    for cell in cells:
        counts[cell["class"]] += 1
        add_power(totals[cell["class"]], cell)
        rules[cell["class"]][cell["rule"]] += 1
        rule_mw[cell["class"]][cell["rule"]] += cell["total"]
    table = Table("classes", f"Power by cell class, {run_name} (mW)",
                  ["class", "cells", "internal", "switching", "leakage", "total", "share"])
    for key, label in CLASSES:
        if key == "unclassed" and not counts[key]:
            continue
        table.add(label, counts[key], *power_cells(totals[key]), cell_share(totals[key]["total"], key))
    table.add("all", sum(counts.values()), *power_cells(table_mw), "")
    table.notes.append(f"Shares are of the {cell_mw:.3f} mW of standard cells.")
    clock_network_mw = totals["clock_buffer"]["total"] + totals["clock_gate"]["total"]
    repair = ", ".join(f"{label} {rules['repair'][label]} ({origin})" for label, _, origin in REPAIR_NAMES)
    logic = ", ".join(f"{rule} {count} ({rule_mw['logic'][rule]:.3f} mW)" for rule, count in rules["logic"].most_common())
    spare_flops = [cell for cell in cells if cell["class"] == "spare" and FLOP.match(cell["master"])]
    clocked_spares = [cell for cell in spare_flops if cell["raw"] in sinks]
    overlap = Counter(f"{cell['rule']} in {cell['reason']}" for cell in cells
                      if (cell["class"] == "clock_buffer") != (cell["reason"] == "clock tree"))
    table.notes += [
        "Clock buffers and inverters are those reached from the ports "
        + " and ".join(ROOTS) + " through buffers, inverters and clock gates. Together with the clock gates "
        f"they draw {clock_network_mw:.3f} mW, against clock_power_mw {figures['clock_power_mw']:.3f} mW.",
        f"Repair and port buffers by name: {repair}.",
        f"Other logic: {logic}.",
        f"Spares are all spare* instances, their tie cells included. {len(clocked_spares)} of the "
        f"{len(spare_flops)} spare flops are on a clock net and draw "
        f"{sum(cell['total'] for cell in clocked_spares):.3f} mW.",
    ]
    if overlap:
        table.notes.append("The clock network traced here and the unit assignment's clock tree differ in: "
                           + ", ".join(f"{rule} {count}" for rule, count in overlap.items()) + ".")
    else:
        table.notes.append("The clock network traced here holds exactly the unit assignment's clock tree cells.")
    unclassed = [cell["name"] for cell in cells if cell["class"] == "unclassed"]
    if unclassed:
        table.notes.append(f"Not classed ({len(unclassed)}): " + ", ".join(sorted(unclassed)[:40])
                           + (" and more." if len(unclassed) > 40 else "."))
    else:
        table.notes.append("Every instance is classed.")
    tables.append(table)

    # THRESHOLD VOLTAGE
    counts = Counter()
    totals = defaultdict(lambda: dict.fromkeys(POWER, 0.0))
    for cell in cells:
        if cell["class"] in ("macro", "fill"):
            key = cell["class"]
        else:
            found = THRESHOLD.search(cell["master"])
            key = found.group(1) if found else "unknown"
        counts[key] += 1
        add_power(totals[key], cell)
    logic_cells = sum(counts[key] for key in ("L", "SL", "R", "unknown"))
    table = Table("threshold", f"Power by threshold voltage, {run_name} (mW)",
                  ["threshold", "cells", "cell share", "internal", "switching", "leakage", "total"])
    for key, label in [("L", "LVT (_L)"), ("SL", "SLVT (_SL)"), ("R", "RVT (_R)"), ("unknown", "no suffix"),
                       ("macro", "macros"), ("fill", "fill, decap and taps")]:
        if key == "unknown" and not counts[key]:
            continue
        share = f"{100 * counts[key] / logic_cells:.1f}%" if key in ("L", "SL", "R", "unknown") else ""
        table.add(label, counts[key], share, *power_cells(totals[key]))
    table.notes.append("Cell shares are of the standard cells without fill, decap and taps.")
    tables.append(table)

    # CLOCK GATING
    def rate(pin):
        if pin not in activity:
            fail(f"the activity file has no entry for {pin}")
        return activity[pin]

    root_rate = {root: rate(root)[0] for root in ROOTS}
    flops = [cell for cell in cells if cell["class"] == "flop"]
    unclocked = [cell["name"] for cell in flops if cell["raw"] not in sinks]
    gating = defaultdict(lambda: {"gated": 0, "gated_mw": 0.0, "direct": 0, "direct_mw": 0.0})
    behind = defaultdict(list)
    for cell in flops:
        if cell["raw"] not in sinks:
            continue
        root, gate = sinks[cell["raw"]]
        entry = gating[(unit_row(cell), root)]
        if gate is None:
            entry["direct"] += 1
            entry["direct_mw"] += cell["total"]
        else:
            entry["gated"] += 1
            entry["gated_mw"] += cell["total"]
            behind[gate].append(cell)
    table = Table("gating", f"Clock gating of flops by unit, {run_name}",
                  ["unit", "root", "gated flops", "gated mW", "direct flops", "direct mW", "gated share"])
    order = [key for key, _ in unit_labels]
    labels = dict(unit_labels)
    summary = {"gated": 0, "gated_mw": 0.0, "direct": 0, "direct_mw": 0.0}
    for (row, root), entry in sorted(gating.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        flops_here = entry["gated"] + entry["direct"]
        table.add(labels[row], root, entry["gated"], mw(entry["gated_mw"]), entry["direct"], mw(entry["direct_mw"]),
                  f"{100 * entry['gated'] / flops_here:.1f}%")
        for key in summary:
            summary[key] += entry[key]
    table.add("all", "both", summary["gated"], mw(summary["gated_mw"]), summary["direct"], mw(summary["direct_mw"]),
              f"{100 * summary['gated'] / (summary['gated'] + summary['direct']):.1f}%")
    table.notes.append("A gated flop has its clock pin behind a clock gate's GCLK, through buffers and inverters "
                       "only. A direct flop is clocked from the root port through buffers and inverters only. "
                       "Spare flops are left out.")
    if unclocked:
        table.notes.append(f"{len(unclocked)} flops are reached from no clock root: "
                           + ", ".join(sorted(unclocked)[:20]) + (" and more." if len(unclocked) > 20 else "."))
    else:
        table.notes.append(f"Every one of the {len(flops)} flops is reached from a clock root.")
    if strays:
        table.notes.append(f"{len(strays)} clock loads are neither a clock pin, a buffer nor a gate: "
                           + ", ".join(f"{clean(owner)}.{pin}" for owner, pin, _ in strays[:20]) + ".")
    else:
        table.notes.append("Every clock load is a clock pin, a buffer, an inverter or a clock gate.")
    tables.append(table)

    # EACH CLOCK GATE
    gates = sorted((cell for cell in cells if cell["class"] == "clock_gate"),
                   key=lambda cell: (order.index(unit_row(cell)), natural(cell["name"])))
    table = Table("clock_gates", f"Clock gates, {run_name}",
                  ["gate", "unit", "root", "flops", "other loads", "flop uW", "gate uW", "ENA duty",
                   "passed cycles"])
    flop_names = {cell["raw"] for cell in flops}
    other_loads = Counter(gate for owner, (_, gate) in sinks.items() if gate and owner not in flop_names)
    scan_high = []
    for cell in gates:
        if cell["raw"] not in sinks:
            fail(f"the clock gate {cell['name']} is reached from no clock root")
        root, parent = sinks[cell["raw"]]
        others = other_loads[cell["raw"]]
        enable = rate(f"{cell['name']}.ENA")[1]
        passed = rate(f"{cell['name']}.GCLK")[0] / root_rate[root]
        if rate(f"{cell['name']}.SE")[1] > 0.0:
            scan_high.append(cell["name"])
        table.add(cell["name"], labels[unit_row(cell)], root + (f" via {clean(parent)}" if parent else ""),
                  len(behind[cell["raw"]]), others, uw(sum(flop["total"] for flop in behind[cell["raw"]])),
                  uw(cell["total"]), f"{enable:.3f}", f"{passed:.3f}")
    table.notes.append(
        "ENA duty is the share of the workload for which the enable is high. Passed cycles are the GCLK "
        "transitions over the root's transitions, the share of clock cycles that the gate passes. Other "
        "loads are macros and further gates behind it.")
    table.notes.append("The SE pin is the scan enable. " + (
        "It is low for the whole workload at every gate." if not scan_high else
        f"It is high for part of the workload at {len(scan_high)} gates, such as {scan_high[0]}."))
    tables.append(table)

    # REGISTER GROUPS
    groups = defaultdict(list)
    for cell in flops:
        if cell["raw"] not in sinks:
            continue
        root, gate = sinks[cell["raw"]]
        clock = rate(f"{cell['name']}.CLK")[0]
        if clock > 0.5 * root_rate[root]:
            groups[(group_name(cell["name"]), root)].append((cell, gate, clock))
    table = Table("register_groups", f"Register groups clocked every cycle, {run_name}",
                  ["group", "unit", "root", "flops", "gated", "flop uW", "clock share", "Q toggles per cycle"])
    rows = []
    for (group, root), members in groups.items():
        power = sum(cell["total"] for cell, _, _ in members)
        rising = sum(clock for _, _, clock in members) / 2
        toggles = sum(rate(f"{cell['name']}.QN")[0] for cell, _, _ in members) / rising
        units = Counter(labels[unit_row(cell)] for cell, _, _ in members)
        rows.append((power, group, "/".join(sorted(units)), root, len(members),
                     sum(1 for _, gate, _ in members if gate), 2 * rising / len(members) / root_rate[root], toggles))
    for power, group, units, root, count, gated, share, toggles in sorted(rows, reverse=True):
        table.add(group, units, root, count, gated, uw(power), f"{share:.3f}", f"{toggles:.4f}")
    clocked = sum(row[4] for row in rows)
    table.notes.append(
        f"{len(rows)} groups hold the {clocked} flops whose clock pin toggles at more than half the root's rate "
        f"({sum(row[0] for row in rows):.3f} mW). A group is the flop names with bit and entry indices and "
        "the synthesis cell type removed. Gated counts the flops behind a clock gate that passes more than "
        "half the cycles. Clock share is the group's clock transitions over the root's. Q toggles per cycle "
        "are the QN transitions over the clock's rising edges, so 1 means a change every cycle.")
    tables.append(table)

    # OUTPUT
    heading = f"Power breakdown of {run_name}"
    sources = [f"- Sign-off output: {signoff}", f"- Layout: {def_path}"]
    sources += [f"- LEF: {path}" for path in lefs]
    written = "Written by scripts/power_report.py (make power-report) from these files:"
    text = "\n".join([heading, "=" * len(heading), "", written, "", *sources, ""] + [table.text() for table in tables])
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    if arguments.tsv_prefix:
        Path(arguments.tsv_prefix).parent.mkdir(parents=True, exist_ok=True)
        for table in tables:
            Path(f"{arguments.tsv_prefix}{table.key}.tsv").write_text(table.tsv())
    print(f"power report: {len(cells)} instances, {cell_mw:.3f} mW standard cells, {standard_nj:.1f} nJ "
          f"over the workload, written to {arguments.out}")


if __name__ == "__main__":
    main()
