import os
import re
import sys
from collections import Counter, defaultdict, deque

import klayout.db as db
import klayout.lay as lay

# CLASSES
# A unit owns the instances under its hierarchy prefixes. The order is the legend's.
UNITS = [
    ("input", "input", 0x4E79A7, ["u_input"]),
    ("line_buffer", "line buffer", 0x17BECF, ["u_line_buffer"]),
    ("mesh", "mesh", 0x59A14F, ["u_mesh"]),
    ("patch_file", "patch file", 0xF28E2B, ["u_patch_file"]),
    ("resampler0", "resampler 0", 0xD62728, ["u_resampler0"]),
    ("resampler1", "resampler 1", 0xFF9DA7, ["u_resampler1"]),
    ("demosaic", "demosaic", 0x9467BD, ["u_demosaic"]),
    ("sharpen", "sharpening", 0xEDC948, ["u_sharpen"]),
    ("output", "output", 0x8C564B, ["u_output"]),
    ("ring", "ring and config", 0xBCBD22, ["u_ring_node", "u_config_sync"]),
]
PREFIX_UNIT = {prefix: key for key, _, _, prefixes in UNITS for prefix in prefixes}
NO_UNIT = "none"
TOP_LEVEL = "top"

MACRO_ROLES = [
    ("u_line_buffer.u_bank0.", "line-buffer\nbank 0"),
    ("u_line_buffer.u_bank1.", "line-buffer\nbank 1"),
    ("u_line_buffer.u_bank2.", "line-buffer\nbank 2"),
    ("u_line_buffer.u_bank3.", "line-buffer\nbank 3"),
    ("u_mesh.u_mesh_ram.", "mesh"),
    ("u_demosaic.u_row_store_lo.", "row store\nlow"),
    ("u_demosaic.u_row_store_hi.", "row store\nhigh"),
]

COLOURS = {key: colour for key, _, colour, _ in UNITS}
COLOURS.update({NO_UNIT: 0x6A6A6A, "macro": 0xDCDCDC, "core": 0xF4F2EC, "ink": 0x1E1E1E, "spare": 0xFF00FF,
                "used": 0x00A0FF,
                "margin": 0x5A5A5A, "row": 0xBEBEBE, "outline": 0x3C3C3C, "edge": 0xE00000, "frame": 0x1E1E1E})
HOLLOW = {"spare", "used", "row", "outline", "frame"}
FRAME_WIDTH = {"core": 2, "macro": 2, "spare": 3, "used": 3, "row": 1, "outline": 1, "frame": 1}

# Corner drawn at high zoom, its window's width and the white band that the window takes beyond the die (um)
INSET_CORNER = ("north", "west")
INSET_WIDTH = 2.4
INSET_BEYOND = 0.25

# Spare cells stand in groups of one row, named spare_g<group>_<role>.
SPARE = re.compile(r"^spare_g(\d+)_\w+$")

SYNTHESIZED = re.compile(r"^_\d+_$")
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "clk"}


def fail(message):
    sys.exit(f"floorplan picture: {message}")


# LEF AND DEF
def read_masters(paths):
    masters = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not kind or not size:
                fail(f"{path}: {name} has no CLASS or SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+) ;", pin_body)
                use = re.search(r"USE (\w+) ;", pin_body)
                pins[pin] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
            masters[name] = {"class": kind.group(1), "size": (float(size.group(1)), float(size.group(2))),
                             "pins": pins}
    return masters


def read_sites(paths):
    sites = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^SITE (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                fail(f"{path}: site {name} has no SIZE")
            sites[name] = (float(size.group(1)), float(size.group(2)))
    return sites


def def_section(text, name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not found:
        fail(f"the DEF has no {name} section")
    statements = [statement for statement in found.group(2).split(";") if statement.strip()]
    if len(statements) != int(found.group(1)):
        fail(f"{name} announces {found.group(1)} entries but holds {len(statements)}")
    return statements


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not design or not units or not die:
        fail(f"{path} has no DESIGN, UNITS or rectangular DIEAREA")

    rows = []
    for line in re.findall(r"^ROW\b.*$", text, re.M):
        row = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", line)
        if not row:
            fail(f"unreadable row: {line[:120]}")
        rows.append({"site": row.group(1), "x": int(row.group(2)), "y": int(row.group(3)), "orientation": row.group(4),
                     "count": (int(row.group(5)), int(row.group(6))), "step": (int(row.group(7)), int(row.group(8)))})
    if not rows:
        fail(f"{path} has no rows")

    components = {}
    for statement in def_section(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if len(words) < 3 or words[0] != "-" or not placed:
            fail(f"unplaced or unreadable component: {' '.join(words)[:120]}")
        components[words[1]] = {"master": words[2], "x": int(placed.group(1)), "y": int(placed.group(2)),
                                "orientation": placed.group(3)}

    nets = []
    routed = False
    for statement in def_section(text, "NETS"):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            fail(f"unreadable net: {head[:120]}")
        nets.append({"terminals": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head),
                     "clock": re.search(r"\+\s+USE\s+CLOCK", statement) is not None})
        routed = routed or re.search(r"\+\s+ROUTED", statement) is not None
    return {"design": design.group(1), "dbu": int(units.group(1)), "die": tuple(int(value) for value in die.groups()),
            "rows": rows, "components": components, "nets": nets, "routed": routed}


# CONNECTIVITY
class Netlist:
    def __init__(self, design, masters):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.ports = defaultdict(list)
        self.clock_nets = set()
        for net, record in enumerate(design["nets"]):
            if record["clock"]:
                self.clock_nets.add(net)
            for owner, pin in record["terminals"]:
                if owner == "PIN":
                    self.ports[net].append(pin)
                    continue
                master = masters[design["components"][owner]["master"]]
                direction, use = master["pins"].get(pin, ("INOUT", "SIGNAL"))
                if direction == "OUTPUT":
                    self.drivers[net].append(owner)
                    self.outputs[owner].append(net)
                elif direction == "INPUT":
                    self.loads[net].append((owner, pin))
                    self.inputs[owner].append(net)
                    if use == "CLOCK" or pin in CLOCK_PINS:
                        self.clock_nets.add(net)

    def is_buffer(self, name):
        return len(self.inputs[name]) == 1 and len(self.outputs[name]) == 1

    def far_loads(self, net, transparent):
        # Loads of a net, seen through the buffers among the transparent cells. Ports count as loads
        # of the pseudo cell PIN.
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            found.extend(("PIN", port) for port in self.ports[current])
            for owner, pin in self.loads[current]:
                if owner in transparent and self.is_buffer(owner):
                    pending.extend(self.outputs[owner])
                else:
                    found.append((owner, pin))
        return found

    def far_drivers(self, net, transparent):
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.drivers[net]
            if len(drivers) != 1 or drivers[0] not in transparent or not self.is_buffer(drivers[0]):
                return drivers
            net = self.inputs[drivers[0]][0]
        return []


# UNIT ASSIGNMENT
def majority(votes):
    return max(sorted(votes.items()), key=lambda item: item[1])[0]


def assign_units(components, masters, netlist):
    unit = {}
    reason = {}
    synthesized = set()
    added = set()
    for name, component in components.items():
        kind = masters[component["master"]]["class"]
        if kind == "CORE SPACER":
            unit[name], reason[name] = NO_UNIT, "fill"
        elif kind == "CORE WELLTAP":
            unit[name], reason[name] = NO_UNIT, "tap"
        elif "." in name:
            unit[name], reason[name] = PREFIX_UNIT.get(name.split(".", 1)[0], TOP_LEVEL), "named"
        elif "$_" in name:
            unit[name], reason[name] = TOP_LEVEL, "named"
        elif SYNTHESIZED.match(name):
            synthesized.add(name)
        else:
            added.add(name)

    # Synthesis leaves its gates without hierarchical names, so a gate takes the unit that most of its
    # loads belong to, seen through buffers that the layout added. Scan pins do not vote. Gates are
    # settled from the registers backwards.
    votes = {name: Counter() for name in synthesized}
    waiting = {name: set() for name in synthesized}
    followers = defaultdict(set)
    for name in synthesized:
        for net in netlist.outputs[name]:
            if net in netlist.clock_nets:
                continue
            for owner, pin in netlist.far_loads(net, added):
                if pin in SCAN_PINS or owner == name:
                    continue
                if owner in synthesized:
                    waiting[name].add(owner)
                    followers[owner].add(name)
                elif reason.get(owner) == "named":
                    votes[name][unit[owner]] += 1
    ready = deque(name for name in synthesized if not waiting[name])
    while ready:
        name = ready.popleft()
        if votes[name]:
            unit[name], reason[name] = majority(votes[name]), "loads"
        for follower in followers[name]:
            if name in unit:
                votes[follower][unit[name]] += 1
            waiting[follower].discard(name)
            if not waiting[follower]:
                ready.append(follower)
    looped = [name for name in synthesized if waiting[name]]
    if looped:
        fail(f"{len(looped)} gates sit on or behind a combinational loop, such as {looped[0]}")

    # A gate whose loads are only ports or scan pins takes the unit of its drivers.
    unsettled = [name for name in synthesized if name not in unit]
    while unsettled:
        settled = []
        for name in unsettled:
            votes = Counter(unit[owner] for net in netlist.inputs[name]
                            for owner in netlist.far_drivers(net, added) if unit.get(owner, NO_UNIT) != NO_UNIT)
            if votes:
                settled.append((name, majority(votes)))
        for name, chosen in settled:
            unit[name], reason[name] = chosen, "drivers"
        if not settled:
            break
        unsettled = [name for name in unsettled if name not in unit]
    for name in unsettled:
        unit[name], reason[name] = NO_UNIT, "unconnected"

    # A cell that the layout added takes a unit only when the logic at both ends of its nets belongs to
    # that one unit. Clock tree cells, buffers on scan paths and repeaters between units have none.
    for name in added:
        ends = set()
        clock = False
        scan = False
        for net in netlist.outputs[name]:
            clock = clock or net in netlist.clock_nets
            for owner, pin in netlist.far_loads(net, added):
                clock = clock or pin in CLOCK_PINS
                scan = scan or pin in SCAN_PINS or (owner == "PIN" and pin.startswith("scan_"))
                if owner not in added:
                    ends.add(unit.get(owner))
        for net in netlist.inputs[name]:
            ends.update(unit.get(owner) for owner in netlist.far_drivers(net, added) if owner not in added)
        ends.discard(None)
        if clock:
            unit[name], reason[name] = NO_UNIT, "clock tree"
        elif scan:
            unit[name], reason[name] = NO_UNIT, "scan path"
        elif len(ends) == 1 and not ends & {NO_UNIT, TOP_LEVEL}:
            unit[name], reason[name] = ends.pop(), "added within a unit"
        else:
            unit[name], reason[name] = NO_UNIT, "added between units"

    for name in unit:
        if unit[name] == TOP_LEVEL:
            unit[name], reason[name] = NO_UNIT, "top level"
    return unit, reason


# DRAWING
def footprint(component, master, dbu):
    width, height = (round(value * dbu) for value in master["size"])
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(component["x"], component["y"], component["x"] + width, component["y"] + height)


def row_box(row, site, dbu):
    width, height = (round(value * dbu) for value in site)
    if row["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(row["x"], row["y"], row["x"] + (row["count"][0] - 1) * row["step"][0] + width,
                  row["y"] + (row["count"][1] - 1) * row["step"][1] + height)


def ring(box, width):
    return db.Region(box) - db.Region(box.enlarged(-width, -width))


def text(string, height, dbu):
    # The stock font has capitals only, 0.7 um high at magnification 1.
    region = db.TextGenerator.default_generator().text(string.upper(), 1.0 / dbu, height / dbu / 0.7)
    return region.moved(-region.bbox().p1)


def wrap(words, width, height, dbu):
    lines = [""]
    for word in words.split():
        trial = f"{lines[-1]} {word}".strip()
        if lines[-1] and text(trial, height, dbu).bbox().width() > width:
            lines.append(word)
        else:
            lines[-1] = trial
    return lines


def main():
    design = read_def(os.environ["LDC_DEF"])
    masters = read_masters(os.environ["LDC_LEFS"].split())
    sites = read_sites(os.environ["LDC_LEFS"].split())
    image = os.environ["LDC_IMAGE"]
    components = design["components"]
    missing = sorted({component["master"] for component in components.values()} - set(masters))
    if missing:
        fail(f"no LEF view for {len(missing)} masters, such as {missing[0]}")
    netlist = Netlist(design, masters)
    unit, reason = assign_units(components, masters, netlist)

    # MACROS BY ROLE
    dbu = design["dbu"]
    macros = {}
    for name, component in components.items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            roles = [role for prefix, role in MACRO_ROLES if name.startswith(prefix)]
            if len(roles) != 1 or roles[0] in macros:
                fail(f"macro {name} has no role of its own")
            macros[roles[0]] = footprint(component, masters[component["master"]], dbu)
    absent = [role for _, role in MACRO_ROLES if role not in macros]
    if absent:
        fail(f"no macro for {', '.join(role.replace(chr(10), ' ') for role in absent)}")

    # SPARE GROUPS
    # A spare whose output drives a net is in use, and its group is outlined in another colour.
    spare_groups = defaultdict(db.Box)
    used_groups = set()
    for name, component in components.items():
        found = SPARE.match(name)
        if found:
            spare_groups[found.group(1)] += footprint(component, masters[component["master"]], dbu)
            if netlist.outputs[name] and not name.endswith("_tie"):
                used_groups.add(found.group(1))

    # SHARES
    counted = Counter()
    rules = Counter()
    for name, component in components.items():
        kind = masters[component["master"]]["class"]
        if not kind.startswith("BLOCK") and kind not in ("CORE SPACER", "CORE WELLTAP"):
            counted[unit[name]] += 1
            rules[reason[name]] += 1
    cells = sum(counted.values())
    share = {key: 100.0 * counted[key] / cells for key in COLOURS}
    print(f"{design['design']}: {cells} cells besides taps, fill and macros, "
          f"{sum(1 for rule in reason.values() if rule == 'tap')} taps")
    for key, label in [(key, label) for key, label, _, _ in UNITS] + [(NO_UNIT, "no unit")]:
        print(f"  {label:20s} {counted[key]:6d} {share[key]:5.1f}%")
    print("  by rule: " + ", ".join(f"{rule} {count}" for rule, count in rules.most_common()))

    # PAGE
    # The die fills the page left of a 440 pixel legend column, 1600 pixels in all.
    die = db.Box(*design["die"])
    page_width = 1600
    pixel = (die.width() / dbu) / (page_width - 440 - 3 * 12)

    def size(pixels):
        return round(pixels * pixel * dbu)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("floorplan")
    order = ["core", "margin", "row", NO_UNIT] + [key for key, _, _, _ in UNITS] + ["outline", "macro", "ink"]
    order += (["spare"] if spare_groups else []) + (["used"] if used_groups else []) + ["edge", "frame"]
    layer = {key: layout.layer(index + 1, 0) for index, key in enumerate(order)}

    # CELLS AND MACROS
    top.shapes(layer["core"]).insert(die)
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or reason[name] == "fill":
            continue
        top.shapes(layer[unit[name]]).insert(footprint(component, master, dbu))

    for role, box in macros.items():
        top.shapes(layer["macro"]).insert(box)
        lines = role.split("\n")
        height = size(17)
        across = box.width() if box.height() > box.width() else box.height()
        along = box.height() if box.height() > box.width() else box.width()
        longest = max(text(line, height, dbu).bbox().width() for line in lines)
        extent = height * (1 + 1.4 * (len(lines) - 1))
        scale = min(1.0, 0.9 * along / longest, 0.9 * across / extent)
        label = db.Region()
        for index, line in enumerate(lines):
            glyphs = text(line, scale * height, dbu)
            label += glyphs.moved(-glyphs.bbox().width() // 2, -round(index * 1.4 * scale * height))
        if box.height() > box.width():
            label.transform(db.Trans(db.Trans.R90))
        top.shapes(layer["ink"]).insert(label.moved(box.center() - label.bbox().center()))

    # A group is a few pixels high on the page, so its outline stands 5 pixels clear of its cells.
    for group, box in spare_groups.items():
        top.shapes(layer["used" if group in used_groups else "spare"]).insert(box.enlarged(size(5), size(5)))

    # TITLE
    stage = "routed" if design["routed"] else "placed"
    title = (f"{design['design']} placement of the {stage} layout, "
             f"die {die.width() / dbu:.2f} x {die.height() / dbu:.2f} um")
    top.shapes(layer["ink"]).insert(text(title, size(24), dbu).moved(die.left, die.top + size(18)))

    # LEGEND
    entries = [(key, label, f"{share[key]:.1f}%") for key, label, _, _ in UNITS]
    entries += [(NO_UNIT, "no unit", f"{share[NO_UNIT]:.1f}%"), ("macro", "SRAM macro", ""),
                ("core", "empty rows, fill", "")]
    entries += [("spare", "spare cell group", "")] if spare_groups else []
    entries += [("used", "group with spares in use", "")] if used_groups else []
    left = die.right + size(24)
    right = left + size(440 - 24 - 12)
    y = die.top - size(22)
    for key, label, figure in entries:
        top.shapes(layer[key]).insert(db.Box(left, y, left + size(22), y + size(22)))
        top.shapes(layer["ink"]).insert(text(label, size(19), dbu).moved(left + size(34), y + size(1)))
        if figure:
            glyphs = text(figure, size(19), dbu)
            top.shapes(layer["ink"]).insert(glyphs.moved(right - glyphs.bbox().width(), y + size(1)))
        y -= size(34)

    notes = (f"Shares are of {cells:,} cells, taps and fill left out. No unit: clock tree, taps, buffers on "
             "scan paths or between units, reset synchronizers and top-level flops. Fill is not drawn.")
    if spare_groups:
        notes += f" Unused spare cells have no unit. {len(spare_groups)} spare cell groups are outlined"
        notes += f", {len(used_groups)} of them with spares in use." if used_groups else "."
    y -= size(6)
    for line in wrap(notes, right - left, size(15), dbu):
        top.shapes(layer["ink"]).insert(text(line, size(15), dbu).moved(left, y))
        y -= size(25)

    # CORE EDGE
    unknown = sorted({row["site"] for row in design["rows"]} - set(sites))
    if unknown:
        fail(f"no LEF site {unknown[0]} for the rows")
    rows = [row_box(row, sites[row["site"]], dbu) for row in design["rows"]]
    core = db.Box()
    for box in rows:
        core += box
    margins = {"west": core.left - die.left, "south": core.bottom - die.bottom,
               "east": die.right - core.right, "north": die.top - core.top}
    print("core inset from the die by the rows: "
          + ", ".join(f"{side} {margin / dbu:.3f}" for side, margin in margins.items()) + " um")

    # CORNER INSET
    # The panel spans the legend column, and the window takes the panel's shape.
    vertical, horizontal = INSET_CORNER
    panel_height = size(180)
    magnification = (right - left) / (INSET_WIDTH * dbu)
    window_width = round(INSET_WIDTH * dbu)
    window_height = round(panel_height / magnification)
    beyond = round(INSET_BEYOND * dbu)
    window_left = die.left - beyond if horizontal == "west" else die.right + beyond - window_width
    window_bottom = die.bottom - beyond if vertical == "south" else die.top + beyond - window_height
    window = db.Box(window_left, window_bottom, window_left + window_width, window_bottom + window_height)

    y -= size(14)
    top.shapes(layer["ink"]).insert(text(f"{vertical}-{horizontal} corner", size(19), dbu).moved(left, y))
    panel = db.Box(left, y - size(12) - panel_height, right, y - size(12))
    zoom = db.ICplxTrans(magnification, 0, False, panel.left - window.left * magnification,
                         panel.bottom - window.bottom * magnification)

    top.shapes(layer["core"]).insert((die & window).transformed(zoom))
    top.shapes(layer["margin"]).insert(((db.Region(die) - db.Region(core)) & db.Region(window)).transformed(zoom))
    for box in rows:
        if box.overlaps(window):
            top.shapes(layer["row"]).insert((box & window).transformed(zoom))
    for name, component in components.items():
        master = masters[component["master"]]
        box = footprint(component, master, dbu)
        if not box.overlaps(window):
            continue
        box = (box & window).transformed(zoom)
        if master["class"].startswith("BLOCK"):
            top.shapes(layer["macro"]).insert(box)
            continue
        if reason[name] != "fill":
            top.shapes(layer[unit[name]]).insert(box)
        top.shapes(layer["outline"]).insert(box)
    # The die outline is drawn just outside the die and the core edge just inside the core, so both stay
    # visible where they coincide.
    die_outline = die.transformed(zoom).enlarged(size(2), size(2))
    top.shapes(layer["ink"]).insert(ring(die_outline, size(2)) & db.Region(panel))
    top.shapes(layer["edge"]).insert(ring(core.transformed(zoom), size(2)) & db.Region(panel))
    top.shapes(layer["frame"]).insert(panel)

    # MARGIN LABELS
    # Each label stands in the white band beyond the die, the one of the west or east side turned upright.
    band = round(beyond * magnification)
    label = text(f"{margins[vertical] / dbu:.3f} um", size(16), dbu)
    if horizontal == "west":
        label_left = panel.left + band + size(10)
    else:
        label_left = panel.right - band - size(10) - label.bbox().width()
    if vertical == "north":
        label_bottom = panel.top - (band + label.bbox().height()) // 2
    else:
        label_bottom = panel.bottom + (band - label.bbox().height()) // 2
    top.shapes(layer["ink"]).insert(label.moved(label_left, label_bottom))

    label = text(f"{margins[horizontal] / dbu:.3f} um", size(16), dbu).transformed(db.Trans(db.Trans.R90))
    label.move(-label.bbox().p1)
    if horizontal == "west":
        label_left = panel.left + (band - label.bbox().width()) // 2
    else:
        label_left = panel.right - (band + label.bbox().width()) // 2
    if vertical == "north":
        label_bottom = panel.top - band - size(10) - label.bbox().height()
    else:
        label_bottom = panel.bottom + band + size(10)
    top.shapes(layer["ink"]).insert(label.moved(label_left, label_bottom))

    # The window is a few pixels across on the main picture, so its red mark stands a little outside it.
    top.shapes(layer["edge"]).insert(ring(window.enlarged(size(3), size(3)), size(2)))
    caption = ("Die outline black, core edge (rows) red, margin hatched, fill outlined. "
               "The window is marked red on the plan.")
    y = panel.bottom - size(30)
    for line in wrap(caption, right - left, size(15), dbu):
        top.shapes(layer["ink"]).insert(text(line, size(15), dbu).moved(left, y))
        y -= size(25)

    # IMAGE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for key in order:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer[key]).layer}/0@1"
        properties.fill_color = COLOURS[key]
        properties.frame_color = COLOURS["ink"] if key in ("core", "macro") else COLOURS[key]
        properties.dither_pattern = 1 if key in HOLLOW else 5 if key == "margin" else 0
        properties.width = FRAME_WIDTH.get(key, 0)
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    bottom = min(die.bottom, y + size(25))
    target = db.DBox(die.left / dbu - 12 * pixel, bottom / dbu - 12 * pixel,
                     die.left / dbu + (page_width - 12) * pixel, die.top / dbu + 60 * pixel)
    page_height = round(target.height() / pixel)
    view.save_image_with_options(image, page_width, page_height, 0, 3, 0, target, False)
    print(f"wrote {image}, {page_width} x {page_height} pixels")


if __name__ == "__main__":
    main()
