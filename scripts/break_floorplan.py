#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
# A copy with bank 1 turned to R0, raw_valid moved to the east edge and raw_sos put on M5
text = open(source).read()
width = int(re.search(r"^DIEAREA \( \d+ \d+ \) \( (\d+) \d+ \)", text, re.M).group(1))

text, turned = re.subn(r"(- \S*u_line_buffer\.u_bank1\.u_macro fakeram_256x128 \+ FIXED \( \d+ \d+ \)) FS ;",
                       r"\1 N ;", text)
pin = re.search(r"^    - raw_valid \+ NET raw_valid .*?;", text, re.M | re.S)
moved = re.sub(r"\+ (FIXED|PLACED) \( (\d+) (\d+) \)",
               lambda place: f"+ {place.group(1)} ( {width - int(place.group(2))} {place.group(3)} )", pin.group(0))
text = text.replace(pin.group(0), moved)
layer_pin = re.search(r"^    - raw_sos \+ NET raw_sos .*?;", text, re.M | re.S)
relayered = layer_pin.group(0).replace("+ LAYER M4 ", "+ LAYER M5 ")
text = text.replace(layer_pin.group(0), relayered)
if turned != 1 or moved == pin.group(0) or relayered == layer_pin.group(0):
    sys.exit("the placed DEF does not have the expected bank 1, raw_valid pin or raw_sos pin")
open(target, "w").write(text)
