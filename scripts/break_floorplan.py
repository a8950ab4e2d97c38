#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
# A copy with bank 1 turned to R0 and raw_valid moved to the east edge
text = open(source).read()
width = int(re.search(r"^DIEAREA \( \d+ \d+ \) \( (\d+) \d+ \)", text, re.M).group(1))

text, turned = re.subn(r"(- \S*u_line_buffer\.u_bank1\.u_macro fakeram_256x128 \+ FIXED \( \d+ \d+ \)) FS ;",
                       r"\1 N ;", text)
pin = re.search(r"^    - raw_valid \+ NET raw_valid .*?;", text, re.M | re.S)
moved = re.sub(r"\+ (FIXED|PLACED) \( (\d+) (\d+) \)",
               lambda place: f"+ {place.group(1)} ( {width - int(place.group(2))} {place.group(3)} )", pin.group(0))
text = text.replace(pin.group(0), moved)
if turned != 1 or moved == pin.group(0):
    sys.exit("the placed DEF does not have the expected bank 1 or raw_valid pin")
open(target, "w").write(text)
