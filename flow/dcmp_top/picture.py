# ============================================================================
# picture.py
# Pictures of the placed top, drawn by klayout from its DEF
# ============================================================================

import re

import pya

CELL_LAYER = pya.LayerInfo(200, 0, "cells")
BLOCK_LAYER = pya.LayerInfo(201, 0, "blocks")
SHOWN = {
    "cells": (0x4a90d9, 0x2c5a8a),
    "blocks": (0xd98c3a, 0xffb060),
    "OUTLINE": (None, 0xffffff),
    "M4.PIN": (0xffffff, 0xffffff),
    "M6.PIN": (0xffffff, 0xffffff),
    "M7.PIN": (0xffffff, 0xffffff),
}
GRID = {"M5": 0x2e8b57, "M6": 0x9acd32, "M7": 0xc0c0c0, "M8": 0x8a2be2, "M9": 0xff4040}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            sizes[name] = (float(size[1]), float(size[2]), kind[1] if kind else "CORE")
    return sizes


def show(grid, path):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split(",")
    config.read_lef_with_def = False
    config.produce_routing = False
    config.produce_special_routing = grid
    config.produce_via_geometry = grid
    config.produce_lef_pins = False
    # Obstructions give each abstract a bounding box, without which a
    # mirrored (FS) block is drawn outside the die. They stay hidden.
    config.produce_obstructions = True
    config.produce_labels = False
    config.produce_pin_names = False
    layout = pya.Layout()
    layout.read(design, options)

    # The abstracts carry no outline: each cell and block gets its box.
    cells, blocks = layout.layer(CELL_LAYER), layout.layer(BLOCK_LAYER)
    for name, (width, height, kind) in lef_sizes(config.lef_files).items():
        if layout.has_cell(name):
            box = pya.DBox(0, 0, width, height)
            layout.cell(name).shapes(blocks if kind == "BLOCK" else cells).insert(box)

    view = pya.LayoutView()
    view.show_layout(layout, True)
    view.max_hier()
    view.set_config("background-color", "#101010")
    properties = view.begin_layers()
    while not properties.at_end():
        current = properties.current()
        name = current.source_name or layout.get_info(current.source_layer_index).name
        base = name.split(".")[0]
        if name in SHOWN:
            fill, frame = SHOWN[name]
            current.visible = True
            current.transparent = False
            # Over the grid the cells and blocks are drawn hollow, so the
            # straps across the tiles stay in sight.
            current.dither_pattern = 0 if fill is not None and not grid else 1
            if fill is not None:
                current.fill_color = fill
            current.frame_color = frame
        elif grid and base in GRID and "PIN" not in name:
            current.visible = True
            current.fill_color = GRID[base]
            current.frame_color = GRID[base]
            current.dither_pattern = 2
        else:
            current.visible = False
        properties.next()
    view.zoom_fit()
    view.save_image(path, 2400, 1300)


# Cells and macros, then the supply grid over them
show(False, picture)
show(True, picture.replace(".png", "_grid.png"))
