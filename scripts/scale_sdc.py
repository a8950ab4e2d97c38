#!/usr/bin/env python3
import argparse
import re
import sys

# SCALED LINES
# Only the core period and the bounds of one core period move with the clock. Port budgets, the ring
# clock, the shift-mode scan enable bounds, uncertainty and derates are absolute and stay. Each pattern
# must match exactly the given number of lines, so that an edit of the source constraints stops the
# derivation rather than leaving a bound at the old period.
SCALED = [
    (r"^create_clock -name clk -period (1000) ", 1),
    (r"^set_max_delay (1000) -ignore_clock_latency -from \[get_clocks ring_clk\] -to \[get_clocks clk\]$", 1),
    (r"^set_max_delay (1000) -ignore_clock_latency -from \[get_clocks clk\] -to \[get_clocks ring_clk\]$", 1),
    (r"^set_max_delay (1000) -ignore_clock_latency -from \[get_ports rst_n\]$", 1),
]


def main():
    parser = argparse.ArgumentParser(description="Derive the functional constraints at another core period.")
    parser.add_argument("--period", type=float, required=True, help="core period in ps")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        lines = source.read().split("\n")

    found = [0] * len(SCALED)
    period = f"{arguments.period:g}"
    for number, line in enumerate(lines):
        for index, (pattern, _) in enumerate(SCALED):
            match = re.match(pattern, line)
            if match:
                found[index] += 1
                lines[number] = line[:match.start(1)] + period + line[match.end(1):]

    missed = [pattern for (pattern, count), seen in zip(SCALED, found) if seen != count]
    if missed:
        for pattern in missed:
            print(f"scale_sdc: no single line matches {pattern}", file=sys.stderr)
        sys.exit(1)

    # Every other use of the old period is a budget that must be decided by hand.
    left = [line for line in lines if re.search(r"(^|\s)1000(\s|$)", line) and not line.lstrip().startswith("#")]
    if left:
        for line in left:
            print(f"scale_sdc: undecided 1000 ps in: {line}", file=sys.stderr)
        sys.exit(1)

    with open(arguments.target, "w") as target:
        target.write("\n".join(lines))
    print(f"{arguments.target}: core clock and {sum(found) - 1} one-period bounds at {period} ps")


if __name__ == "__main__":
    main()
