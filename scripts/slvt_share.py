#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

VERDICT = "SLVT SHARE"


def fail(message):
    print(f"{VERDICT} FAIL: {message}")
    sys.exit(1)


def lef_classes(paths):
    classes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", Path(path).read_text(), re.M | re.S):
            kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", body, re.M)
            if kind:
                classes[name] = kind.group(1)
    return classes


def components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    statements = [statement.split() for statement in section.group(2).split(";") if statement.strip()]
    for words in statements:
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"unreadable component: {' '.join(words)[:120]}")
    if len(statements) != int(section.group(1)):
        raise ValueError(f"COMPONENTS announces {section.group(1)} but holds {len(statements)}")
    return Counter(words[2] for words in statements)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("lefs", nargs="+", help="LEF views of every master in the DEF")
    arguments = parser.parse_args()
    started = time.time()
    try:
        classes = lef_classes(arguments.lefs)
        masters = components(arguments.def_file)
    except (OSError, ValueError) as error:
        fail(f"cannot count: {error}")
    unknown = sorted(master for master in masters if master not in classes)
    if unknown:
        fail(f"no LEF class for {len(unknown)} masters, such as {unknown[0]}")

    # The population is sign-off's placed_cells: every standard cell but fill, decap and tap cells, which
    # this kit's LEFs class as CORE SPACER and CORE WELLTAP. The macros (BLOCK) are left out too.
    left_out = Counter()
    counted = Counter()
    for master, count in masters.items():
        if classes[master] in ("CORE SPACER", "CORE WELLTAP") or classes[master].startswith("BLOCK"):
            left_out["BLOCK" if classes[master].startswith("BLOCK") else classes[master]] += count
        else:
            counted[master] = count
    cells = sum(counted.values())
    if not cells:
        fail(f"no cells in {arguments.def_file}")
    slvt = sum(count for master, count in counted.items() if master.endswith("_SL"))
    share = 100.0 * slvt / cells
    summary = (f"{slvt} of {cells} standard cells are SLVT ({share:.2f}%), limit {arguments.limit_pct:g}%; "
               f"{left_out['BLOCK']} macros, {left_out['CORE WELLTAP']} taps and {left_out['CORE SPACER']} fill "
               f"and decap cells left out; {arguments.def_file}, {time.time() - started:.0f} s")
    if share > arguments.limit_pct:
        fail(summary)
    print(f"{VERDICT} PASS: {summary}")


if __name__ == "__main__":
    main()
