# Layout picture of a placed or routed block
#   klayout -zz -rd def_file=X.def -rd out_file=X.png [-rd extra_lefs="a.lef b.lef"] [-rd hide="M1 M2"] [-rd size="1000x900"] -r scripts/layout_picture.py
#   A top with hardened partitions: add -rd block_defs="p.def" [-rd trunk_nets=REGEX] [-rd trunk_layers="M6 M7"]
import os
import re

import pya


def layer_index(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    raise RuntimeError(f"picture: no layer {name} in the layout")


def block_macros(lef_files):
    names = set()
    for lef_file in lef_files:
        macro = None
        with open(lef_file) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and macro:
                    names.add(macro)
    return names


def add_layer(view, index, fill, frame=None, solid=True, width=1):
    node = pya.LayerPropertiesNode()
    node.source_cellview = 0
    node.source_layer_index = index
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = 0 if solid else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Read the kit's technology, cells and macros, then any extra abstracts
platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
kit_lefs = [platform + "/asap7_tech_1x_201209.lef"]
kit_lefs += sorted(platform + "/" + name for name in os.listdir(platform) if name.endswith(".lef") and "tech" not in name)
lefs = kit_lefs + [name for name in globals().get("extra_lefs", "").split() if name]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "2")
block_defs = globals().get("block_defs", "").split()

if not block_defs:
    # Draw cells and macros with the routing layers, without the supply rails
    view.load_layout(def_file, options, True)
    view.max_hier()
    hidden = tuple(globals().get("hide", "M1 M2 V1").split())
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        if node.source.split("@")[0].split(" ")[0] in hidden or node.name in hidden:
            node.visible = False
            view.set_layer_properties(layer, node)
        layer.next()

else:
    # Read the top, with net names on the wires when the clock trunk is drawn
    trunk_nets = globals().get("trunk_nets", "")
    if trunk_nets:
        options.lefdef_config.net_property_name = "net"
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    outline = layer_index(layout, "OUTLINE")
    die = layout.layer(pya.LayerInfo("die"))
    top.shapes(die).insert(top.shapes(outline))
    top.shapes(outline).clear()
    print(f"picture: read {def_file}, top {top.name}")

    # Substitute each partition's routed layout for its abstract
    macros = block_macros(kit_lefs)
    block_options = pya.LoadLayoutOptions()
    block_options.lefdef_config.lef_files = kit_lefs
    block_options.lefdef_config.macro_resolution_mode = 1
    for block_def in block_defs:
        block = pya.Layout()
        block.read(block_def, block_options)
        block_top = block.top_cell()
        abstract = layout.cell(block_top.name)
        copies = 0 if abstract is None else sum(1 for _ in abstract.each_parent_inst())
        if copies == 0:
            raise RuntimeError(f"picture: {def_file} places no {block_top.name}")

        # Move the partition's boundary and cells apart from the top's own
        block_outline = layer_index(block, "OUTLINE")
        boundary = block.layer(pya.LayerInfo("partition"))
        block_top.shapes(boundary).insert(block_top.shapes(block_outline))
        block_top.shapes(block_outline).clear()
        block.set_info(block_outline, pya.LayerInfo("partition cells"))

        # Fill every macro's outline
        macro_layer = block.layer(pya.LayerInfo("macro"))
        macro_cells = set()
        for cell in block.each_cell():
            if cell.name in macros:
                cell.shapes(macro_layer).insert(cell.bbox_per_layer(block_outline))
                macro_cells.add(cell.cell_index())
        placed = sum(1 for instance in block_top.each_inst() if instance.cell_index in macro_cells)
        if placed == 0:
            raise RuntimeError(f"picture: {block_def} places no macro")

        abstract.clear()
        abstract.copy_tree(block_top)
        print(f"picture: {block_top.name} from {block_def}, {placed} macros, {copies} copies")

    # Copy the clock trunk wires to a layer of their own
    trunk = layout.layer(pya.LayerInfo("trunk"))
    if trunk_nets:
        pattern = re.compile(trunk_nets)
        wires = 0
        trunk_layers = globals().get("trunk_layers", "M6 M7")
        for name in trunk_layers.split():
            for shape in top.shapes(layer_index(layout, name)).each():
                net = shape.property("net")
                if net is not None and pattern.fullmatch(str(net)):
                    top.shapes(trunk).insert(shape)
                    wires += 1
        if wires == 0:
            raise RuntimeError(f"picture: no wire of a net matching {trunk_nets} on {trunk_layers}")
        print(f"picture: {wires} clock trunk wires on nets matching {trunk_nets}")

    # Draw outlines, macros and cells only, so the partitions stand apart from the spine
    view.show_layout(layout, True)
    view.max_hier()
    view.clear_layers()
    add_layer(view, layer_index(layout, "partition"), 0xdde5ee, 0x1f3b5a, width=2)
    add_layer(view, layer_index(layout, "partition cells"), 0xb4c4d8)
    add_layer(view, outline, 0x2e8b57)
    add_layer(view, layer_index(layout, "macro"), 0xe8741e, 0x7a3300)
    add_layer(view, trunk, 0xd0021b, width=3)
    add_layer(view, die, 0x000000, solid=False)

view.zoom_fit()

width, height = (int(number) for number in globals().get("size", "1000x900").split("x"))
view.save_image(out_file, width, height)
print(f"picture: {out_file}")
