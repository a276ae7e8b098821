#!/usr/bin/env python3
"""Hand-off folder of one database: its views, their manifest, each level's timing views against its
netlist, and the order of each level's clock-to-output and insertion delays across the corners."""

import argparse
import hashlib
import os
import re
import sys

import liberty
import netlist

CELL = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN = re.compile(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)')


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_manifest(path):
    """{file: (bytes, sha256)} of the manifest, whose lines are file, size and hash."""
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or fields[0] in entries:
                raise ValueError(f"MANIFEST line {number} is not one file, its size and its hash")
            entries[fields[0]] = (int(fields[1]), fields[2])
    return entries


def liberty_pins(path, top):
    with open(path, errors="replace") as handle:
        text = handle.read()
    cells = CELL.findall(text)
    if cells != [top]:
        raise ValueError(f"{os.path.basename(path)} holds the cells {cells or 'none'}, not {top} alone")
    return set(PIN.findall(text))


# Arcs that are one path through cells and wires, and so shorter at each faster corner:
# clock to output and the clock's insertion. Setup and hold constraints are differences
# of two delays, and their order across corners is free.
ORDERED_ARCS = ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path")
ORDERED_TABLES = ("cell_rise", "cell_fall")


def ordered_arcs(path):
    """{arc: (first table value, first index points)} of the ordered arcs of one view."""
    library = liberty.read(path)
    templates = {group.name: group.complex for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise liberty.LibertyError(f"{len(cells)} cells, not one")
    arcs = {}
    for pin in liberty.pins(cells[0]):
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in ORDERED_ARCS:
                continue
            for table in timing.groups:
                if table.kind not in ORDERED_TABLES:
                    continue
                if "values" not in table.complex:
                    raise liberty.LibertyError(f"{table.kind} of {pin.name} has no values")
                indices = tuple(liberty.numbers(table.complex.get(index, templates.get(table.name, {}).get(index, "")))[:1]
                                for index in ("index_1", "index_2"))
                key = (pin.name, timing.attributes.get("related_pin", ""), kind,
                       timing.attributes.get("sdf_cond", ""), table.kind)
                occurrence = 0
                while key + (occurrence,) in arcs:
                    occurrence += 1
                arcs[key + (occurrence,)] = (liberty.numbers(table.complex["values"])[0], indices)
    return arcs


def corner_order(folder, module, views):
    """Faults of one level's views at the slow, typical and fast corners, whose clock to
    output and insertion must each be shorter at the faster corner. A view written with
    another corner's delays, as when several corners were loaded, breaks that order."""
    faults = []
    try:
        corners = [ordered_arcs(os.path.join(folder, view)) for view in views]
    except (OSError, liberty.LibertyError) as error:
        return [f"cannot read the timing views of {module}: {error}"]
    slow, typical, fast = corners
    keys = set(slow)
    if not keys:
        return [f"{views[0]} has no clock-to-output or insertion arc to compare"]
    for view, arcs in zip(views[1:], corners[1:]):
        if set(arcs) != keys:
            faults.append(f"{view} and {views[0]} differ in their clock-to-output and insertion arcs "
                          f"({len(set(arcs) - keys)} only in the first, {len(keys - set(arcs))} only in the second)")
    if faults:
        return faults
    unlike = sorted(key for key in keys if not slow[key][1] == typical[key][1] == fast[key][1])
    if unlike:
        faults.append(f"{len(unlike)} arcs of {module} start their tables at other slews or loads at other "
                      f"corners, first {unlike[0][4]} of {unlike[0][0]}")
    disordered = sorted(key for key in keys if not fast[key][0] < typical[key][0] < slow[key][0])
    if disordered:
        key = disordered[0]
        faults.append(f"{len(disordered)} of {len(keys)} clock-to-output and insertion arcs of {module} are not "
                      f"shorter at each faster corner, first {key[2]} {key[4]} of {key[0]}: "
                      f"{fast[key][0]:g}, {typical[key][0]:g} and {slow[key][0]:g} ps in "
                      f"{', '.join(views[::-1])}")
    if not faults:
        ratios = [fast[key][0] / slow[key][0] for key in keys if slow[key][0] > 0]
        low, high = (min(ratios), max(ratios)) if ratios else (float("nan"), float("nan"))
        print(f"{module}: {len(keys)} clock-to-output and insertion arcs, each shorter at each faster "
              f"corner (fast over slow {low:.2f} to {high:.2f})")
    return faults


def names(items):
    shown = ", ".join(items[:5])
    return shown if len(items) <= 5 else f"{shown} and {len(items) - 5} more"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder of one database")
    parser.add_argument("--name", required=True, help="name of the hand-off in the verdict")
    parser.add_argument("--view", action="append", default=[], help="file that the folder must hold")
    parser.add_argument("--netlist", action="append", default=[], metavar="MODULE:FILE",
                        help="a level's module and its netlist, one of the views")
    parser.add_argument("--liberty", action="append", default=[], metavar="MODULE:FILE",
                        help="a level's module and one of its timing views")
    parser.add_argument("--corners", action="append", default=[], metavar="MODULE:SLOW,TYPICAL,FAST",
                        help="a level's timing views at the slow, typical and fast corners")
    arguments = parser.parse_args()
    label = f"check-handoff {arguments.name}"
    faults = []
    netlists = dict(entry.split(":", 1) for entry in arguments.netlist)
    libraries = [tuple(entry.split(":", 1)) for entry in arguments.liberty]
    for module in netlists:
        if not any(level == module for level, _ in libraries):
            faults.append(f"no timing view of {module} to hold against its netlist")
    for module, view in libraries:
        if module not in netlists:
            faults.append(f"{view} is a view of {module}, whose netlist is not given")
    if not netlists:
        faults.append("no netlist given")

    # views
    views = list(dict.fromkeys(arguments.view + list(netlists.values()) + [view for _, view in libraries]))
    present = []
    for view in views:
        path = os.path.join(arguments.folder, view)
        if not os.path.isfile(path):
            faults.append(f"{view} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{view} is empty")
        else:
            present.append(view)
    print(f"{len(present)} of {len(views)} views present")

    # manifest
    try:
        manifest = read_manifest(os.path.join(arguments.folder, "MANIFEST"))
    except (OSError, ValueError) as error:
        faults.append(f"no readable MANIFEST: {error}")
        manifest = None
    if manifest is not None:
        files = sorted(name for name in os.listdir(arguments.folder) if name != "MANIFEST")
        for name in files:
            if name not in manifest:
                faults.append(f"{name} is not in MANIFEST")
        for name, (size, sha) in sorted(manifest.items()):
            path = os.path.join(arguments.folder, name)
            if not os.path.isfile(path):
                faults.append(f"MANIFEST lists {name}, which is missing")
            elif os.path.getsize(path) != size or digest(path) != sha:
                faults.append(f"{name} differs from its MANIFEST entry")
        print(f"MANIFEST: {len(manifest)} files")

    # ports of each level in every timing view of it
    for module, netlist_view in netlists.items():
        if netlist_view not in present:
            continue
        try:
            modules = netlist.read([os.path.join(arguments.folder, netlist_view)])
            if module not in modules:
                raise netlist.NetlistError(f"no module {module}")
            ports = {bit for port in modules[module].ports for bit in modules[module].bits(port)}
            print(f"{netlist_view}: {len(ports)} port bits of {module}")
        except (netlist.NetlistError, OSError) as error:
            faults.append(f"cannot read the ports of {module} in {netlist_view}: {error}")
            continue
        for level, view in libraries:
            if level != module or view not in present:
                continue
            try:
                pins = liberty_pins(os.path.join(arguments.folder, view), module)
            except (OSError, ValueError) as error:
                faults.append(str(error))
                continue
            missing = sorted(ports - pins)
            extra = sorted(pins - ports)
            if missing:
                faults.append(f"{view} lacks the netlist's ports {names(missing)}")
            if extra:
                faults.append(f"{view} has pins that the netlist lacks, {names(extra)}")
            if not missing and not extra:
                print(f"{view}: all {len(pins)} ports")

    # each corner's view with that corner's delays
    ordered = set()
    for entry in arguments.corners:
        module, _, files = entry.partition(":")
        views_of_level = files.split(",")
        if len(views_of_level) != 3:
            faults.append(f"--corners {entry} does not name three views")
            continue
        ordered.add(module)
        if all(view in present for view in views_of_level):
            faults.extend(corner_order(arguments.folder, module, views_of_level))
        else:
            faults.append(f"the corner views of {module} are not all present")
    for module in netlists:
        if module not in ordered:
            faults.append(f"no corner order given for {module}")

    for fault in faults:
        print(f"  {fault}")
    if faults:
        more = f"; {len(faults) - 1} more above" if len(faults) > 1 else ""
        print(f"{label}: FAIL ({faults[0]}{more})")
        sys.exit(1)
    print(f"{label}: PASS ({len(views)} views, every port of each level's netlist in each of its timing views, "
          "each corner's clock to output and insertion shorter than the slower corner's)")


if __name__ == "__main__":
    main()
