#!/usr/bin/env python3
import argparse
import re
import sys
import time

VERDICT = "M7 RESERVATION"
LAYER = "M7"

# DEF orientations as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FW": (0, -1, -1, 0), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0),
}


class Unreadable(Exception):
    pass


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def transform(rect, orientation, x, y):
    a, b, c, d = ORIENTATIONS[orientation]
    x1, y1, x2, y2 = rect
    return box(a * x1 + b * y1 + x, c * x1 + d * y1 + y, a * x2 + b * y2 + x, c * x2 + d * y2 + y)


def without_masks(words):
    # MASK, OPC and their values say nothing about where a shape is.
    kept = []
    skip = 0
    for index, word in enumerate(words):
        if skip:
            skip -= 1
        elif word == "+" and index + 1 < len(words) and words[index + 1] in ("MASK", "OPC"):
            skip = 2 if words[index + 1] == "MASK" else 1
        elif word == "MASK":
            skip = 1
        else:
            kept.append(word)
    return kept


# TECHNOLOGY LEF
def read_technology(path):
    text = open(path).read()
    dbu = int(re.search(r"DATABASE MICRONS (\d+)", text).group(1))
    layer = re.search(rf"^LAYER {LAYER}\s*$(.*?)^END {LAYER}\s*$", text, re.M | re.S).group(1)
    value = {key: re.search(rf"^\s*{key} (\S+) ;", layer, re.M) for key in ("DIRECTION", "PITCH", "WIDTH", "OFFSET")}
    if value["DIRECTION"].group(1) != "VERTICAL":
        raise Unreadable(f"{LAYER} is not vertical in {path}")
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+\S+\s+((?:WIDTH\s+\S+\s+\S+\s*)+);", layer)
    rows = re.findall(r"WIDTH\s+(\S+)\s+(\S+)", table.group(1)) if table else []
    rows = rows or [("0", re.search(r"^\s*SPACING (\S+) ;", layer, re.M).group(1))]
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1\s*$", text, re.M | re.S):
        shapes = []
        for part in re.split(r"^\s*LAYER ", body, flags=re.M)[1:]:
            if part.split()[0] == LAYER:
                for numbers in re.findall(r"RECT\s+([-\d.\s]+);", part):
                    shapes.append(box(*(round(float(number) * dbu) for number in numbers.split())))
        vias[name] = shapes
    return {
        "dbu": dbu,
        "pitch": round(float(value["PITCH"].group(1)) * dbu),
        "width": round(float(value["WIDTH"].group(1)) * dbu),
        "offset": round(float(value["OFFSET"].group(1)) * dbu) if value["OFFSET"] else None,
        "spacing": [(round(float(width) * dbu), round(float(spacing) * dbu)) for width, spacing in rows],
        "vias": vias,
    }


def spacing_for(technology, width):
    return [spacing for threshold, spacing in technology["spacing"] if width >= threshold][-1]


# DEF
def generated_via(words):
    # A via of the DEF given by its rule's parameters: the layer's rectangle encloses the cut array.
    fields = {}
    for part in " ".join(words).split(" + ")[1:]:
        key, *values = part.split()
        fields[key] = values
    bottom, _, top = fields["LAYERS"]
    if LAYER not in (bottom, top):
        return []
    side = 0 if bottom == LAYER else 2
    cut_x, cut_y = map(int, fields["CUTSIZE"])
    space_x, space_y = map(int, fields["CUTSPACING"])
    enclosure = list(map(int, fields["ENCLOSURE"]))
    rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
    origin = list(map(int, fields.get("ORIGIN", ["0", "0"])))
    offset = list(map(int, fields.get("OFFSET", ["0"] * 4)))
    width = columns * cut_x + (columns - 1) * space_x + 2 * enclosure[side]
    height = rows * cut_y + (rows - 1) * space_y + 2 * enclosure[side + 1]
    x = origin[0] + offset[side] - width // 2
    y = origin[1] + offset[side + 1] - height // 2
    return [(x, y, x + width, y + height)]


def read_def(path, technology):
    design = {"shapes": [], "vias": dict(technology["vias"]), "rules": {}, "tracks": None, "die": None}
    shapes = design["shapes"]

    def add(kind, owner, rect):
        shapes.append((kind, owner, rect, min(rect[2] - rect[0], rect[3] - rect[1]), None))

    def add_via(kind, owner, name, x, y, orientation="N"):
        if name not in design["vias"]:
            raise Unreadable(f"{owner} uses the unknown via {name}")
        for rect in design["vias"][name]:
            add(kind, owner, transform(rect, orientation, x, y))

    def point(words, at, last):
        close = words.index(")", at)
        values = words[at + 1:close]
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        return (x, y, int(values[2]) if len(values) > 2 else None), close + 1

    def wiring(kind, owner, words, special, widths):
        at = 0
        last = None
        while at < len(words):
            word = words[at]
            if at == 0 or word == "NEW":
                at += word == "NEW"
                layer = words[at]
                width = int(words[at + 1]) if special else widths.get(layer, technology["width"])
                at += 2 if special else 1
                last = None
            elif word == "+":
                at += 3
            elif word in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                at += 1 if word == "TAPER" else 2
            elif word == "(":
                here, at = point(words, at, last)
                if last and layer == LAYER:
                    # A signal wire extends by half its width past each point and a special wire ends
                    # flush, as OpenROAD reads them, unless the point gives its own extension.
                    half = width // 2
                    default = 0 if special else half
                    starts = default if last[2] is None else last[2]
                    ends = default if here[2] is None else here[2]
                    (x1, y1, _), (x2, y2, _) = sorted((last, here), key=lambda end: end[:2])
                    first, second = (starts, ends) if (x1, y1) == last[:2] else (ends, starts)
                    if x1 == x2:
                        add(kind, owner, (x1 - half, y1 - first, x1 + half, y2 + second))
                    elif y1 == y2:
                        add(kind, owner, (x1 - first, y1 - half, x2 + second, y1 + half))
                    else:
                        raise Unreadable(f"{owner} has a diagonal wire")
                last = here
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = map(int, words[at + 2:at + 6])
                at += 7
                if layer == LAYER:
                    add(kind, owner, box(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            elif word == "VIRTUAL":
                last, at = point(words, at + 1, last)
            else:
                if last is None:
                    raise Unreadable(f"{owner}: via {word} before any point")
                at += 1
                orientation = "N"
                if at < len(words) and words[at] in ORIENTATIONS:
                    orientation = words[at]
                    at += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if at < len(words) and words[at] == "DO":
                    columns, rows, step_x, step_y = (int(words[at + offset]) for offset in (1, 3, 5, 6))
                    at += 7
                for column in range(columns):
                    for row in range(rows):
                        add_via(kind, owner, word, last[0] + column * step_x, last[1] + row * step_y, orientation)

    def net(words, special):
        # Attributes start at each '+', except the SHAPE and STYLE that belong to a special wire.
        owner = words[1]
        attributes = [[]]
        tokens = without_masks(words[2:])
        for index, word in enumerate(tokens):
            following = tokens[index + 1] if index + 1 < len(tokens) else None
            if word == "+" and not (special and following in ("SHAPE", "STYLE")):
                attributes.append([])
            else:
                attributes[-1].append(word)
        rules = [attribute[1] for attribute in attributes if attribute[:1] == ["NONDEFAULTRULE"]]
        if rules and rules[0] not in design["rules"]:
            raise Unreadable(f"net {owner} uses the unknown rule {rules[0]}")
        widths = design["rules"][rules[0]] if rules else {}
        kind = "special wire" if special else "signal wire"
        for keyword, *rest in filter(None, attributes):
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                wiring(kind, owner, rest[1:] if keyword == "SHIELD" else rest, special, widths)
            elif keyword == "RECT" and special and rest[0] == LAYER:
                add(kind, owner, box(*map(int, (rest[2], rest[3], rest[6], rest[7]))))
            elif keyword == "POLYGON" and special and rest[0] == LAYER:
                raise Unreadable(f"net {owner} has a polygon on {LAYER}, which this check does not read")
            elif keyword == "VIA" and special:
                orientation = rest[1] if rest[1] in ORIENTATIONS else "N"
                numbers = [int(word) for word in rest if re.fullmatch(r"-?\d+", word)]
                for at in range(0, len(numbers), 2):
                    add_via(kind, owner, rest[0], numbers[at], numbers[at + 1], orientation)

    def pin(words):
        name = words[1]
        ports = [[]]
        for attribute in " ".join(without_masks(words[2:])).split(" + ")[1:]:
            keyword, *rest = attribute.split()
            if keyword == "PORT":
                ports.append([])
            else:
                ports[-1].append((keyword, rest))
        for port in ports:
            places = [rest for keyword, rest in port if keyword in ("FIXED", "PLACED", "COVER")]
            geometry = [(keyword, rest) for keyword, rest in port if keyword in ("LAYER", "POLYGON", "VIA")]
            if not geometry:
                continue
            if not places:
                raise Unreadable(f"pin {name} has shapes but no placement")
            x, y, orientation = int(places[0][1]), int(places[0][2]), places[0][4]
            for keyword, rest in geometry:
                numbers = [int(word) for word in rest if re.fullmatch(r"-?\d+", word)]
                if keyword == "LAYER" and rest[0] == LAYER:
                    add("pin", name, transform(box(*numbers[-4:]), orientation, x, y))
                elif keyword == "POLYGON" and rest[0] == LAYER:
                    raise Unreadable(f"pin {name} has a polygon on {LAYER}, which this check does not read")
                elif keyword == "VIA":
                    via_x, via_y, _, _ = transform((numbers[0], numbers[1], numbers[0], numbers[1]), orientation, x, y)
                    add_via("pin", name, rest[0], via_x, via_y)

    def fill(words):
        words = without_masks(words)
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        if words[1:3] == ["LAYER", LAYER]:
            if "POLYGON" in words:
                raise Unreadable(f"a fill polygon on {LAYER}, which this check does not read")
            for at in range(0, len(numbers), 4):
                add("fill", "fill", box(*numbers[at:at + 4]))
        elif words[1] == "VIA":
            for at in range(0, len(numbers), 2):
                add_via("fill", "fill", words[2], numbers[at], numbers[at + 1])

    # Statements end at ';'. An END line joins the statement after it and closes its section.
    readers = {"PINS": pin, "SPECIALNETS": lambda words: net(words, True), "NETS": lambda words: net(words, False),
               "FILLS": fill}
    section = None
    announced = seen = 0
    for statement in re.split(r"\s;(?=\s)", open(path).read()):
        words = statement.split()
        while words[:1] == ["END"] and len(words) > 1:
            if words[1] != section and words[1] != "DESIGN":
                raise Unreadable(f"END {words[1]} inside {section}")
            if announced is not None and seen != announced:
                raise Unreadable(f"{section} announces {announced} statements but holds {seen}")
            section = None
            words = words[2:]
        if not words:
            continue
        if section == "PROPERTYDEFINITIONS":
            continue
        if section is not None:
            if words[0] != "-":
                raise Unreadable(f"{section}: unreadable statement {' '.join(words)[:80]}")
            seen += 1
            if section == "VIAS":
                design["vias"][words[1]] = generated_via(words) if "VIARULE" in words else [
                    box(*map(int, (words[at + 3], words[at + 4], words[at + 7], words[at + 8])))
                    for at, word in enumerate(words) if word == "RECT" and words[at + 1] == LAYER]
            elif section == "NONDEFAULTRULES":
                design["rules"][words[1]] = {words[at + 1]: int(words[at + 3]) for at, word in enumerate(words)
                                             if word == "LAYER" and words[at - 1] == "+"}
            elif section in readers:
                readers[section](words)
        elif words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                raise Unreadable("the die is not a rectangle")
            design["die"] = box(*numbers)
        elif words[0] == "TRACKS" and words[1] == "X" and LAYER in words[words.index("LAYER") + 1:]:
            design["tracks"] = (int(words[2]), int(words[words.index("DO") + 1]), int(words[words.index("STEP") + 1]))
        elif len(words) == 2 and re.fullmatch(r"\d+", words[1]):
            section, announced, seen = words[0], int(words[1]), 0
        elif words[0] == "PROPERTYDEFINITIONS":
            section, announced = words[0], None
    if design["die"] is None or design["tracks"] is None or "dbu" not in design:
        raise Unreadable(f"{path} lacks its units, die or vertical {LAYER} tracks")
    return design


# ABSTRACT LEF
def read_abstract(path, dbu, technology):
    shapes = []
    size = None
    owner = layer = rule = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].replace(";", " ").split()
        numbers = [round(float(word) * dbu) for word in words if re.fullmatch(r"-?[\d.]+", word)]
        keyword = words[0] if words else None
        if keyword == "SIZE":
            size = (numbers[0], numbers[1])
        elif keyword == "ORIGIN" and any(numbers):
            raise Unreadable(f"{path} line {number}: an origin other than 0 0")
        elif keyword in ("PIN", "OBS"):
            owner, layer = (words[1] if keyword == "PIN" else "OBS"), None
        elif keyword == "LAYER":
            # An obstruction may state the width or the spacing by which the top's router judges it.
            layer = words[1]
            rule = next(((word, numbers[0]) for word in words if word in ("DESIGNRULEWIDTH", "SPACING")), None)
        elif keyword == "VIA" and owner:
            name = [word for word in words[1:] if not re.fullmatch(r"-?[\d.]+|MASK", word)][0]
            if name not in technology["vias"]:
                raise Unreadable(f"{path} line {number}: unknown via {name}")
            for rect in technology["vias"][name]:
                shapes.append((owner, transform(rect, "N", numbers[-2], numbers[-1]), None))
        elif keyword in ("RECT", "POLYGON", "PATH") and owner and layer == LAYER:
            if keyword == "PATH" or "ITERATE" in words or len(numbers) < 4:
                raise Unreadable(f"{path} line {number}: a shape on {LAYER} that this check does not read")
            numbers = numbers[len(numbers) % 2:]
            # A polygon is judged by its bounding box, which can only overstate it.
            shapes.append((owner, (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])),
                           rule))
    if size is None:
        raise Unreadable(f"{path} has no macro with a size")
    judged = []
    for owner, rect, rule in shapes:
        kind = "abstract obstruction" if owner == "OBS" else "abstract pin"
        width = rule[1] if rule and rule[0] == "DESIGNRULEWIDTH" else min(rect[2] - rect[0], rect[3] - rect[1])
        judged.append((kind, owner, rect, width, rule[1] if rule and rule[0] == "SPACING" else None))
    return size, judged


# RESERVED TRACKS
# Track k of the die is reserved when k mod 3 = 0, counting the first track at or right of the left edge as 0.
def reserved_tracks(design, technology):
    start, count, step = design["tracks"]
    die = design["die"]
    if step != technology["pitch"]:
        raise Unreadable(f"the DEF's {LAYER} track step {step} differs from the LEF pitch {technology['pitch']}")
    first = max(0, -((start - die[0]) // step))
    if technology["offset"] is not None and start + first * step - die[0] != technology["offset"]:
        raise Unreadable(f"the first {LAYER} track is not at the LEF offset from the die's left edge")
    return [start + k * step for k in range(first, count, 3) if start + k * step <= die[2]]


# A shape fails when it comes closer to a reserved track's wire than the layer's spacing for its width,
# which is the wider of the two in this kit's table.
def judge(shapes, tracks, technology, shift=0):
    half = technology["width"] // 2
    violations = []
    for kind, owner, rect, width, spacing in shapes:
        if spacing is None:
            spacing = spacing_for(technology, max(width, technology["width"]))
        clearance = half + spacing
        low = rect[0] + shift - clearance
        high = rect[2] + shift + clearance
        left, right = 0, len(tracks)
        while left < right:
            middle = (left + right) // 2
            left, right = (middle + 1, right) if tracks[middle] <= low else (left, middle)
        if left < len(tracks) and tracks[left] < high:
            on = rect[0] + shift < tracks[left] + half and rect[2] + shift > tracks[left] - half
            violations.append((kind, owner, rect, tracks[left], "on" if on else "beside"))
    return violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", help="abstract LEF of the block")
    arguments = parser.parse_args()
    started = time.time()
    try:
        technology = read_technology(arguments.tech_lef)
        design = read_def(arguments.def_file, technology)
        if design["dbu"] != technology["dbu"]:
            raise Unreadable("the DEF's units differ from the technology LEF's")
        tracks = reserved_tracks(design, technology)
        violations = judge(design["shapes"], tracks, technology)
        summary = f"{len(tracks)} reserved tracks, {len(design['shapes'])} {LAYER} shapes in {arguments.def_file}"
        if arguments.lef:
            size, abstract = read_abstract(arguments.lef, design["dbu"], technology)
            die = design["die"]
            if size != (die[2] - die[0], die[3] - die[1]):
                raise Unreadable(f"the abstract's size {size} differs from the DEF's die")
            # The abstract's origin is the die's lower left corner.
            violations += judge(abstract, tracks, technology, shift=die[0])
            summary += f" and {len(abstract)} in {arguments.lef}"
        else:
            summary += ", no abstract LEF given"
    except (Unreadable, OSError, ValueError, IndexError, KeyError, AttributeError) as error:
        print(f"{VERDICT} FAIL: cannot judge: {type(error).__name__}: {error}")
        sys.exit(1)

    for kind, owner, rect, track, where in violations[:10]:
        print(f"{kind} of {owner} at x {rect[0]}..{rect[2]} y {rect[1]}..{rect[3]} is {where} the track at x {track}")
    seconds = f"{time.time() - started:.0f} s"
    if violations:
        kinds = ", ".join(sorted({kind for kind, *_ in violations}))
        on = sum(where == "on" for *_, where in violations)
        print(f"{VERDICT} FAIL: {len(violations)} shapes on or within spacing of a reserved track ({kinds}), "
              f"{on} of them on it; {summary}, {seconds}")
        sys.exit(1)
    print(f"{VERDICT} PASS: no shape on or within spacing of {summary}, {seconds}")


if __name__ == "__main__":
    main()
