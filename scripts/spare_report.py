#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import numpy

VERDICT = "SPARE CELLS"

# Every group holds one instance of each role. The tie cell holds the group's inputs low and is no spare.
ROLES = ("tie", "inv0", "inv1", "nand2", "nor2", "aoi21", "oai21", "xor2", "buf", "flop")
TIE = "tie"
SPARE_PREFIX = "spare_g"
SPARE_NAME = re.compile(r"spare_g(\d{3})_([a-z0-9]+)")
FLOP = "flop"
SCAN_PINS = ("SI", "SE")
PASSING = re.compile(r"(BUF|HB|INV|CKINV)")

LEFT_OUT = ("CORE SPACER", "CORE WELLTAP")
ATTRIBUTES = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "EEQMASTER", "PROPERTY", "GENERATE", "MASKSHIFT"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


class Unreadable(Exception):
    pass


# LEF
def lef_masters(paths):
    masters = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", Path(path).read_text(), re.M | re.S):
            kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if kind and size:
                masters[name] = (kind.group(1), float(size.group(1)), float(size.group(2)))
    return masters


def lef_signal_pins(paths, names):
    # Signal inputs and outputs of the masters named; clock and supply pins stay out.
    pins = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", Path(path).read_text(), re.M | re.S):
            if name not in names:
                continue
            inputs, outputs = [], []
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+) ;", pin_body)
                use = re.search(r"USE (\w+) ;", pin_body)
                if use and use.group(1) != "SIGNAL":
                    continue
                if direction and direction.group(1) == "INPUT":
                    inputs.append(pin)
                elif direction and direction.group(1) == "OUTPUT":
                    outputs.append(pin)
            pins[name] = (inputs, outputs)
    return pins


# DEF
def read_rows(text):
    rows = defaultdict(list)
    pattern = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (F?[NSEW]) DO (\d+) BY 1 STEP (\d+) 0 ;")
    for line in re.findall(r"^ROW .*$", text, re.M):
        found = pattern.fullmatch(line.strip())
        if not found:
            raise Unreadable(f"unreadable row: {line.strip()[:120]}")
        name, _, x, y, orientation, count, step = found.groups()
        rows[int(y)].append((int(x), int(count), int(step), name, orientation))
    if not rows:
        raise Unreadable("the DEF has no rows")
    return rows


def read_components(text):
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable("the DEF has no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"unreadable component: {' '.join(words)[:120]}")
        status = x = y = orientation = None
        for attribute in " ".join(words[3:]).split("+")[1:]:
            parts = attribute.split()
            if not parts:
                raise Unreadable(f"empty attribute in component {words[1]}")
            if parts[0] in ("PLACED", "FIXED", "COVER"):
                if len(parts) != 6 or parts[1] != "(" or parts[4] != ")" or parts[5] not in ORIENTATIONS:
                    raise Unreadable(f"unreadable placement of {words[1]}: {attribute.strip()}")
                status, x, y, orientation = parts[0], int(parts[2]), int(parts[3]), parts[5]
            elif parts[0] == "UNPLACED":
                status = "UNPLACED"
            elif parts[0] not in ATTRIBUTES:
                raise Unreadable(f"unknown attribute {parts[0]} in component {words[1]}")
        components.append((words[1], words[2], status, x, y, orientation))
    if len(components) != int(section.group(1)):
        raise Unreadable(f"COMPONENTS announces {section.group(1)} but holds {len(components)}")
    return components


def read_connections(text):
    # The pins of each net, from the part of its statement before the first attribute. A port shows
    # as instance PIN.
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unreadable("the DEF has no NETS section")
    pin_net = {}
    net_pins = defaultdict(list)
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    net = None
    count = 0
    in_head = False
    for line in section.group(2).split("\n"):
        words = line.split(None, 2)
        if words and words[0] == "-":
            if len(words) < 2:
                raise Unreadable(f"unreadable net: {line.strip()[:120]}")
            net = words[1]
            count += 1
            rest = words[2] if len(words) > 2 else ""
            in_head = True
        elif in_head:
            rest = line
        else:
            continue
        ends = [at for at in (rest.find("+"), rest.find(";")) if at >= 0]
        head = rest[:min(ends)] if ends else rest
        for instance, terminal in pin.findall(head):
            pin_net[(instance, terminal)] = net
            net_pins[net].append((instance, terminal))
        if ends:
            in_head = False
    if count != int(section.group(1)):
        raise Unreadable(f"NETS announces {section.group(1)} but holds {count}")
    return pin_net, net_pins


def read_design(path, lefs):
    masters = lef_masters(lefs)
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable("the DEF has no UNITS DISTANCE MICRONS")
    components = read_components(text)
    unknown = sorted({master for _, master, *_ in components} - set(masters))
    if unknown:
        raise Unreadable(f"no LEF class and size for {len(unknown)} masters, such as {unknown[0]}")
    return int(units.group(1)), read_rows(text), components, masters, read_connections(text)


def row_of(rows, x, y, width, orientation):
    # The row name when the cell sits on one of its sites with the row's orientation or its mirror image.
    for start, count, step, name, row_orientation in rows.get(y, []):
        if start <= x and x + width <= start + count * step and (x - start) % step == 0:
            if orientation in (row_orientation, MIRRORED.get(row_orientation)):
                return name
    return None


# USE
def functional_loads(net, pin_net, net_pins, pin_kinds, master_of):
    # Loads of a net apart from scan wiring, followed through buffers and inverters. A scan flop's SI
    # and a scan output port are scan wiring.
    loads = []
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, terminal in net_pins.get(net, []):
            if instance == "PIN":
                if not terminal.startswith("scan_out"):
                    loads.append(terminal)
                continue
            master = master_of.get(instance, "")
            if terminal in pin_kinds.get(master, ((), ()))[1]:
                continue
            if master.startswith("SDF") and terminal == "SI":
                continue
            if PASSING.match(master) and (instance, "Y") in pin_net:
                pending.append(pin_net[(instance, "Y")])
                continue
            loads.append(f"{instance}/{terminal}")
    return loads


def spare_use(component, role, group, pin_kinds, pin_net, net_pins, master_of):
    # A spare gate is used once its output is on a net or an input has left its group's tie net. The
    # flop's SI, SE and clock say nothing about use, and neither does a QN that feeds only the chain,
    # so a flop is used once D has left the tie net or QN reaches a load other than scan wiring. A
    # spare flop spliced into a chain with D still tied is therefore unused.
    name, master = component[0], component[1]
    tie = f"{SPARE_PREFIX}{group}_lo"
    inputs, outputs = pin_kinds[master]
    output_nets = [pin_net[(name, pin)] for pin in outputs if (name, pin) in pin_net]
    moved = [f"{pin}={pin_net[(name, pin)]}" for pin in inputs
             if (name, pin) in pin_net and pin_net[(name, pin)] != tie]
    floating = [pin for pin in inputs if (name, pin) not in pin_net]
    if role == FLOP:
        functional = [entry for entry in moved if entry.split("=")[0] not in SCAN_PINS]
        loads = [load for net in output_nets for load in functional_loads(net, pin_net, net_pins, pin_kinds,
                                                                           master_of)]
        used = bool(functional or loads)
    else:
        used = bool(output_nets or moved)
    return used, output_nets, moved, floating


# DISTANCE
def farthest(cells, spares, chunk=8192):
    # Manhattan distance from each cell centre to its nearest spare, taken a chunk of cells at a time.
    nearest = numpy.empty(len(cells))
    for start in range(0, len(cells), chunk):
        block = cells[start:start + chunk]
        distance = (numpy.abs(block[:, None, 0] - spares[None, :, 0])
                    + numpy.abs(block[:, None, 1] - spares[None, :, 1]))
        nearest[start:start + chunk] = distance.min(axis=1)
    index = int(nearest.argmax())
    return float(nearest[index]), index


# TABLES
def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    for row in [header, ["-" * width for width in widths]] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-distance", type=float, help="um from any cell to the nearest spare of each type")
    parser.add_argument("--master", action="append", help="a master that the spares must use, once for each")
    parser.add_argument("--group-rows", type=int, default=1, help="abutting rows that one group may take")
    parser.add_argument("--report", help="file for the tables and the verdict")
    parser.add_argument("lefs", nargs="+", help="LEF views of every master in the DEF")
    arguments = parser.parse_args()
    started = time.time()
    try:
        dbu, rows, components, masters, (pin_net, net_pins) = read_design(arguments.def_file, arguments.lefs)
        pin_kinds = lef_signal_pins(arguments.lefs, {component[1] for component in components})
    except (OSError, ValueError, Unreadable) as error:
        print(f"{VERDICT} FAIL: cannot judge: {error}")
        sys.exit(2)
    problems = []

    # POPULATION
    # Sign-off's placed cells: every standard cell but fill, decap and tap cells (CORE SPACER and
    # CORE WELLTAP in this kit's LEFs), and no macro (BLOCK).
    placed = []
    for component in components:
        kind = masters[component[1]][0]
        if kind not in LEFT_OUT and not kind.startswith("BLOCK"):
            placed.append(component)
    own_cells = [component for component in placed if not component[0].startswith(SPARE_PREFIX)]
    unplaced = [name for name, _, status, *_ in own_cells if status not in ("PLACED", "FIXED")]
    if unplaced:
        print(f"{VERDICT} FAIL: cannot judge: {len(unplaced)} cells are not placed, such as {unplaced[0]}")
        sys.exit(2)

    # GROUPS
    groups = defaultdict(dict)
    misnamed = []
    for component in components:
        name = component[0]
        if not name.startswith(SPARE_PREFIX):
            continue
        found = SPARE_NAME.fullmatch(name)
        if not found or found.group(2) not in ROLES or found.group(2) in groups[found.group(1)]:
            misnamed.append(name)
            continue
        groups[found.group(1)][found.group(2)] = component
    groups = {number: members for number, members in groups.items() if members}
    if misnamed:
        problems.append(f"instances named {SPARE_PREFIX}* that are not one role of one group: {len(misnamed)}, "
                        f"such as {misnamed[0]}")
    spares = [member for members in groups.values() for role, member in members.items() if role != TIE]
    ties = [members[TIE] for members in groups.values() if TIE in members]
    if not spares:
        problems.append(f"no spare cells in {arguments.def_file}")

    # USE
    # A used spare is functional logic from then on: it needs a spare within reach like any other cell,
    # and gives no reach itself.
    master_of = {component[0]: component[1] for component in components}
    used = []
    unused = []
    floating = []
    for number, members in sorted(groups.items()):
        for role, member in sorted(members.items()):
            if role == TIE:
                continue
            taken, output_nets, moved, open_inputs = spare_use(member, role, number, pin_kinds, pin_net,
                                                               net_pins, master_of)
            floating += [f"{member[0]}/{pin}" for pin in open_inputs]
            if taken:
                used.append((member, number, output_nets, moved))
            else:
                unused.append(member)
    if floating:
        problems.append(f"spare inputs on no net: {len(floating)}, such as {floating[0]}")
    design_cells = own_cells + [member for member, *_ in used]

    # ROLES AND TYPES
    # The types expected are the masters of the spare roles. A role that no group holds leaves its type
    # missing, and --master names the set outright.
    role_masters = defaultdict(Counter)
    for members in groups.values():
        for role, member in members.items():
            role_masters[role][member[1]] += 1
    for role in ROLES:
        lacking = sorted(number for number, members in groups.items() if role not in members)
        if groups and len(lacking) == len(groups):
            problems.append(f"no {role} in any group, so its type is missing")
        elif lacking:
            problems.append(f"groups without {role}: {len(lacking)} of {len(groups)}, such as group {lacking[0]}")
        if len(role_masters[role]) > 1:
            problems.append(f"{role} uses {len(role_masters[role])} masters ({', '.join(sorted(role_masters[role]))})")
    types = sorted({master for role, counts in role_masters.items() if role != TIE for master in counts})
    if arguments.master:
        expected = set(arguments.master)
        if expected - set(types):
            problems.append(f"spare types missing: {', '.join(sorted(expected - set(types)))}")
        if set(types) - expected:
            problems.append(f"spares of unexpected types: {', '.join(sorted(set(types) - expected))}")

    # PLACEMENT
    loose = [member[0] for members in groups.values() for member in members.values() if member[2] != "FIXED"]
    if loose:
        problems.append(f"spare or tie cells not FIXED: {len(loose)}, such as {loose[0]}")
    row_index = {y: index for index, y in enumerate(sorted(rows))}
    group_rows = {}
    off_row = []
    split = []
    for number, members in sorted(groups.items()):
        names = set()
        indices = set()
        for name, master, status, x, y, orientation in members.values():
            row = row_of(rows, x, y, round(masters[master][1] * dbu), orientation) if x is not None else None
            if row is None:
                off_row.append(name)
            else:
                names.add(row)
                indices.add(row_index[y])
        group_rows[number] = names
        if indices and (len(indices) > arguments.group_rows or max(indices) - min(indices) >= len(indices)):
            split.append(number)
    if off_row:
        problems.append(f"spare or tie cells off the row sites: {len(off_row)}, such as {off_row[0]}")
    if split:
        allowed = "one row" if arguments.group_rows == 1 else f"{arguments.group_rows} abutting rows"
        problems.append(f"groups not in {allowed}: {len(split)} of {len(groups)}, such as group {split[0]} "
                        f"({' '.join(sorted(group_rows[split[0]]))})")

    # TABLE 1
    role_names = defaultdict(list)
    for role in ROLES:
        for master in sorted(role_masters[role]):
            role_names[master].append(role)
    by_master = Counter(member[1] for member in spares + ties)
    used_by_master = Counter(member[1] for member, *_ in used)
    type_rows = [[master, " ".join(role_names[master]), by_master[master], used_by_master[master],
                  by_master[master] - used_by_master[master]] for master in types]
    type_rows += [[master, TIE + " (not a spare)", by_master[master], "-", "-"] for master in sorted(role_masters[TIE])]
    total = len(placed)
    own = total - len(unused) - len(ties)
    tables = table("SPARE CELLS BY TYPE", ["master", "roles", "count", "used", "unused"], type_rows)
    tables += (f"\n{len(groups)} groups, {len(spares)} spares ({len(used)} used, {len(unused)} unused) and "
               f"{len(ties)} tie cells.\n"
               f"Placed cells as sign-off counts them, spares and ties included: {total}. "
               f"Unused spares are {100.0 * len(unused) / max(total, 1):.2f}% of them.\n"
               f"Placed cells without unused spares and ties, used spares counted as logic: {own}. "
               f"Unused spares are {100.0 * len(unused) / max(own, 1):.2f}% of them.\n\n")

    # USED SPARES
    used_table = [[member[0], number, member[1], " ".join(output_nets) or "-", " ".join(moved) or "-"]
                  for member, number, output_nets, moved in used]
    if used_table:
        tables += table("USED SPARES (functional logic)", ["spare", "group", "master", "output nets",
                                                           "inputs off the tie net"], used_table) + "\n"
    else:
        tables += "USED SPARES (functional logic)\n\nNone.\n\n"

    # TABLE 2
    group_table = []
    for number, members in sorted(groups.items()):
        boxes = [(x, y, x + round(masters[master][1] * dbu), y + round(masters[master][2] * dbu))
                 for _, master, _, x, y, _ in members.values() if x is not None]
        held = " ".join(role for role in ROLES if role in members)
        if not boxes:
            group_table.append([number, "-", "-", "-", "-", held])
            continue
        left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
        right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
        group_table.append([number, f"{(left + right) / 2 / dbu:.2f}", f"{(bottom + top) / 2 / dbu:.2f}",
                            " ".join(sorted(group_rows[number])) or "-", f"{(right - left) / dbu:.2f}", held])
    tables += table("SPARE GROUPS", ["group", "x um", "y um", "row", "span um", "cells"], group_table) + "\n"

    # TABLE 3
    def centres(cells):
        return numpy.array([(x + masters[master][1] * dbu / 2, y + masters[master][2] * dbu / 2)
                            for _, master, _, x, y, _ in cells], dtype=float) / dbu

    distance_table = []
    worst = None
    beyond = []
    exhausted = []
    cells = centres(design_cells) if design_cells else None
    for master in types:
        placed_spares = [member for member in unused if member[1] == master and member[3] is not None]
        if not placed_spares:
            exhausted.append(master)
            distance_table.append([master, 0, "-", "-", "-"])
            continue
        if cells is None:
            continue
        distance, index = farthest(cells, centres(placed_spares))
        name = design_cells[index][0]
        distance_table.append([master, len(placed_spares), f"{distance:.2f}", name,
                               f"({cells[index][0]:.2f}, {cells[index][1]:.2f})"])
        if worst is None or distance > worst[0]:
            worst = (distance, master, name)
        if arguments.max_distance is not None and distance > arguments.max_distance:
            beyond.append(master)
    if exhausted:
        problems.append(f"types without an unused spare: {len(exhausted)} of {len(types)} ({', '.join(exhausted)})")
    if beyond:
        problems.append(f"types with a cell beyond {arguments.max_distance:g} um of their nearest unused spare: "
                        f"{len(beyond)} of {len(types)} ({', '.join(beyond)})")
    tables += table("LARGEST DISTANCE TO THE NEAREST UNUSED SPARE OF EACH TYPE (Manhattan, cell centres, "
                    "used spares among the cells)",
                    ["master", "unused", "um", "farthest cell", "at um"], distance_table)

    # VERDICT
    limit = f"limit {arguments.max_distance:g} um" if arguments.max_distance is not None else "no distance limit given"
    farthest_text = (f"farthest cell {worst[0]:.2f} um from its nearest unused {worst[1]} spare ({worst[2]}), {limit}"
                     if worst else limit)
    summary = (f"{len(groups)} groups, {len(spares)} spares of {len(types)} types "
               f"({100.0 * len(spares) / max(total, 1):.2f}% of {total} placed cells), {len(used)} used, "
               f"{farthest_text}; "
               f"{arguments.def_file}, {time.time() - started:.0f} s")
    if problems:
        more = f"; {len(problems) - 6} more problems" if len(problems) > 6 else ""
        verdict = f"{VERDICT} FAIL: {'; '.join(problems[:6])}{more}; {summary}"
    else:
        verdict = f"{VERDICT} PASS: {summary}"
    print(tables)
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(tables + "\n" + verdict + "\n")
    print(verdict)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
