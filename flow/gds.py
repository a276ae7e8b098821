"""Stream a routed DEF to GDS with the cells' own layouts, kept as instances."""

import argparse
import itertools
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=GDS of a hardened block, whose layout replaces its abstract")
    parser.add_argument("--empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # KLayout takes relative LEF paths from the DEF's folder and skips, with a warning
    # only, a LEF that it does not find there. A block without its LEF is then placed
    # without the offset that its orientation needs.
    args.lef = [os.path.abspath(path) for path in args.lef]
    macros = set()
    for path in args.lef:
        if not os.path.isfile(path):
            print(f"no LEF file {path}", file=sys.stderr)
            return 1
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    for entry in args.block:
        name = entry.partition("=")[0]
        if name not in macros:
            print(f"no LEF describes the block {name}", file=sys.stderr)
            return 1

    # The LEF files are given by full path, because the technology file finds its own
    # relative to the DEF and would lose the vias of a DEF that lies elsewhere.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells that the libraries draw lose the abstract that the LEF gave them, and take
    # the drawn layout in its place. Via cells stay as the DEF made them.
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    empty = re.compile(args.empty) if args.empty else None
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in drawn or (empty and empty.fullmatch(cell.name)):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # A block's layout takes the place of its abstract. Cells of the kit in its tree are
    # those just read, and its other cells (vias, macros) come over as new cells, renamed
    # where a name is taken, so that no cell of the top changes.
    for entry in args.block:
        name, _, path = entry.partition("=")
        target = layout.cell(name)
        block = db.Layout()
        block.read(path)
        source = block.cell(name)
        if target is None or source is None:
            print(f"{name} is missing from the design or from {path}", file=sys.stderr)
            return 1
        if abs(block.dbu - layout.dbu) > 1e-12:
            print(f"{path} has a database unit of {block.dbu}, the design {layout.dbu}", file=sys.stderr)
            return 1
        target.clear()
        layers = {index: layout.layer(block.get_info(index)) for index in block.layer_indexes()}
        copies = {source.cell_index(): target.cell_index()}
        reused = set()
        for index in source.called_cells():
            child = block.cell(index)
            if child.name in drawn and layout.has_cell(child.name):
                copies[index] = layout.cell(child.name).cell_index()
                reused.add(index)
            else:
                copies[index] = layout.add_cell(child.name)
        for index, copy in copies.items():
            if index in reused:
                continue
            original = block.cell(index)
            cell = layout.cell(copy)
            for layer, target_layer in layers.items():
                cell.shapes(target_layer).insert(original.shapes(layer))
            for instance in original.each_inst():
                array = instance.cell_inst.dup()
                array.cell_index = copies[instance.cell_index]
                cell.insert(array)
        print(f"{name}: layout of {len(copies)} cells from {path}")

    # Placed blocks must not overlap, which a wrong orientation offset would show.
    blocks = {entry.partition("=")[0] for entry in args.block}
    boxes = [instance.bbox() for instance in top.each_inst() if instance.cell.name in blocks]
    for first, second in itertools.combinations(boxes, 2):
        if first.overlaps(second):
            print(f"blocks overlap in the GDS at {first} and {second}", file=sys.stderr)
            return 1

    # Only the design's own tree goes out, without the rest of the libraries.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)

    missing = []
    for cell in result.each_cell():
        if cell.is_empty() and not (empty and empty.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        print("cells without a layout: " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    result.write(args.out, save)
    print(f"{args.out}: {result.cells()} cells, top {top.name}, "
          f"{sum(1 for _ in result.top_cell().each_inst())} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
