#!/usr/bin/env python3
"""Hand-off folder of one database: its views, their manifest, and each level's timing views against its netlist."""

import argparse
import hashlib
import os
import re
import sys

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

    for fault in faults:
        print(f"  {fault}")
    if faults:
        more = f"; {len(faults) - 1} more above" if len(faults) > 1 else ""
        print(f"{label}: FAIL ({faults[0]}{more})")
        sys.exit(1)
    print(f"{label}: PASS ({len(views)} views, every port of each level's netlist in each of its timing views)")


if __name__ == "__main__":
    main()
