#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path


def stop(message):
    sys.exit(f"break_copy: {message}")


def verilog_name(name):
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else f"\\{plain} "


# NETLIST
def swap_scan_inputs(source, target):
    text = Path(source).read_text()
    if text.count("(scan_in[0])") != 1 or text.count("(scan_in[1])") != 1:
        stop("the netlist does not connect scan_in[0] and scan_in[1] once each")
    text = text.replace("(scan_in[0])", "(SWAPPED)").replace("(scan_in[1])", "(scan_in[0])")
    Path(target).write_text(text.replace("(SWAPPED)", "(scan_in[1])"))


def cut_chain(source, listing, target, chain=5):
    # The scan input of a flop in the middle of the chain is tied low.
    flops = [line.split("\t")[2].strip() for line in open(listing) if line.split("\t")[0] == str(chain)]
    if len(flops) < 3:
        stop(f"chain {chain} is not in {listing}")
    name = verilog_name(flops[len(flops) // 2])
    text = Path(source).read_text()
    found = re.search(r"\n *SDF\w+ " + re.escape(name) + r" *\(", text)
    if not found:
        stop(f"no scan flop {name} in {source}")
    at = found.start()
    end = text.find(";", at)
    instance, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[at:end])
    if count != 1:
        stop(f"instance {name} has no SI pin")
    Path(target).write_text(text[:at] + instance + text[end:])


# RTL
def drop_reset(source, target):
    # The output register's rgb_valid keeps its value in reset instead of clearing.
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    path = Path(target) / "ldc_output.sv"
    text = path.read_text()
    if text.count("rgb_valid <= 1'b0;") != 1:
        stop(f"{path} does not clear rgb_valid exactly once")
    path.write_text(text.replace("rgb_valid <= 1'b0;", "rgb_valid <= rgb_valid;"))


# DEF
def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        stop(f"the DEF has no {name} section")
    return match


def reserved_track(text, index):
    tracks = re.search(r"^TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER M7 ;", text, re.M)
    if not tracks:
        stop("the DEF has no vertical M7 tracks")
    return int(tracks.group(1)) + 3 * index * int(tracks.group(2))


def slvt_cells(source, target, share=0.30):
    # Logic cells are turned to their SLVT twins, first to last, until the share is reached.
    text = Path(source).read_text()
    components = section(text, "COMPONENTS")
    lines = components.group(2).splitlines(keepends=True)
    cells = [index for index, line in enumerate(lines) if re.match(r"\s*- \S+ \S+_ASAP7_75t_[LR] ", line)
             and not re.match(r"\s*- \S+ (TAPCELL|FILLER|DECAP)", line)]
    wanted = int(share * len(lines))
    if len(cells) < wanted:
        stop("too few LVT cells to reach the share")
    for index in cells[:wanted]:
        lines[index] = re.sub(r"(_ASAP7_75t_)[LR] ", r"\1SL ", lines[index], count=1)
    Path(target).write_text(text[:components.start(2)] + "".join(lines) + text[components.end(2):])


def m7_wire(source, target):
    # A signal net gets an M7 wire along a reserved track.
    text = Path(source).read_text()
    nets = section(text, "NETS")
    first = re.search(r"^    - .*?;\n", nets.group(2), re.M | re.S)
    x = reserved_track(text, 300)
    statement = first.group(0)
    route = f"NEW M7 ( {x} 20000 ) ( * 30000 )" if "+ ROUTED" in statement else f"+ ROUTED M7 ( {x} 20000 ) ( * 30000 )"
    changed = statement[:-2].rstrip() + f"\n      {route} ;\n"
    at = nets.start(2) + first.start()
    Path(target).write_text(text[:at] + changed + text[at + len(statement):])


def m7_via(source, target):
    # A supply net gets an M6 to M7 via centred on a reserved track.
    text = Path(source).read_text()
    via = re.search(r"^    - (\S+) \+ VIARULE M7_M6 ", text, re.M)
    special = section(text, "SPECIALNETS")
    first = re.search(r"^    - .*?;\n", special.group(2), re.M | re.S)
    if not via or not first:
        stop("the DEF has no M6 to M7 via or no special net")
    x = reserved_track(text, 500)
    statement = first.group(0)
    changed = statement[:-2].rstrip() + f"\n      NEW M6 0 + SHAPE STRIPE ( {x} 50000 ) {via.group(1)} ;\n"
    at = special.start(2) + first.start()
    Path(target).write_text(text[:at] + changed + text[at + len(statement):])


def m7_abstract(source, target):
    # An abstract of the die with one M7 obstruction across a reserved track.
    text = Path(source).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    die = [int(value) for value in die.groups()]
    x = (reserved_track(text, 700) - die[0]) / units
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    Path(target).write_text(
        "VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\nMACRO ldc\n  CLASS BLOCK ;\n"
        f"  ORIGIN 0 0 ;\n  SIZE {width} BY {height} ;\n  OBS\n    LAYER M7 ;\n"
        f"      RECT {x - 0.010:.3f} 10.000 {x + 0.010:.3f} 20.000 ;\n  END\nEND ldc\n\nEND LIBRARY\n")


def swap_pins(source, target, first="raw_valid", second="raw_ready"):
    # Two pins of one edge trade places, so that the edge keeps its pins but loses their order.
    text = Path(source).read_text()
    places = {}
    for name in (first, second):
        pin = re.search(rf"^    - {re.escape(name)} \+ NET .*?;\n", text, re.M | re.S)
        if not pin:
            stop(f"no pin {name}")
        place = re.search(r"\+ (FIXED|PLACED) \( -?\d+ -?\d+ \) \w+", pin.group(0))
        places[name] = (pin, place)
    (pin_a, place_a), (pin_b, place_b) = places[first], places[second]
    new_a = pin_a.group(0).replace(place_a.group(0), place_b.group(0))
    new_b = pin_b.group(0).replace(place_b.group(0), place_a.group(0))
    if new_a == pin_a.group(0):
        stop(f"{first} and {second} are placed alike")
    text = text.replace(pin_a.group(0), "\0A").replace(pin_b.group(0), "\0B")
    Path(target).write_text(text.replace("\0A", new_a).replace("\0B", new_b))


def drop_spares(source, target, role="xor2"):
    # Every spare of one role leaves the layout, and its pins leave their nets.
    text = Path(source).read_text()
    components = section(text, "COMPONENTS")
    instance = rf"spare_g\d{{3}}_{role}"
    body, count = re.subn(rf"^\s*- {instance} .*?;\n", "", components.group(2), flags=re.M | re.S)
    if not count:
        stop(f"no spare_g*_{role} instance in the DEF")
    total = int(components.group(1)) - count
    text = text[:components.start()] + f"COMPONENTS {total} ;\n" + body + text[components.end(2):]
    nets = section(text, "NETS")
    body = re.sub(rf"\(\s*{instance}\s+\S+\s*\)\s*", "", nets.group(2))
    Path(target).write_text(text[:nets.start(2)] + body + text[nets.end(2):])


class Nets:
    # The NETS section of a DEF, edited pin by pin. Wiring is left as it is.
    def __init__(self, text):
        found = section(text, "NETS")
        self.before = text[:found.start()]
        self.count = int(found.group(1))
        self.body = found.group(2)
        self.after = text[found.end(2):]

    def text(self):
        return f"{self.before}NETS {self.count} ;\n{self.body}{self.after}"

    def net_of(self, instance, pin):
        at = self.body.find(f"( {instance} {pin} )")
        if at < 0:
            return None
        start = self.body.rfind("\n    - ", 0, at) + 1
        return self.body[start:at].split(None, 2)[1]

    def take(self, instance, pin):
        reference = f"( {instance} {pin} )"
        if self.body.count(reference) != 1:
            stop(f"{instance} {pin} is on {self.body.count(reference)} nets")
        net = self.net_of(instance, pin)
        self.body = self.body.replace(reference + " ", "").replace(reference, "")
        return net

    def put(self, instance, pin, net):
        head = f"    - {net} "
        if self.body.startswith(head):
            at = len(head)
        else:
            at = self.body.find("\n" + head)
            if at < 0:
                stop(f"no net {net}")
            at += 1 + len(head)
        self.body = self.body[:at] + f"( {instance} {pin} ) " + self.body[at:]

    def move(self, instance, pin, net):
        self.take(instance, pin)
        self.put(instance, pin, net)

    def add(self, net, pins):
        if f"\n    - {net} " in "\n" + self.body:
            stop(f"a net {net} exists already")
        self.body += f"    - {net} {' '.join(f'( {instance} {pin} )' for instance, pin in pins)} + USE SIGNAL ;\n"
        self.count += 1


def placements(text):
    found = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         section(text, "COMPONENTS").group(2), re.M):
        found[name] = (master, int(x), int(y))
    return found


def use_spares(source, target, role="xor2", share=1 / 3):
    # Every spare of one role in the west third of the die drives a net of its own, as if an ECO had
    # taken it.
    text = Path(source).read_text()
    die = re.search(r"^DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \) ;", text, re.M)
    edge = int(die.group(1)) + share * (int(die.group(2)) - int(die.group(1)))
    chosen = sorted(name for name, (_, x, _) in placements(text).items()
                    if re.fullmatch(rf"spare_g\d{{3}}_{role}", name) and x < edge)
    if not chosen:
        stop(f"no spare_g*_{role} in the west third of the die")
    nets = Nets(text)
    for name in chosen:
        if nets.net_of(name, "Y"):
            stop(f"{name} drives a net already")
        nets.add(f"{name}_y", [(name, "Y")])
    Path(target).write_text(nets.text())
    print(f"break_copy: {len(chosen)} {role} spares west of x {edge:.0f} drive a net, {chosen[0]} to {chosen[-1]}")


def splice_spare(source, target, listing, use, enable=True, chain=0):
    # The spare flop nearest the middle of the chain goes in ahead of a flop there: SI from that flop's
    # scan path, QN to its SI, SE on its enable and CLK on its clock net. With use, D also leaves the tie
    # net for the flop's own D net, and without enable SE stays tied. The chain record beside the listing
    # is written again next to the target, one flop and one inversion longer.
    flops = [line.rstrip("\n").split("\t")[2] for line in open(listing) if line.split("\t")[0] == str(chain)]
    if len(flops) < 3:
        stop(f"chain {chain} is not in {listing}")
    middle = len(flops) // 2
    while middle < len(flops) - 1 and re.search(r"\.stage[12]", flops[middle - 1] + flops[middle]):
        middle += 1
    neighbour = flops[middle]
    text = Path(source).read_text()
    placed = placements(text)
    if neighbour not in placed:
        stop(f"no placed flop {neighbour}")
    _, x, y = placed[neighbour]
    spares = [name for name in placed if re.fullmatch(r"spare_g\d{3}_flop", name)]
    if not spares:
        stop("no spare flop in the DEF")
    spare = min(spares, key=lambda name: abs(placed[name][1] - x) + abs(placed[name][2] - y))
    tie = spare[:len("spare_g000")] + "_lo"

    nets = Nets(text)
    for pin in ("SI", "SE", "D"):
        if nets.net_of(spare, pin) != tie:
            stop(f"{spare} {pin} is not on {tie}")
    nets.move(spare, "SI", nets.take(neighbour, "SI"))
    nets.add(f"{spare}_qn", [(spare, "QN"), (neighbour, "SI")])
    if enable:
        nets.move(spare, "SE", nets.net_of(neighbour, "SE"))
    nets.move(spare, "CLK", nets.net_of(neighbour, "CLK"))
    if use:
        nets.move(spare, "D", nets.net_of(neighbour, "D"))
    Path(target).write_text(nets.text())

    record = Path(listing).with_name("scan_chains.tsv")
    lines = record.read_text().splitlines()
    for index, line in enumerate(lines[1:], 1):
        fields = line.split("\t")
        if fields[0] == str(chain):
            fields[2] = str(int(fields[2]) + 1)
            fields[3] = str(int(fields[3]) + 1)
            lines[index] = "\t".join(fields)
    Path(target).with_name("scan_chains.tsv").write_text("\n".join(lines) + "\n")
    state = "used" if use else "unused"
    print(f"break_copy: {state} {spare} spliced into chain {chain} ahead of {neighbour}"
          f"{'' if enable else ', SE left tied'}")


# SDC
def rename_port(source, target, name="raw_valid"):
    # One port of the constraints takes a name that the netlist does not have.
    text = Path(source).read_text()
    braced = "{" + name + "}"
    if braced not in text:
        stop(f"{source} does not name the port {name}")
    Path(target).write_text(text.replace(braced, "{renamed_" + name + "}"))


def edge_gds(source, target, layer=30, datatype=0):
    # One M3 wire 0.05 um past the south edge of the die.
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    index = layout.layer(layer, datatype)
    top.shapes(index).insert(kdb.DBox(10.0, -0.05, 10.018, 0.5))
    layout.write(target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["swap-scan-in", "cut-chain", "drop-reset", "slvt", "m7-wire", "m7-via",
                                         "m7-abstract", "swap-pins", "drop-spares", "use-spares", "splice-spare",
                                         "splice-used-spare", "use-spare-tied-enable", "rename-port", "edge-gds"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--chains", help="chain listing, for cut-chain and the splice modes")
    arguments = parser.parse_args()
    Path(arguments.target).parent.mkdir(parents=True, exist_ok=True)
    if arguments.kind == "swap-scan-in":
        swap_scan_inputs(arguments.source, arguments.target)
    elif arguments.kind == "cut-chain":
        if not arguments.chains:
            stop("cut-chain needs --chains")
        cut_chain(arguments.source, arguments.chains, arguments.target)
    elif arguments.kind == "drop-reset":
        drop_reset(arguments.source, arguments.target)
    elif arguments.kind == "slvt":
        slvt_cells(arguments.source, arguments.target)
    elif arguments.kind == "m7-wire":
        m7_wire(arguments.source, arguments.target)
    elif arguments.kind == "m7-via":
        m7_via(arguments.source, arguments.target)
    elif arguments.kind == "m7-abstract":
        m7_abstract(arguments.source, arguments.target)
    elif arguments.kind == "swap-pins":
        swap_pins(arguments.source, arguments.target)
    elif arguments.kind == "drop-spares":
        drop_spares(arguments.source, arguments.target)
    elif arguments.kind == "use-spares":
        use_spares(arguments.source, arguments.target)
    elif arguments.kind in ("splice-spare", "splice-used-spare", "use-spare-tied-enable"):
        if not arguments.chains:
            stop(f"{arguments.kind} needs --chains")
        splice_spare(arguments.source, arguments.target, arguments.chains, use=arguments.kind != "splice-spare",
                     enable=arguments.kind != "use-spare-tied-enable")
    elif arguments.kind == "edge-gds":
        edge_gds(arguments.source, arguments.target)
    else:
        rename_port(arguments.source, arguments.target)


if __name__ == "__main__":
    main()
