#!/usr/bin/env python3
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("lefs", nargs="+")
parser.add_argument("--size", type=int, default=1400)
parser.add_argument("--routed", action="store_true", help="draw the signal wires too")
args = parser.parse_args()

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = args.lefs
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_obstructions = True
lefdef.obstructions_suffix = ".OBS"
lefdef.produce_special_routing = True
lefdef.produce_pins = True
lefdef.produce_routing = args.routed
lefdef.produce_via_geometry = False

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.clear_layers()
layout = view.active_cellview().layout()

# LAYERS
# Memories show as their M4 obstruction and cells as outlines, under the
# wires of a routed tile and the M5 supply straps and pins.
styles = [
    ("OUTLINE", 0x9fb7cf, 0x4f6f8f, 1),
    ("M4.OBS", 0xd9a441, 0x8a5f12, 0),
]
if args.routed:
    styles += [
        ("M2", 0x6fa8dc, 0x6fa8dc, 1),
        ("M3", 0x93c47d, 0x93c47d, 1),
        ("M4", 0xe06666, 0xe06666, 1),
    ]
styles += [
    ("M5", 0xb4a7d6, 0x8e7cc3, 1),
    ("M5.PIN", 0xc8c8c8, 0xa0a0a0, 1),
]
found = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}
for name, fill, frame, pattern in styles:
    if name in found:
        node = lay.LayerPropertiesNode()
        node.source = f"{found[name].layer}/{found[name].datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(args.png, args.size, args.size)
