#!/usr/bin/env python3
import argparse
import re
import sys

TOLERANCE_PS = 0.1
PORT_DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[0-9.]+)\s+(.*)$")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)\s")
MAX_DELAY = re.compile(r"^set_max_delay\s+(.*?)\s+(-?[0-9.]+)$")
NOTE = re.compile(r"^#\s+(\S+): [0-9.]+ ps \(early (-?[0-9.]+), late (-?[0-9.]+)\) at ")
PORTS = re.compile(r"\[get_ports \{?([^\]\}]+)\}?\]")
CLOCK_OF = re.compile(r"-clock \[get_clocks \{?([^\]\}]+)\}?\]")


def statements(path):
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in text.split("\n") if line.strip()]


def read_sdc(path, scale):
    """Clocks, max-delay bounds and port delays of one SDC, in ps."""
    clocks, bounds, delays, notes = {}, {}, {}, {}
    for line in statements(path):
        note = NOTE.match(line)
        if note:
            notes[note.group(1)] = (float(note.group(2)), float(note.group(3)))
            continue
        if line.startswith("#"):
            continue
        clock = CLOCK.match(line)
        if clock:
            clocks[clock.group(1)] = float(clock.group(2)) * scale
            continue
        bound = MAX_DELAY.match(line)
        if bound:
            target = re.sub(r"[{}]", "", bound.group(1))
            bounds[target] = float(bound.group(2)) * scale
            continue
        delay = PORT_DELAY.match(line)
        if delay:
            direction, value, options = delay.group(1), float(delay.group(2)) * scale, delay.group(3)
            ports = PORTS.findall(options)
            clock_name = CLOCK_OF.search(options)
            if len(ports) != 1 or not clock_name:
                sys.exit(f"HANDOFF GRADE FAIL: unparsed port delay in {path}: {line}")
            sides = [side for side in ("min", "max") if f"-{side}" in options.split()] or ["min", "max"]
            for port in ports[0].split():
                for side in sides:
                    delays[(direction, port, clock_name.group(1), side)] = (value, "-reference_pin" in options)
    return clocks, bounds, delays, notes


def main():
    parser = argparse.ArgumentParser(description="Compare a hand-off SDC with its grade and with sign-off's constraints.")
    parser.add_argument("--period-ps", type=float, required=True, help="the grade's core period")
    parser.add_argument("--mode", choices=["func", "shift"], required=True)
    parser.add_argument("--signoff-sdc", required=True, help="the constraints as sign-off read them, in ns")
    parser.add_argument("handoff")
    arguments = parser.parse_args()

    failures = []
    clocks, bounds, delays, notes = read_sdc(arguments.handoff, 1.0)
    read_clocks, read_bounds, read_delays, _ = read_sdc(arguments.signoff_sdc, 1000.0)
    if not read_clocks or not read_delays:
        sys.exit(f"HANDOFF GRADE FAIL: no clocks or port delays in {arguments.signoff_sdc}")

    def differs(first, second):
        return abs(first - second) > TOLERANCE_PS

    # GRADE
    period = arguments.period_ps
    if arguments.mode == "func":
        if "clk" not in clocks or differs(clocks["clk"], period):
            failures.append(f"clk period {clocks.get('clk')} ps, grade {period:g} ps")
        for target in ("-ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]",
                       "-ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]",
                       "-ignore_clock_latency -from [get_ports rst_n]"):
            if target not in bounds or differs(bounds[target], period):
                failures.append(f"bound {target} is {bounds.get(target)} ps, grade {period:g} ps")

    # AGAINST SIGN-OFF
    for name, value in read_clocks.items():
        if name not in clocks or differs(clocks[name], value):
            failures.append(f"clock {name}: {clocks.get(name)} ps, sign-off read {value:g} ps")
    for target, value in read_bounds.items():
        if target not in bounds or differs(bounds[target], value):
            failures.append(f"bound {target}: {bounds.get(target)} ps, sign-off read {value:g} ps")
    for key in sorted(set(delays) | set(read_delays)):
        direction, port, clock_name, side = key
        if key not in read_delays:
            failures.append(f"{direction} delay {side} on {port} is not in sign-off's constraints")
            continue
        if key not in delays:
            failures.append(f"{direction} delay {side} on {port} is missing")
            continue
        budget, referenced = read_delays[key]
        value, _ = delays[key]
        if referenced:
            if clock_name not in notes:
                failures.append(f"no clock arrival noted for {clock_name}")
                continue
            early, late = notes[clock_name]
            arrival = late if side == "max" else early
            value = value - arrival if direction == "input" else value + arrival
        if differs(value, budget):
            failures.append(f"{direction} delay {side} on {port}: budget {value:.1f} ps, sign-off read {budget:.1f} ps")

    name = arguments.handoff.split("/")[-1]
    if failures:
        for failure in failures[:20]:
            print(f"FAIL {name}: {failure}")
        if len(failures) > 20:
            print(f"FAIL and {len(failures) - 20} more")
        print(f"HANDOFF GRADE FAIL: {len(failures)} faults in {name}")
        sys.exit(1)
    print(f"HANDOFF GRADE PASS: {name} at {period:g} ps, {len(clocks)} clocks, {len(bounds)} bounds and "
          f"{len(delays)} port delays equal to sign-off's")


if __name__ == "__main__":
    main()
