#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

SPARE = re.compile(r"spare_g(\d+)_(\w+)$")
LEFT_OUT = ("CORE SPACER", "CORE WELLTAP", "BLOCK")


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = ["", 0.0, 0.0]
            elif name and words[:1] == ["CLASS"]:
                masters[name][0] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name][1] = float(words[1])
                masters[name][2] = float(words[3])
    return masters


def read_def(path):
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)\s+(?:\+ SOURCE \w+\s+)?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        components[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / dbu,
                                                int(match.group(4)) / dbu, match.group(5))
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in section.split(";"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match:
            continue
        head = statement.split("+ ROUTED")[0].split("+ USE")[0]
        nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in
                                          re.findall(r"\( (\S+) (\S+) \)", head)]
    return components, nets


def read_patch(path):
    cells = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        cells[unescape(match.group(2))] = (match.group(1), {pin: net.strip() for pin, net in pins.items()})
    return cells


def output_pin(master):
    return "Y"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True, help="mapped patch netlist")
    parser.add_argument("--sources", action="append", required=True, help="tables of the patch's inputs and outputs")
    parser.add_argument("--new-register", required=True, help="the register that the spare flop becomes")
    parser.add_argument("--chains", required=True, help="scan chain order (chain, place, flop)")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--clock-net-prefix", default="clknet_leaf_")
    parser.add_argument("--clock", default="ring_clk")
    parser.add_argument("--max-distance", type=float, required=True)
    parser.add_argument("--out", required=True, help="table of the spares taken")
    parser.add_argument("--edits", required=True, help="connection edits for the database")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    masters = read_lefs(args.lefs)
    components, nets = read_def(args.def_file)
    patch = read_patch(args.patch)
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def centre(name):
        master, x, y, orientation = components[name]
        return x + masters[master][1] / 2, y + masters[master][2] / 2

    # POPULATION
    cells = [name for name, (master, *_rest) in components.items()
             if not masters[master][0].startswith(LEFT_OUT)]
    spares = defaultdict(list)
    for name in cells:
        found = SPARE.match(name)
        if found and found.group(2) != "tie":
            spares[components[name][0]].append(name)
    points = numpy.array([centre(name) for name in cells])

    # TERMINALS
    # Patch inputs sit at their register or at the buffer behind their port; outputs at the pin they feed.
    # The new register's terminals follow the spare flop once it is chosen.
    rows = []
    for table in args.sources:
        rows += [(line.split("\t") + [""])[:4] for line in Path(table).read_text().splitlines()[1:]]
    terminals = {}
    flop_terminals = []
    for net, kind, source, pin in rows:
        if source.split("$")[0] == args.new_register:
            flop_terminals.append(net)
        elif kind == "port":
            loads = [inst for inst, _ in nets[source] if inst != "PIN"]
            terminals[net] = centre(loads[0])
        else:
            terminals[net] = centre(source)

    # FLOP PLACE
    # Consecutive chain flops on one leaf of the chain's clock, nearest to the patch's terminals.
    home = numpy.mean([terminals[net] for net in terminals], axis=0)
    order = [line.split("\t") for line in Path(args.chains).read_text().splitlines()]
    chain = [unescape(flop) for number, _, flop in order if int(number) == args.chain]
    pairs = []
    for first, second in zip(chain, chain[1:]):
        leaf = pin_net.get((first, "CLK"))
        if leaf and leaf == pin_net.get((second, "CLK")) and args.clock in leaf:
            pairs.append((first, second, leaf))
    flop_master = next(master for master in spares if master.startswith("SDFH"))

    # REACH
    # Distance from every cell to every spare of a type; a spare is taken only while each cell keeps an
    # unused one within reach.
    taken = set()
    reach = {}
    for master, names in spares.items():
        places = numpy.array([centre(name) for name in names])
        reach[master] = (numpy.abs(points[:, None, 0] - places[None, :, 0])
                         + numpy.abs(points[:, None, 1] - places[None, :, 1]))

    def can_take(master, name):
        names = spares[master]
        free = numpy.array([other not in taken and other != name for other in names])
        if not free.any():
            return False
        return float(reach[master][:, free].min(axis=1).max()) <= args.max_distance

    def worst(master):
        names = spares[master]
        free = numpy.array([other not in taken for other in names])
        return float(reach[master][:, free].min(axis=1).max())

    best = None
    for first, second, leaf in pairs:
        for name in spares[flop_master]:
            x, y = centre(name)
            cost = sum(abs(x - px) + abs(y - py) for px, py in (centre(first), centre(second), home))
            if best is None or cost < best[0]:
                if can_take(flop_master, name):
                    best = (cost, name, first, second, leaf)
    if best is None:
        sys.exit("no spare flop can go between two chain flops on one leaf within reach")
    _, flop, first, second, leaf = best
    taken.add(flop)
    flop_place = centre(flop)

    # VIRTUAL PLACEMENT
    # Each patch cell moves to the mean of what its nets reach; the terminals and the flop stay.
    for net in flop_terminals:
        terminals[net] = flop_place
    net_cells = defaultdict(list)
    for name, (master, pins) in patch.items():
        for net in pins.values():
            net_cells[net].append(name)
    place = {name: numpy.array(home) for name in patch}
    for _ in range(60):
        for name, (master, pins) in patch.items():
            neighbours = []
            for net in pins.values():
                if net in terminals:
                    neighbours.append(terminals[net])
                neighbours += [place[other] for other in net_cells[net] if other != name]
            if neighbours:
                place[name] = numpy.mean(neighbours, axis=0)

    # ASSIGNMENT
    assignment = {}
    for name in sorted(patch, key=lambda cell: -len(patch[cell][1])):
        master = patch[name][0]
        if master not in spares:
            sys.exit(f"patch cell {name} is a {master}, which no spare group holds")
        options = sorted((abs(centre(spare)[0] - place[name][0]) + abs(centre(spare)[1] - place[name][1]), spare)
                         for spare in spares[master] if spare not in taken)
        for _, spare in options:
            if can_take(master, spare):
                assignment[name] = spare
                taken.add(spare)
                place[name] = numpy.array(centre(spare))
                break
        else:
            sys.exit(f"no spare {master} can take {name} within reach")

    # SWAPS
    # Cells of one type trade spares while that shortens their nets.
    def net_length(net):
        xs = [place[cell][0] for cell in net_cells[net]]
        ys = [place[cell][1] for cell in net_cells[net]]
        if net in terminals:
            xs.append(terminals[net][0])
            ys.append(terminals[net][1])
        return max(xs) - min(xs) + max(ys) - min(ys)

    def cell_length(name):
        return sum(net_length(net) for net in set(patch[name][1].values()))

    improved = True
    while improved:
        improved = False
        names = sorted(patch)
        for index, one in enumerate(names):
            for other in names[index + 1:]:
                if patch[one][0] != patch[other][0]:
                    continue
                before = cell_length(one) + cell_length(other)
                place[one], place[other] = place[other], place[one]
                after = cell_length(one) + cell_length(other)
                if after < before - 1e-6:
                    assignment[one], assignment[other] = assignment[other], assignment[one]
                    improved = True
                else:
                    place[one], place[other] = place[other], place[one]

    # FUNCTION
    # Each cell is named by what it serves: the range compare reads only shadow registers, the frame
    # decode reads no shadow register, and the read path feeds only ring_out_data[5].
    driver = {}
    for name, (master, pins) in patch.items():
        driver[pins[output_pin(master)]] = name
    support = {}

    def inputs_of(name):
        if name not in support:
            found = set()
            master, pins = patch[name]
            for pin, net in pins.items():
                if pin == output_pin(master):
                    continue
                if net in driver:
                    found |= inputs_of(driver[net])
                else:
                    found.add(net)
            support[name] = found
        return support[name]

    readers = defaultdict(set)
    for name, (master, pins) in patch.items():
        for pin, net in pins.items():
            if pin != output_pin(master) and net in driver:
                readers[driver[net]].add(name)
    outputs = {net for net, kind, _, _ in rows if kind == "output"}

    def outputs_of(name, seen=None):
        seen = seen if seen is not None else set()
        net = patch[name][1][output_pin(patch[name][0])]
        found = {net} & outputs
        for reader in readers[name]:
            if reader not in seen:
                seen.add(reader)
                found |= outputs_of(reader, seen)
        return found

    def function(name):
        sources = inputs_of(name)
        if outputs_of(name) <= {"ring_out_data_5_next"}:
            return "read path of STATUS bit 5"
        if all("shadow" in source for source in sources):
            return "output range compare"
        if not any("shadow" in source for source in sources):
            return "frame decode"
        return "next state of OUTPUT_RANGE_ERROR"

    # RECORD
    total = sum(net_length(net) for net in net_cells)
    with open(args.out, "w") as table:
        table.write("cell\tmaster\tspare\tgroup\tx\ty\tfunction\n")
        for name in sorted(assignment, key=lambda cell: assignment[cell]):
            spare = assignment[name]
            x, y = centre(spare)
            table.write(f"{name}\t{patch[name][0]}\t{spare}\t{SPARE.match(spare).group(1)}\t{x:.3f}\t{y:.3f}"
                        f"\t{function(name)}\n")
        x, y = flop_place
        table.write(f"flop\t{flop_master}\t{flop}\t{SPARE.match(flop).group(1)}\t{x:.3f}\t{y:.3f}"
                    f"\tOUTPUT_RANGE_ERROR register\n")
        table.write(f"# clock leaf {leaf}, chain {args.chain} between {first} and {second}\n")
    # EDITS
    # Patch ports land on the nets of their sources; the patch's own nets and the new register's are new.
    port_nets = {}
    for net, kind, source, pin in rows:
        if source.split("$")[0] == args.new_register:
            port_nets[net] = "eco_" + net
        elif kind == "register":
            port_nets[net] = pin_net[(source, pin)]
        elif kind == "port":
            buffer = next(inst for inst, _ in nets[source] if inst != "PIN")
            port_nets[net] = pin_net[(buffer, "Y")]
        elif kind == "old_d":
            port_nets[net] = pin_net[(source, pin)]
        elif kind == "output":
            port_nets[net] = "eco_" + net
    new_nets = sorted({name for name in port_nets.values() if name.startswith("eco_")})
    edits = []
    for name, (master, pins) in sorted(patch.items()):
        spare = assignment[name]
        for pin, net in sorted(pins.items()):
            if net not in port_nets:
                port_nets[net] = "eco_" + re.sub(r"\W", "", net).strip("_")
                new_nets.append(port_nets[net])
            edits.append(("connect", spare, pin, port_nets[net]))
    for net, kind, source, pin in rows:
        if kind != "output":
            continue
        target = flop if source.split("$")[0] == args.new_register else source
        edits.append(("connect", target, pin, port_nets[net]))
    qn = next(port_nets[net] for net, kind, source, pin in rows
              if source.split("$")[0] == args.new_register and kind == "register")
    edits += [("connect", flop, "CLK", leaf), ("connect", flop, "SE", pin_net[(first, "SE")]),
              ("connect", flop, "SI", pin_net[(second, "SI")]), ("connect", flop, "QN", qn),
              ("connect", second, "SI", qn)]
    with open(args.edits, "w") as table:
        for name in sorted(set(new_nets)):
            table.write(f"net\t{name}\n")
        for action, inst, pin, net in edits:
            table.write(f"{action}\t{inst}\t{pin}\t{net}\n")

    for master in sorted(spares):
        print(f"{master}: {sum(1 for name in spares[master] if name in taken)} taken of "
              f"{len(spares[master])}, reach {worst(master):.2f} um")
    print(f"flop {flop} on {leaf} between {first} and {second}")
    print(f"patch nets, half-perimeter sum {total:.1f} um")


if __name__ == "__main__":
    main()
