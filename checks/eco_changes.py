#!/usr/bin/env python3
"""Changes of an ECO round against the frozen layout of its level."""

import argparse
import hashlib
import math
import re
import sys

KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")

# Taps, fillers and decaps carry no logic, so they count on neither side. Fillers are
# laid again in every round and are not compared at all.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
FILLER = re.compile(r"^FILLER\w*_ASAP7_75t_\w+$")

PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


class Layout:
    """The parts of a routed DEF that an ECO must leave alone, and its components."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.power = {}
        self.clock_nets = {}
        self._read(path)

    def _read(self, path):
        section = None
        entry = []
        sections = set()
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = " ".join(words)
                    elif words[0] == "ROW":
                        self.rows.append(" ".join(words))
                    elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                        section = words[0]
                        sections.add(section)
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    if entry:
                        raise DefError(f"{path}: unfinished entry at the end of {section}")
                    section = None
                    continue
                entry.append(line)
                if line.rstrip().endswith(";"):
                    self._entry(section, "".join(entry))
                    entry = []
        missing = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"} - sections
        if missing or self.units is None or self.die is None:
            raise DefError(f"{path}: no {', '.join(sorted(missing)) or 'units or die area'}")
        if section is not None:
            raise DefError(f"{path}: cut off inside {section}")

    def _entry(self, section, text):
        words = text.split()
        if words[0] != "-":
            raise DefError(f"{self.path}: unread line in {section}: {text.strip()[:80]}")
        name = words[1]
        if section == "COMPONENTS":
            place = PLACE.search(text)
            if not place:
                raise DefError(f"{self.path}: no placement for component {name}")
            position = (int(place[2]), int(place[3])) if place[2] else None
            self.components[name] = (words[2], place[1], position, place[4])
        elif section == "PINS":
            self.pins[name] = " ".join(words)
        elif section == "SPECIALNETS":
            # The connection list names cells by pattern or one by one, so only the
            # shapes of the grid are compared.
            head, plus, shapes = text.partition("+")
            self.power[name] = hashlib.sha256(" ".join((plus + shapes).split()).encode()).hexdigest()
        elif section == "NETS":
            properties = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", text, maxsplit=1)[0]
            if re.search(r"\+\s*USE\s+CLOCK\b", properties):
                self.clock_nets[name] = frozenset(CONNECTION.findall(properties.split("+", 1)[0]))


def kind(master):
    if FILLER.match(master):
        return "filler"
    if PHYSICAL.match(master):
        return "physical"
    if KIT_CELL.match(master):
        return "cell"
    return "macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="DEF of the frozen base layout")
    parser.add_argument("--round", required=True, help="DEF of the ECO round")
    parser.add_argument("--name", default="", help="level and round, for the report")
    parser.add_argument("--share", type=float, required=True, help="largest share of changed and added cells, percent")
    parser.add_argument("--move", type=float, required=True, help="largest move of a frozen cell, um")
    parser.add_argument("--list", type=int, default=10, help="changes printed of each kind")
    arguments = parser.parse_args()
    label = f"check-eco-changes {arguments.name}".rstrip()

    def fail(reasons):
        print(f"{label}: FAIL ({'; '.join(reasons)})")
        sys.exit(1)

    try:
        frozen = Layout(arguments.frozen)
        after = Layout(arguments.round)
    except (DefError, OSError, ValueError, IndexError) as error:
        fail([str(error)])

    failed = []

    # outline, rows, pins and power grid
    if after.units != frozen.units:
        fail([f"database units {after.units} against {frozen.units}"])
    if after.die != frozen.die:
        failed.append("die area changed")
    if after.rows != frozen.rows:
        failed.append("rows changed")
    changed_pins = sorted(name for name in frozen.pins.keys() | after.pins.keys()
                          if frozen.pins.get(name) != after.pins.get(name))
    if changed_pins:
        failed.append(f"{len(changed_pins)} pins changed (first {changed_pins[0]})")
    changed_grid = sorted(name for name in frozen.power.keys() | after.power.keys()
                          if frozen.power.get(name) != after.power.get(name))
    if changed_grid:
        failed.append(f"power grid changed on {', '.join(changed_grid)}")

    # standard cells of the base, resized, added, removed and moved
    base_cells = [name for name, (master, *_) in frozen.components.items() if kind(master) == "cell"]
    resized = []
    removed = []
    moved = []
    for name, (master, status, position, orientation) in frozen.components.items():
        if kind(master) == "filler":
            continue
        if name not in after.components:
            removed.append(name)
            continue
        new_master, new_status, new_position, new_orientation = after.components[name]
        if kind(master) == "macro":
            if (new_master, new_status, new_position, new_orientation) != (master, status, position, orientation):
                failed.append(f"macro {name} changed")
            continue
        if new_master != master:
            if kind(master) != "cell" or kind(new_master) != "cell":
                failed.append(f"{name} turned from {master} into {new_master}")
            resized.append(name)
        if position and new_position and new_position != position:
            distance = (abs(new_position[0] - position[0]) + abs(new_position[1] - position[1])) / frozen.units
            moved.append((distance, name))
    added = [name for name, (master, *_) in after.components.items()
             if name not in frozen.components and kind(master) != "filler"]
    not_cells = [name for name in added if kind(after.components[name][0]) != "cell"]
    if not_cells:
        failed.append(f"{len(not_cells)} added instances are no kit cells (first {not_cells[0]})")
    if removed:
        failed.append(f"{len(removed)} instances removed (first {removed[0]})")
    resized_names = set(resized)
    pushed = sorted(name for distance, name in moved if name not in resized_names)
    if pushed:
        failed.append(f"{len(pushed)} unchanged cells moved (first {pushed[0]})")

    # clock tree: its nets with their pins, and the cells that drive them in place
    drivers = set()
    for net, pins in frozen.clock_nets.items():
        if after.clock_nets.get(net) != pins:
            failed.append(f"clock net {net} changed")
            break
        drivers.update(instance for instance, pin in pins if instance != "PIN" and instance in frozen.components
                       and kind(frozen.components[instance][0]) == "cell" and not pin.startswith(("CLK", "clk")))
    new_clock_nets = sorted(after.clock_nets.keys() - frozen.clock_nets.keys())
    if new_clock_nets:
        failed.append(f"{len(new_clock_nets)} new clock nets (first {new_clock_nets[0]})")
    changed_drivers = sorted(name for name in drivers if after.components.get(name) != frozen.components[name])
    if changed_drivers:
        failed.append(f"{len(changed_drivers)} clock tree cells changed (first {changed_drivers[0]})")

    if not base_cells:
        fail(["no standard cells in the frozen layout"])
    changes = len(resized) + len(added)
    share = 100.0 * changes / len(base_cells)
    largest = max(moved, default=(0.0, "none"))
    print(f"{arguments.name}: {len(base_cells)} standard cells in the frozen layout, fillers, taps, decaps and macros "
          f"not counted")
    print(f"{arguments.name}: {len(resized)} resized, {len(added)} added, {len(removed)} removed: "
          f"{share:.2f}% changed (limit {arguments.share:g}%)")
    print(f"{arguments.name}: {len(moved)} cells moved, the farthest {largest[0]:.3f} um ({largest[1]}, "
          f"limit {arguments.move:g} um)")
    print(f"{arguments.name}: {len(drivers)} clock tree cells and {len(frozen.clock_nets)} clock nets compared")
    for title, names in (("resized", resized), ("added", added)):
        for name in names[:arguments.list]:
            print(f"{title}: {name} {frozen.components.get(name, ('-',))[0]} -> {after.components[name][0]}")
    for distance, name in sorted(moved, reverse=True)[:arguments.list]:
        print(f"moved: {name} {distance:.3f} um")

    if share > arguments.share:
        failed.append(f"{share:.2f}% of cells changed, over {arguments.share:g}%")
    if largest[0] > arguments.move:
        failed.append(f"{largest[1]} moved {largest[0]:.3f} um, over {arguments.move:g} um")
    if failed:
        fail(failed)
    print(f"{label}: PASS ({share:.2f}% changed, farthest move {largest[0]:.3f} um)")


if __name__ == "__main__":
    main()
