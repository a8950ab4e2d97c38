#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
CONNECTION = re.compile(r"\.(\w+)\((.*)\)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")


def read_directions(libraries):
    directions = {}
    functions = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        cell = None
        pin = None
        with opener(library, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return directions, functions


def verilog_expression(function, connections):
    """A Liberty function of sums and products, with its pins replaced by nets."""
    expression = re.sub(r"\b([A-Za-z]\w*)\b", lambda match: connections[match.group(1)], function)
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


def read_netlist(path):
    instances = {}
    ports = {}
    current = None
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
            if match and current is None:
                ports[match.group(3)] = (match.group(1), match.group(2))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = match.group(2)
                instances[current] = {"cell": match.group(1), "pins": {}}
                continue
            if current is not None:
                match = CONNECTION.search(line)
                if match:
                    instances[current]["pins"][match.group(1)] = match.group(2).strip()
                if line.strip().startswith(");"):
                    current = None
    return instances, ports


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="register name as synthesis writes it, without the cell suffix")
    parser.add_argument("--module", default="eco_cone")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--sources", required=True)
    args = parser.parse_args()

    directions, functions = read_directions(args.liberty)
    instances, ports = read_netlist(args.netlist)

    # DRIVERS
    drivers = {}
    for name, instance in instances.items():
        cell_pins = directions.get(instance["cell"])
        if cell_pins is None:
            sys.exit(f"no Liberty view of {instance['cell']} ({name})")
        for pin, net in instance["pins"].items():
            if cell_pins.get(pin) == "output":
                drivers[net] = (name, pin)

    # TARGETS
    targets = []
    for register in args.register:
        found = [name for name in instances if plain_name(name).split("$")[0] == register
                 and SEQUENTIAL.match(instances[name]["cell"])]
        if len(found) != 1:
            sys.exit(f"register {register}: {len(found)} matches in the netlist")
        targets.append((register, found[0], instances[found[0]]["pins"]["D"]))

    # CONES
    cone = []
    sources = {}
    seen = set()
    stack = [net for _, _, net in targets]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"1'b[01]", net):
            sources[net] = ("constant", net[-1], "")
            continue
        driver = drivers.get(net)
        if driver is None:
            base = net.split("[")[0]
            if base not in ports or ports[base][0] != "input":
                sys.exit(f"net {net} has no driver and is no input port")
            sources[net] = ("port", net, "")
            continue
        name, pin = driver
        cell = instances[name]["cell"]
        if SEQUENTIAL.match(cell):
            sources[net] = ("register" if cell.startswith(("DFF", "SDF")) else "macro", plain_name(name), pin)
            continue
        cone.append(name)
        for input_pin, input_net in instances[name]["pins"].items():
            if directions[cell].get(input_pin) == "input":
                stack.append(input_net)

    # MODULE
    wire_names = {}
    for net in sorted(sources):
        kind, source, pin = sources[net]
        if kind == "constant":
            name = f"constant_{source}"
        else:
            name = re.sub(r"\W+", "_", source.split("$")[0]).strip("_")
            if pin:
                name += "_" + pin.lower()
        wire_names[net] = name
    for register, _, net in targets:
        wire_names[net] = "next_" + re.sub(r"\W", "_", register.split(".")[-1]).strip("_")
    inner = 0
    for name in cone:
        for pin, net in instances[name]["pins"].items():
            if net not in wire_names:
                wire_names[net] = f"inner_{inner}"
                inner += 1
    constants = [net for net in sorted(sources) if sources[net][0] == "constant"]
    inputs = [wire_names[net] for net in sorted(sources) if net not in constants]
    outputs = [wire_names[net] for _, _, net in targets]
    lines = [f"module {args.module} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    internal = sorted(set(wire_names.values()) - set(inputs) - set(outputs))
    lines += [f"  wire {name};" for name in internal]
    lines += [f"  assign {wire_names[net]} = {net};" for net in constants]
    # Each cell becomes its Liberty function, so that the cone can be mapped to any cell list.
    for name in sorted(cone):
        instance = instances[name]
        cell = instance["cell"]
        connections = {pin: wire_names[net] for pin, net in instance["pins"].items()}
        for pin, net in instance["pins"].items():
            if directions[cell].get(pin) != "output":
                continue
            function = functions.get(cell, {}).get(pin)
            if function is None:
                sys.exit(f"{cell}/{pin} has no function ({name})")
            lines.append(f"  assign {wire_names[net]} = {verilog_expression(function, connections)};"
                         f"  // {cell}")
    lines.append("endmodule")
    Path(args.verilog).write_text("\n".join(lines) + "\n")

    with open(args.sources, "w") as table:
        table.write("input\tkind\tsource\tpin\n")
        for net in sorted(sources):
            kind, source, pin = sources[net]
            table.write(f"{wire_names[net]}\t{kind}\t{source}\t{pin}\n")
        for register, name, net in targets:
            table.write(f"{wire_names[net]}\toutput\t{register}\tD\n")
    print(f"cone of {', '.join(args.register)}: {len(cone)} cells, {len(sources)} sources")


if __name__ == "__main__":
    main()
