#!/usr/bin/env python3
"""Hold a placed level to the floorplan and scan targets of the specification."""

import argparse
import re
import sys
from collections import defaultdict

ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MX90", "FW": "MY90"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
# the gate that opens a bank's scan input in shift mode
SCAN_GATE = re.compile(r"^AND2\w*_ASAP7_75t_\w+$")
LAYER_NUMBER = re.compile(r"^M(\d+)$")


class Layout:
    """The parts of a DEF and its LEF views that the targets need."""

    def __init__(self, def_path, lef_paths):
        self.sizes = {}
        self.classes = {}
        for path in lef_paths:
            self._read_lef(path)
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self._read_def(def_path)

    def _read_lef(self, path):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and macro not in self.classes:
                    self.classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None

    def _read_def(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = [tuple(int(value) for value in row) for row in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]

        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
        for entry in components.split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not found:
                continue
            name, master, rest = found.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if place:
                x, y = int(place[2]) / self.units, int(place[3]) / self.units
                self.components[name] = (master, x, y, place[4])
            else:
                self.components[name] = (master, None, None, None)

        pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)[1]
        for entry in pins.split(";\n"):
            found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not found or "USE POWER" in entry or "USE GROUND" in entry:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            self.pins[found[1]] = (layer[1] if layer else None,
                                   (int(place[2]) / self.units, int(place[3]) / self.units) if place else None)

        blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
        if blockages:
            for entry in blockages[1].split(";"):
                if "PLACEMENT" in entry:
                    for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                        self.blockages.append(tuple(int(value) / self.units for value in box))

        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)[1]
        for entry in re.split(r";\s*\n", nets):
            found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not found:
                continue
            body = found[2].split("+ ROUTED")[0]
            self.nets[found[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    def box(self, name):
        master, x, y, orient = self.components[name]
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)


class Targets:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, ok, text):
        if ok:
            self.passes += 1
        else:
            self.failures.append(text)
        return ok


def core_box(layout):
    if not layout.rows:
        raise SystemExit("error: the DEF has no rows, so the core is unknown")
    low_x = min(row[0] for row in layout.rows) / layout.units
    low_y = min(row[1] for row in layout.rows) / layout.units
    high_x = max(row[0] + row[2] * row[4] for row in layout.rows) / layout.units
    row_height = min((b[1] - a[1] for a, b in zip(sorted(layout.rows, key=lambda row: row[1]), sorted(layout.rows, key=lambda row: row[1])[1:]) if b[1] > a[1]), default=270) / layout.units
    high_y = max(row[1] for row in layout.rows) / layout.units + row_height
    return low_x, low_y, high_x, high_y


def utilization(layout, targets, planned, tolerance):
    low_x, low_y, high_x, high_y = core_box(layout)
    core = (high_x - low_x) * (high_y - low_y)
    used = 0.0
    for name, (master, x, _, _) in layout.components.items():
        if master not in layout.sizes:
            raise SystemExit(f"error: no LEF size for {master} ({name})")
        if layout.classes.get(master, "").startswith("CORE SPACER"):
            continue
        width, height = layout.sizes[master]
        used += width * height
    share = 100.0 * used / core
    targets.check(abs(share - planned) <= tolerance,
                  f"utilization {share:.1f}% is not within {tolerance} points of the planned {planned}%")
    return share


def pin_edge(layout, position):
    x, y = position
    low_x, low_y, high_x, high_y = layout.die
    distances = {"west": x - low_x, "east": high_x - x, "south": y - low_y, "north": high_y - y}
    return min(distances, key=distances.get)


def pin_layers(layout, targets, top_layer):
    for name, (layer, position) in layout.pins.items():
        if position is None or layer is None:
            targets.check(False, f"pin {name} is not placed")
            continue
        number = LAYER_NUMBER.match(layer)
        targets.check(number and int(number[1]) <= top_layer, f"pin {name} is on {layer}, above M{top_layer}")


def scan_chains(layout, targets, count, longest):
    """Trace every chain from scan_in[k] to scan_out[k] through buffers, gates and scan flops.

    A chain that enters a hardened block on its scan_in[j] leaves it on scan_out[j]. Its
    flops inside the block are counted by the block's own check.
    """
    loads = defaultdict(list)
    pin_net = {}
    output_net = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_net[pin] = net
            else:
                loads[net].append((instance, pin))
                output_net.setdefault(instance, {})[pin] = net

    def outputs(instance):
        master = layout.components[instance][0]
        names = ("QN", "Q") if SCAN_FLOP.match(master) else ("Y",)
        return [output_net[instance][pin] for pin in names if pin in output_net.get(instance, {})]

    flops = {name for name, (master, *_) in layout.components.items() if SCAN_FLOP.match(master)}
    seen = set()
    lengths = []
    for chain in range(count):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in pin_net or end not in pin_net:
            targets.check(False, f"chain {chain} has no {start} or {end} net")
            continue
        net, length, visited = pin_net[start], 0, 0
        while net != pin_net[end]:
            visited += 1
            if visited > 100000:
                targets.check(False, f"chain {chain} does not end")
                break
            frontier, next_flop = [net], None
            while frontier and next_flop is None:
                current = frontier.pop()
                if current == pin_net[end]:
                    break
                for instance, pin in loads[current]:
                    master = layout.components[instance][0]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        next_flop = instance
                        break
                    if (PASS_THROUGH.match(master) and pin == "A") or (
                        SCAN_GATE.match(master) and pin in ("A", "B")
                    ):
                        frontier.extend(outputs(instance))
                    block_pin = re.match(r"scan_in(\[\d+\])$", pin)
                    if layout.classes.get(master, "").startswith("BLOCK") and block_pin:
                        leaving = output_net.get(instance, {}).get("scan_out" + block_pin[1])
                        if leaving:
                            frontier.append(leaving)
            if next_flop is None:
                if current != pin_net[end]:
                    targets.check(False, f"chain {chain} breaks after {length} flops")
                net = pin_net[end]
                break
            if next_flop in seen:
                targets.check(False, f"flop {next_flop} is in two chains")
                break
            seen.add(next_flop)
            length += 1
            following = outputs(next_flop)
            if not following:
                targets.check(False, f"flop {next_flop} drives nothing")
                break
            net = following[0]
        lengths.append(length)
        targets.check(length <= longest, f"chain {chain} has {length} flops, over {longest}")
    targets.check(seen == flops, f"{len(flops - seen)} scan flops are on no chain")
    return lengths


def bank_targets(layout, targets):
    low_x, low_y, high_x, high_y = layout.die
    width, height = high_x - low_x, high_y - low_y
    targets.check(max(width, height) / min(width, height) <= 2.0, f"aspect {width / height:.2f} is over 2:1")

    data = {name: entry for name, entry in layout.components.items() if entry[0] == "fakeram_256x128"}
    small = {name: entry for name, entry in layout.components.items() if entry[0] == "fakeram7_64x28"}
    targets.check(len(data) == 4 and len(small) == 6, f"{len(data)} data and {len(small)} small SRAMs, not 4 and 6")

    # facing pairs: a mirrored SRAM (pins east) with an unmirrored one (pins west) to its east
    mirrored = sorted((entry[1], name) for name, entry in data.items() if ORIENTATION[entry[3]] == "MY")
    plain = sorted((entry[1], name) for name, entry in data.items() if ORIENTATION[entry[3]] == "R0")
    targets.check(len(mirrored) == 2 and len(plain) == 2, "data SRAMs are not two MY and two R0")
    for (_, west), (_, east) in zip(mirrored, plain):
        channel = layout.box(east)[0] - layout.box(west)[2]
        between = [name for name in data if layout.box(west)[2] <= layout.box(name)[0] < layout.box(east)[0]]
        targets.check(channel > 5.0 and not between, f"{west} and {east} do not face each other across a logic channel")

    # tag and record SRAMs at the north-east control corner
    for name in small:
        box = layout.box(name)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        targets.check(centre[0] > low_x + width / 2 and centre[1] > low_y + height / 2,
                      f"{name} is not in the north-east quarter")

    # control pins at the north-east corner, staging pins on the south edge
    for name, (_, position) in layout.pins.items():
        if position is None:
            continue
        edge = pin_edge(layout, position)
        if name.startswith("stage_"):
            targets.check(edge == "south", f"staging pin {name} is on the {edge} edge")
        elif edge == "north":
            targets.check(position[0] >= low_x + width / 2, f"control pin {name} is on the west half of the north edge")
        elif edge == "east":
            targets.check(position[1] >= low_y + height / 2, f"control pin {name} is on the south half of the east edge")
        else:
            targets.check(False, f"control pin {name} is on the {edge} edge")


BANK_SLOTS = {"u_bank0": ("south-west", "R0"), "u_bank1": ("west", "MX"), "u_bank2": ("north-west", "MX"),
              "u_bank3": ("north", "R180"), "u_bank4": ("north-east", "R180"), "u_bank5": ("east", "MY"),
              "u_bank6": ("south-east", "MY"), "u_bank7": ("south", "R0")}


def top_targets(layout, targets, channel_limit, keep_out):
    low_x, low_y, high_x, high_y = layout.die
    width, height = high_x - low_x, high_y - low_y
    targets.check(abs(width / height - 1.4) <= 0.05, f"aspect {width / height:.2f} is not near 1.4:1")

    banks = {name: entry for name, entry in layout.components.items() if entry[0] == "tl1_bank"}
    targets.check(sorted(banks) == sorted(BANK_SLOTS), f"banks found: {sorted(banks)}")
    boxes = {name: layout.box(name) for name in banks}
    if len(boxes) == 8:
        xs = sorted({round((box[0] + box[2]) / 2, 1) for box in boxes.values()})
        ys = sorted({round((box[1] + box[3]) / 2, 1) for box in boxes.values()})
        column_of = lambda box: min(range(3), key=lambda index: abs((box[0] + box[2]) / 2 - [min(xs), (min(xs) + max(xs)) / 2, max(xs)][index]))
        row_of = lambda box: min(range(3), key=lambda index: abs((box[1] + box[3]) / 2 - [min(ys), (min(ys) + max(ys)) / 2, max(ys)][index]))
        places = {(0, 0): "south-west", (0, 1): "west", (0, 2): "north-west", (1, 2): "north", (2, 2): "north-east",
                  (2, 1): "east", (2, 0): "south-east", (1, 0): "south"}
        for name, (slot, orientation) in BANK_SLOTS.items():
            found = places.get((column_of(boxes[name]), row_of(boxes[name])), "centre")
            targets.check(found == slot, f"{name} is at {found}, not {slot}")
            targets.check(ORIENTATION[banks[name][3]] == orientation,
                          f"{name} is {ORIENTATION[banks[name][3]]}, not {orientation}")
        # plain channels between neighbouring partitions
        for one, two in [("u_bank0", "u_bank1"), ("u_bank1", "u_bank2"), ("u_bank2", "u_bank3"), ("u_bank3", "u_bank4"),
                         ("u_bank4", "u_bank5"), ("u_bank5", "u_bank6"), ("u_bank6", "u_bank7"), ("u_bank7", "u_bank0")]:
            a, b = boxes[one], boxes[two]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            targets.check(gap <= channel_limit + 1e-6, f"channel between {one} and {two} is {gap:.2f} um, over {channel_limit}")

    # keep-out: no cell inside, and a placement blockage over it
    centre_x, centre_y = low_x + keep_out[0] * width, low_y + keep_out[1] * height
    half = keep_out[2] / 2
    area = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    inside = [name for name, entry in layout.components.items() if entry[1] is not None and entry[0] in layout.sizes
              and not (layout.box(name)[2] <= area[0] or layout.box(name)[0] >= area[2]
                       or layout.box(name)[3] <= area[1] or layout.box(name)[1] >= area[3])]
    targets.check(not inside, f"{len(inside)} instances lie in the keep-out, such as {inside[:3]}")
    covered = any(box[0] <= area[0] + 1e-3 and box[1] <= area[1] + 1e-3 and box[2] >= area[2] - 1e-3 and box[3] >= area[3] - 1e-3
                  for box in layout.blockages)
    targets.check(covered, "no placement blockage covers the keep-out")

    # pin edges
    rules = [("quad_", "north"), ("stage_", "south"), ("l2_", "west"), ("csr_", "east"), ("clk_", "east"),
             ("rst_", "east"), ("scan_", "east")]
    for name, (_, position) in layout.pins.items():
        if position is None:
            continue
        wanted = next((edge for prefix, edge in rules if name.startswith(prefix)), None)
        edge = pin_edge(layout, position)
        targets.check(wanted == edge, f"pin {name} is on the {edge} edge, not {wanted}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tl1_bank", "syros_tl1"])
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF with scan chains stitched")
    parser.add_argument("--start-def", help="DEF that enters placement, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of every master")
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    args = parser.parse_args()

    settings = open(args.settings).read()

    def setting(name):
        found = re.search(rf"^set {name} (\S+)", settings, re.M)
        if not found:
            raise SystemExit(f"error: {args.settings} sets no {name}")
        return found[1]

    targets = Targets()
    layout = Layout(args.def_path, args.lef)
    top_layer = 6 if args.level == "tl1_bank" else 7
    routing = re.match(r"M\d+-M(\d+)$", setting("routing_layers"))
    targets.check(routing and int(routing[1]) <= top_layer, f"routing layers {setting('routing_layers')} go above M{top_layer}")
    pin_layers(layout, targets, top_layer)

    if args.level == "tl1_bank":
        start = Layout(args.start_def, args.lef) if args.start_def else layout
        share = utilization(start, targets, 54.0, 1.0)
        bank_targets(layout, targets)
        chains = int(setting("scan_chain_count"))
    else:
        share = None
        top_targets(layout, targets, 12.0, (0.40, 0.35, 20.0))
        # the top's own chains and every bank chain that passes through it
        chains = sum(1 for name in layout.pins if re.match(r"scan_in\[\d+\]$", name))
        targets.check(chains >= int(setting("scan_chain_count")), f"{chains} scan inputs, fewer than the top's own chains")
    lengths = scan_chains(layout, targets, chains, 300)

    print(f"level {args.level}: die {layout.die[2] - layout.die[0]:.3f} x {layout.die[3] - layout.die[1]:.3f} um")
    if share is not None:
        print(f"starting utilization {share:.1f}%")
    if lengths:
        print(f"scan chains {len(lengths)}, longest {max(lengths)}, shortest {min(lengths)}, flops {sum(lengths)}")
    for failure in targets.failures:
        print(f"FAIL {failure}")
    print(f"{targets.passes} passed, {len(targets.failures)} failed")
    return 1 if targets.failures else 0


if __name__ == "__main__":
    sys.exit(main())
