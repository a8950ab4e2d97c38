#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def wiring(path):
    text = Path(path).read_text()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    for statement in section.split(";"):
        match = re.match(r"\s*- (\S+)", statement)
        if match:
            routed = statement.split("+ ROUTED", 1)
            nets[match.group(1).replace("\\", "")] = " ".join(routed[1].split()) if len(routed) > 1 else ""
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("--touched", required=True, help="nets whose pins the ECO changed, one a line")
parser.add_argument("start")
parser.add_argument("final")
args = parser.parse_args()

touched = {line.strip().replace("\\", "") for line in Path(args.touched).read_text().splitlines() if line.strip()}
start = wiring(args.start)
final = wiring(args.final)
changed = sorted(name for name in final if start.get(name) != final[name])
moved = [name for name in changed if name not in touched]
print(f"nets with new wiring: {len(changed)}; touched by the ECO: {len(set(changed) & touched)}; "
      f"moved by the router: {len(moved)}")
for name in moved:
    print(f"moved by the router: {name}")
