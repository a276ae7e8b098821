#!/usr/bin/env python3
"""Split the static drop of a sign-off IR run by layer and by region of the top."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

import pandas as pd

# Instance orientation to a function of (x, y, width, height) in the master's frame
TRANSFORMS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
}
UPPER_LAYERS = ("M5", "M6", "M7", "M8", "M9")
BUCKET = 2.0


class ReadError(Exception):
    pass


def layer_number(name):
    found = re.fullmatch(r"[MV](\d+)", name)
    if not found:
        raise ReadError(f"layer {name} is neither a metal nor a cut layer")
    return int(found[1])


def cut_between(lower, upper):
    low, high = sorted((layer_number(lower), layer_number(upper)))
    if high != low + 1:
        raise ReadError(f"a via edge joins {lower} and {upper}")
    return f"V{low}"


def read_resistances(tcl_path):
    """Sheet and cut resistances that the run itself used."""
    text = tcl_path.read_text()
    found = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text)
    if not found:
        raise ReadError(f"{tcl_path}: no layer resistances")
    words = re.findall(r'"([^"]*)"', found[1])
    if len(words) % 2:
        raise ReadError(f"{tcl_path}: odd resistance list")
    return {name: float(value) for name, value in zip(words[::2], words[1::2])}


def read_supply_pins(lef_path, master, net):
    """Size of a hardened block and the rectangles of one of its supply pins."""
    text = lef_path.read_text()
    macro = re.search(rf"^MACRO {re.escape(master)}\n(.*?)^END {re.escape(master)}", text, re.M | re.S)
    if not macro:
        raise ReadError(f"{lef_path}: no macro {master}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro[1])
    pin = re.search(rf"PIN {re.escape(net)}\n(.*?)END {re.escape(net)}", macro[1], re.S)
    if not size or not pin:
        raise ReadError(f"{lef_path}: {master} has no size or no pin {net}")
    rects = []
    layer = None
    for line in pin[1].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, *map(float, words[1:5])))
    return (float(size[1]), float(size[2])), rects


def parse_via_definition(text, units):
    """Cut count and metal extents of a generated or a fixed via."""
    rule = re.search(r"CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) (\S+) (\S+)\s+\+ CUTSPACING (\d+) (\d+)"
                     r"\s+\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)", text)
    if rule:
        cut_x, cut_y, bottom, _, top, space_x, space_y, bx, by, tx, ty, rows, cols = rule.groups()
        cut_x, cut_y, space_x, space_y = (int(v) / units for v in (cut_x, cut_y, space_x, space_y))
        rows, cols = int(rows), int(cols)
        span_x = cols * cut_x + (cols - 1) * space_x
        span_y = rows * cut_y + (rows - 1) * space_y
        half = {bottom: (span_x / 2 + int(bx) / units, span_y / 2 + int(by) / units),
                top: (span_x / 2 + int(tx) / units, span_y / 2 + int(ty) / units)}
        return rows * cols, half
    cuts = 0
    half = {}
    for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        if layer.startswith("V"):
            cuts += 1
        else:
            x0, y0, x1, y1 = (int(v) / units for v in (x0, y0, x1, y1))
            old = half.get(layer, (0, 0))
            half[layer] = (max(old[0], abs(x0), abs(x1)), max(old[1], abs(y0), abs(y1)))
    if not cuts or not half:
        raise ReadError(f"via definition not understood: {text[:80]}")
    return cuts, half


def read_def(def_path, net, master):
    """Block placements and the supply wires and vias of one net."""
    units = None
    blocks = {}
    via_text = {}
    straps = []
    vias = []
    section = None
    current_via = None
    in_net = False
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "VIAS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if section == "SPECIALNETS":
                    break
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-" and words[2] == master:
                    place = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                    blocks[words[1]] = (int(place[1]) / units, int(place[2]) / units, place[3])
            elif section == "VIAS":
                if words[0] == "-":
                    current_via = words[1]
                    via_text[current_via] = line
                elif current_via:
                    via_text[current_via] += line
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    in_net = words[1] == net
                    continue
                if not in_net:
                    continue
                found = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \)\s*(.*)", line)
                if not found:
                    continue
                layer, width, x, y, rest = found.groups()
                x, y, width = int(x) / units, int(y) / units, int(width) / units
                end = re.match(r"\( (\S+) (\S+) \)", rest)
                if end:
                    x1 = x if end[1] == "*" else int(end[1]) / units
                    y1 = y if end[2] == "*" else int(end[2]) / units
                    straps.append((layer, min(x, x1), min(y, y1), max(x, x1), max(y, y1), width))
                elif rest.split():
                    vias.append((layer, x, y, rest.split()[0]))
    if units is None or not blocks:
        raise ReadError(f"{def_path}: no units or no {master} instances")
    if not straps or not vias:
        raise ReadError(f"{def_path}: no wires or vias of {net}")
    definitions = {name: parse_via_definition(text, units) for name, text in via_text.items()}
    rects = []
    for layer, x0, y0, x1, y1, width in straps:
        if y0 == y1:
            rects.append((layer, x0, y0 - width / 2, x1, y0 + width / 2))
        else:
            rects.append((layer, x0 - width / 2, y0, x0 + width / 2, y1))
    placed_vias = []
    for layer, x, y, name in vias:
        if name not in definitions:
            raise ReadError(f"{def_path}: via {name} is not defined")
        cuts, half = definitions[name]
        layers = sorted(half, key=layer_number)
        placed_vias.append((layers[0], layers[-1], x, y, cuts, half[layers[0]]))
    return blocks, rects, placed_vias


def buckets(x0, y0, x1, y1):
    for i in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
        for j in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
            yield i, j


class Shapes:
    """Lookup of the strap or via nearest to a point, within a reach."""

    def __init__(self, reach):
        self.reach = reach
        self.table = defaultdict(list)

    def add(self, layer, box, item):
        for key in buckets(box[0] - self.reach, box[1] - self.reach, box[2] + self.reach, box[3] + self.reach):
            self.table[layer, key].append((box, item))

    def find(self, layer, x, y):
        best = None
        for box, item in self.table.get((layer, (math.floor(x / BUCKET), math.floor(y / BUCKET))), ()):
            distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
            if distance <= self.reach and (best is None or distance < best[0]):
                best = (distance, item)
        return None if best is None else best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", type=Path, required=True, help="folder of the IR run (NET.current.csv, NET.voltage.csv, NET.tcl)")
    parser.add_argument("--net", required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the DEF of the layout that was analysed")
    parser.add_argument("--lef", type=Path, required=True, help="abstract of the hardened block")
    parser.add_argument("--block", default="tl1_bank")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--tolerance", type=float, default=0.15,
                        help="largest share by which the layer sum of a block may miss its drop in the run")
    args = parser.parse_args()

    try:
        ohms = read_resistances(args.ir / f"{args.net}.tcl")
        blocks, rects, vias = read_def(args.def_path, args.net, args.block)
        (block_width, block_height), pins = read_supply_pins(args.lef, args.block, args.net)
        edges = pd.read_csv(args.ir / f"{args.net}.current.csv")
        voltages = pd.read_csv(args.ir / f"{args.net}.voltage.csv")
    except (OSError, ReadError, pd.errors.ParserError) as error:
        sys.exit(f"error: {error}")
    if list(edges.columns) != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                               "Node1 X location", "Node1 Y location", "Current"]:
        sys.exit(f"error: unexpected columns in {args.net}.current.csv: {list(edges.columns)}")
    edges.columns = ["layer0", "x0", "y0", "layer1", "x1", "y1", "current"]
    if not {"Instance", "X location", "Y location", "Voltage"} <= set(voltages.columns):
        sys.exit(f"error: unexpected columns in {args.net}.voltage.csv: {list(voltages.columns)}")
    if edges["current"].isna().any() or (edges["current"] < 0).any():
        sys.exit("error: currents missing or negative")
    ground = args.supply if args.net != "VSS" else 0.0
    drops = (ground - voltages["Voltage"]).abs()

    # banks, their centre lines and their supply terminals
    shapes = Shapes(reach=0.002)
    block_boxes = {}
    terminals = {}
    for name, (x, y, orientation) in sorted(blocks.items()):
        if orientation not in TRANSFORMS:
            sys.exit(f"error: {name} stands in orientation {orientation}")
        transform = TRANSFORMS[orientation]
        block_boxes[name] = (x, y, x + block_width, y + block_height)
        for layer, px0, py0, px1, py1 in pins:
            ax, ay = transform(px0, py0, block_width, block_height)
            bx, by = transform(px1, py1, block_width, block_height)
            box = (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))
            shapes.add(layer, box, min(box[2] - box[0], box[3] - box[1]))
            terminals[round((box[0] + box[2]) / 2, 3), round((box[1] + box[3]) / 2, 3)] = name
    for layer, *box in rects:
        shapes.add(layer, tuple(box), min(box[2] - box[0], box[3] - box[1]))
    # The analysis joins a via array to nodes of its metal up to about a micron away.
    via_shapes = Shapes(reach=1.0)
    for index, (bottom, _, x, y, _, (half_x, half_y)) in enumerate(vias):
        via_shapes.add(bottom, (x - half_x, y - half_y, x + half_x, y + half_y), index)

    # Banks of one column or row stand within a track or two of each other.
    columns = sorted({round(box[0] / 10) for box in block_boxes.values()})
    rows = sorted({round(box[1] / 10) for box in block_boxes.values()})
    if len(columns) != 3 or len(rows) != 3:
        sys.exit("error: the blocks do not stand in a 3 x 3 grid")
    hub = (max(b[2] for b in block_boxes.values() if round(b[0] / 10) == columns[0]),
           max(b[3] for b in block_boxes.values() if round(b[1] / 10) == rows[0]),
           min(b[0] for b in block_boxes.values() if round(b[0] / 10) == columns[2]),
           min(b[1] for b in block_boxes.values() if round(b[1] / 10) == rows[2]))

    def region(x, y):
        for name, box in block_boxes.items():
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return name
        if hub[0] < x < hub[2] and hub[1] < y < hub[3]:
            return "hub"
        return "channels"

    # Resistance of every edge from M5 up. Layer edges take the width of the strap they
    # lie on. A via array takes all edges that land in it, and its drop is its current
    # over its cut count, so its edges are summed first.
    upper = edges[edges["layer0"].isin(UPPER_LAYERS) & edges["layer1"].isin(UPPER_LAYERS)].copy()
    unmatched = 0
    classes = []
    resistances = []
    arrays = []
    for row in upper.itertuples(index=False):
        if row.layer0 == row.layer1:
            x, y = (row.x0 + row.x1) / 2, (row.y0 + row.y1) / 2
            width = shapes.find(row.layer0, x, y)
            if width is None:
                width = shapes.find(row.layer0, row.x0, row.y0) or shapes.find(row.layer0, row.x1, row.y1)
            if width is None:
                unmatched += 1
                width = math.inf
            length = math.hypot(row.x1 - row.x0, row.y1 - row.y0)
            classes.append(row.layer0)
            resistances.append(ohms[row.layer0] * length / width)
            arrays.append(-1)
        else:
            lower = min(row.layer0, row.layer1, key=layer_number)
            lx, ly = (row.x0, row.y0) if row.layer0 == lower else (row.x1, row.y1)
            index = via_shapes.find(lower, lx, ly)
            if index is None:
                unmatched += 1
                classes.append(cut_between(row.layer0, row.layer1))
                resistances.append(0.0)
                arrays.append(-1)
                continue
            classes.append(cut_between(row.layer0, row.layer1))
            resistances.append(ohms[classes[-1]] / vias[index][4])
            arrays.append(index)
    upper["class"] = classes
    upper["ohms"] = resistances
    upper["array"] = arrays
    upper["region"] = [region((a + b) / 2, (c + d) / 2) for a, b, c, d in
                       zip(upper["x0"], upper["x1"], upper["y0"], upper["y1"])]
    if unmatched > 0.01 * len(upper):
        sys.exit(f"error: {unmatched} of {len(upper)} edges from M5 up lie on no strap or via of the DEF")

    wires = upper[upper["array"] < 0]
    wire_power = (wires["current"] ** 2 * wires["ohms"]).groupby([wires["region"], wires["class"]]).sum()
    cut_edges = upper[upper["array"] >= 0]
    array_current = cut_edges.groupby("array").agg(current=("current", "sum"), ohms=("ohms", "first"),
                                                   region=("region", "first"), cls=("class", "first"))
    array_power = (array_current["current"] ** 2 * array_current["ohms"]).groupby(
        [array_current["region"], array_current["cls"]]).sum()
    power = defaultdict(float)
    for table in (wire_power, array_power):
        for key, value in table.items():
            power[key] += value

    # current that each bank draws, over the M6 edges into its terminals
    into = defaultdict(float)
    m6 = upper[(upper["layer0"] == "M6") & (upper["layer1"] == "M6")]
    for row in m6.itertuples(index=False):
        for x, y in ((row.x0, row.y0), (row.x1, row.y1)):
            name = terminals.get((round(x, 3), round(y, 3)))
            if name:
                into[name] += row.current
    if len(into) != len(blocks):
        sys.exit(f"error: terminals found for {len(into)} of {len(blocks)} blocks")
    total = edges[(edges["layer0"] == "M8") & (edges["layer1"] == "M9")]["current"].sum()

    print(f"{args.net}: {total * 1e3:.1f} mA from M9, worst drop {drops.max() * 1e3:.2f} mV "
          f"({100 * drops.max() / args.supply:.2f}%), {unmatched} of {len(upper)} edges from M5 up unmatched")
    print()

    # The power lost in all edges equals the sum of each load's current times its drop.
    # A bank's current flows almost wholly through the grid over the bank, so the power
    # lost there by layer, over the bank's current, splits the bank's drop by layer.
    order = ["M6", "V6", "M7", "V7", "M8", "V8"]
    print("Drop of each bank by layer (mV), from the power lost over the bank")
    print(f"{'bank':8} {'mA':>6} {'run':>6} " + " ".join(f"{name:>5}" for name in order) + f" {'sum':>6} {'miss':>6}")
    failures = []
    bank_rows = voltages[voltages["Instance"].isin(list(blocks))]
    for name in sorted(blocks):
        if not (bank_rows["Instance"] == name).any():
            sys.exit(f"error: {name} has no voltage in the run")
        run = float(drops[bank_rows.index[bank_rows["Instance"] == name]].max())
        current = into[name]
        parts = [power[name, cls] / current for cls in order]
        share = sum(parts) / run - 1
        print(f"{name:8} {current * 1e3:6.1f} {run * 1e3:6.2f} " + " ".join(f"{part * 1e3:5.2f}" for part in parts)
              + f" {sum(parts) * 1e3:6.2f} {100 * share:+5.1f}%")
        if abs(share) > args.tolerance:
            failures.append(name)
    print()

    # where the bank's centre line stands against the straps that feed it
    def nearest(layer, x_line, box):
        centres = sorted({round((r[1] + r[3]) / 2, 3) for r in rects
                          if r[0] == layer and r[4] - r[2] > r[3] - r[1] and r[2] < box[3] and r[4] > box[1]})
        west = max((c for c in centres if c <= x_line), default=None)
        east = min((c for c in centres if c > x_line), default=None)
        return west, east

    print("Centre line of each bank against the vertical straps of the net (um west / east)")
    print(f"{'bank':8} {'centre':>8} {'M7':>14} {'M9':>14} {'M7 max mA':>10} {'M8 max mA':>10}")
    for name in sorted(blocks):
        box = block_boxes[name]
        line = (box[0] + box[2]) / 2
        over = upper[upper["region"] == name]
        row = [f"{name:8} {line:8.3f}"]
        for layer in ("M7", "M9"):
            west, east = nearest(layer, line, box)
            row.append(f"{line - west if west is not None else math.nan:6.2f} / {east - line if east is not None else math.nan:5.2f}")
        for layer in ("M7", "M8"):
            row.append(f"{over[(over['layer0'] == layer) & (over['layer1'] == layer)]['current'].max() * 1e3:10.2f}")
        print(" ".join(row))
    print()

    # power lost by layer and region
    print("Power lost in the grid from M5 up (uW) by layer and region")
    regions = sorted(blocks) + ["hub", "channels"]
    layer_names = ["M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8"]
    print(f"{'region':9} " + " ".join(f"{cls:>7}" for cls in layer_names))
    for name in regions:
        print(f"{name:9} " + " ".join(f"{power[name, cls] * 1e6:7.1f}" for cls in layer_names))
    print()

    print("Worst drop of the top's own cells by region (mV)")
    voltages["region"] = [region(x, y) for x, y in zip(voltages["X location"], voltages["Y location"])]
    voltages["drop"] = drops
    cells = voltages[~voltages["Instance"].isin(list(blocks))]
    for name, group in cells.groupby("region"):
        worst = group.loc[group["drop"].idxmax()]
        print(f"{name:9} {worst['drop'] * 1e3:6.2f}  {worst['Instance']} at ({worst['X location']:.1f}, {worst['Y location']:.1f})")

    if failures:
        sys.exit(f"error: the layer sum misses the run's drop by over {100 * args.tolerance:.0f}% at {', '.join(failures)}")


if __name__ == "__main__":
    main()
