"""GDS stream of a routed block"""

import argparse
import os
import re
import sys

import klayout.db as db

# Routing layers of the platform's layer map
WIRES = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}
VIAS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0)}


# Count shapes per layer through the hierarchy
def count_shapes(layout, top, layers):
    counts = {}
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        counts[name] = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index).each())
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file whose LEF paths suit the DEF's folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts of the kit")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--black-boxes", default="", help="pattern of cells that have no layout")
    parser.add_argument("--top-layer", default="M6", help="highest signal layer, which must carry wires")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    top_number = int(args.top_layer[1:])
    wire_layers = {name: layer for name, layer in WIRES.items() if int(name[1:]) <= top_number}
    via_layers = {name: layer for name, layer in VIAS.items() if int(name[1:]) < top_number}

    # Check the LEF files. KLayout looks for them from the DEF's folder and, missing the
    # technology LEF, drops the vias with a warning only.
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    # Read each hardened block's abstract too: without its size, the DEF reader places a
    # mirrored block about the wrong line
    lefs = list(options.lefdef_config.lef_files) + [os.path.abspath(lef) for lef in args.block_lef]
    options.lefdef_config.lef_files = lefs
    def_folder = os.path.dirname(os.path.abspath(args.def_file))
    missing = [lef for lef in lefs if not os.path.isfile(os.path.join(def_folder, lef))]
    if missing:
        print(f"ERROR LEF files not found from {def_folder}: {', '.join(missing)}")
        sys.exit(1)

    # Read the DEF
    layout = db.Layout()
    print(f"Reading {args.def_file} with {len(lefs)} LEF files")
    layout.read(args.def_file, options)
    top_index = layout.cell(args.design).cell_index()

    # List the vias that the routing uses
    with open(args.def_file) as handle:
        text = handle.read()
    routing = text[text.find("\nSPECIALNETS "):]
    keywords = {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP", "SHAPE", "STYLE", "TAPER", "TAPERRULE"}
    used = sorted(set(re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", routing)) - keywords)

    # Replace the cells with the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        print(f"Merging {gds}")
        layout.read(gds)

    # Replace each hardened block's abstract with its layout. The block's copies of the kit's
    # cells are skipped, so that their shapes are not doubled, and the abstract is renamed
    # first because the reader skips a cell that exists even when empty.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for entry in args.block:
        name, gds = entry.split("=", 1)
        abstract = layout.cell(name)
        if abstract is None:
            print(f"ERROR block {name} is not in the DEF")
            sys.exit(1)
        abstract.name = name + "__abstract"
        print(f"Merging {gds} for block {name}")
        layout.read(gds, merge)
        placed = layout.cell(name)
        if placed is None or placed.is_empty():
            print(f"ERROR {gds} holds no layout of {name}")
            sys.exit(1)
        users = 0
        for parent in list(abstract.each_parent_cell()):
            for inst in layout.cell(parent).each_inst():
                if inst.cell_index == abstract.cell_index():
                    inst.cell_index = placed.cell_index()
                    users += 1
        layout.delete_cell(abstract.cell_index())
        print(f"Block {name}: {users} instances")

    # Copy the design's own tree
    stream = db.Layout()
    stream.dbu = layout.dbu
    top = stream.create_cell(args.design)
    top.copy_tree(layout.cell(args.design))

    # Check vias and black boxes
    errors = [f"via {name} is used by the DEF but missing from the layout" for name in used
              if not stream.has_cell("VIA_" + name)]
    print(f"Vias used by the DEF: {', '.join(used)}")
    black_boxes = re.compile(args.black_boxes) if args.black_boxes else None
    boxes = []
    for cell in stream.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if black_boxes and black_boxes.fullmatch(cell.name):
            boxes.append(cell.name)
        else:
            errors.append(f"cell {cell.name} has no layout")
    print(f"Black boxes: {', '.join(sorted(boxes)) or 'none'}")

    # Count wires and vias
    wires = count_shapes(stream, top, wire_layers)
    vias = count_shapes(stream, top, via_layers)
    print("Wires: " + ", ".join(f"{name} {count}" for name, count in wires.items()))
    print("Vias: " + ", ".join(f"{name} {count}" for name, count in vias.items()))
    errors += [f"no {name} shapes, so the DEF's routing was lost"
               for name, count in {**wires, **vias}.items() if not count]

    # Write the stream
    if errors:
        for error in errors:
            print(f"ERROR {error}")
        sys.exit(1)
    stream.write(args.out)
    print(f"Written {args.out}: {sum(1 for _ in stream.each_cell())} cells")


if __name__ == "__main__":
    main()
