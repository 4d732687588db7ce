#!/usr/bin/env python3
"""Draw the routed block from its DEF: cells coloured by unit with the macros and the power grid, and the M7
layer alone with enlarged windows where the reserved tracks can be seen."""
import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS AND COLOURS
# The first pattern that matches an instance name sets its unit.
UNITS = [
    ("lane_even", r"gen_lane\[[0246]\]\.", 0x3b7dd8),
    ("lane_odd", r"gen_lane\[[1357]\]\.", 0x35b79f),
    ("ingress", r"(u_ingress|gen_bus_stage)", 0xa66bd6),
    ("selector", r"u_selector\.", 0xf2d04b),
    ("allocator", r"u_allocator\.", 0xf28e2b),
    ("egress", r"u_egress\.", 0xe8505b),
    ("config", r"u_config_regs\.", 0xff9fc0),
    ("test", r"(u_tap|u_bist_control|u_trst_sync|u_rst_sync)\.", 0x7fe3f0),
]
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
BUFFER_COLOUR = 0x8a8a8a
PHYSICAL_COLOUR = 0x262630
MACRO_COLOURS = {
    "fakeregfile_128x64": 0xe6e6e6,
    "fakeregfile_64x64": 0xb9b9b9,
    "fakeram_256x64": 0xf7f2d0,
}
BACKGROUND = "#0b0b10"

# M7 PICTURE
SIGNAL_COLOUR = 0xf5b041
SUPPLY_COLOUR = 0xe2453c
RESERVED_COLOUR = 0x4d86e8
WINDOW_COLOUR = 0xffffff
ECO_COLOUR = 0xffffff
ECO_CELL = re.compile(r"\.eco_cell_")
WINDOW_SIZE = (3.0, 2.0)  # um
WINDOW_COUNT = 3


def lef_sizes(lef_files):
    """Width and height in um of every LEF macro."""
    sizes = {}
    for name in lef_files:
        text = pathlib.Path(name).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def def_components(def_file):
    """Name, master, x, y (lower left, database units) and orientation of every placed component."""
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    inside = False
    pending = ""
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if not inside:
                continue
            pending += line
            if ";" not in line:
                continue
            match = component.match(pending.replace("\n", " "))
            pending = ""
            if match:
                name, master, x, y, orientation = match.groups()
                yield name.replace("\\", ""), master, int(x), int(y), orientation


def read_def(def_file, lef_files):
    """The DEF's wires, supply straps and M7 blockages, each kind on layers of its own."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(pathlib.Path(name).resolve()) for name in lef_files]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.routing_suffix = ""
    config.special_routing_suffix = ".SUPPLY"
    config.special_routing_datatype = 5
    config.blockages_suffix = ".RESERVED"
    config.produce_pins = False
    config.produce_labels = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def layer_region(layout, name):
    """All shapes of the named layer under the top cell, flat and merged."""
    cell = layout.top_cell()
    region = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            region += db.Region(cell.begin_shapes_rec(index))
    return region.merged()


def die_box(def_file):
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return db.Box(*(int(value) for value in match.groups()))
    raise ValueError(f"{def_file}: no DIEAREA")


class Picture:
    """A layout of flat shapes on named layers, each drawn with its own colour and pattern."""

    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, name, fill, frame=None, pattern=0):
        index = self.layout.layer(db.LayerInfo(len(self.styles) + 1, 0, name))
        self.styles.append((index, fill, fill if frame is None else frame, pattern))
        return index

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, pattern in self.styles:
            info = self.layout.get_info(index)
            properties = lay.LayerProperties()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.timer()
        height = round(width * box.height() / box.width())
        view.save_image_with_options(str(path), width, height, 0, 3, 0, box.to_dtype(self.layout.dbu), False)
        return height


def draw_cells(picture, args, sizes, wires, highlight=None):
    """Every placed cell, coloured by unit; cells whose names match highlight go on a layer of their own.
    Gives the region and the count of the highlighted cells."""
    physical = picture.layer("physical", PHYSICAL_COLOUR)
    buffers = picture.layer("buffers", BUFFER_COLOUR)
    units = [(re.compile(pattern), picture.layer(name, colour)) for name, pattern, colour in UNITS]
    macros = {name: picture.layer(name, colour, 0x000000) for name, colour in MACRO_COLOURS.items()}
    marked = picture.layer("patch", ECO_COLOUR, 0x000000) if highlight else None
    scale = round(1 / wires.dbu)
    region = db.Region()
    count = 0
    for name, master, x, y, orientation in def_components(args.def_file):
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * scale), y + round(height * scale))
        if highlight and highlight.search(name):
            index = marked
            region.insert(box)
            count += 1
        elif master in macros:
            index = macros[master]
        elif PHYSICAL.match(master) or name.startswith("PHY_EDGE"):
            index = physical
        else:
            index = next((layer for pattern, layer in units if pattern.match(name)), buffers)
        picture.top.shapes(index).insert(box)
    return region, count


def draw_block(args, sizes, wires, die):
    picture = Picture(wires.dbu)
    draw_cells(picture, args, sizes, wires)

    # The M9 straps of the grid as a light tint, so that the cells show through.
    picture.top.shapes(picture.layer("M9", 0xd8d8d8, pattern=9)).insert(layer_region(wires, "M9.SUPPLY"))
    picture.top.shapes(picture.layer("die", 0x000000, 0x9a9a9a, pattern=1)).insert(die)
    height = picture.save(args.picture, die, args.width)
    print(f"layout_image: {args.picture}, {args.width} x {height} px")


def draw_eco(args, sizes, wires):
    """The part of the block that the functional ECO changed, its new cells in white over the others."""
    picture = Picture(wires.dbu)
    patched, count = draw_cells(picture, args, sizes, wires, highlight=ECO_CELL)
    if count == 0:
        raise ValueError("no cell of the functional ECO in the DEF")
    scale = round(1 / wires.dbu)
    box = patched.bbox().enlarged(5 * scale, 5 * scale)
    height = picture.save(args.eco, box, args.width)
    print(f"layout_image: {args.eco}, {count} ECO cells in ({box.left * wires.dbu:.1f}, {box.bottom * wires.dbu:.1f})"
          f" to ({box.right * wires.dbu:.1f}, {box.top * wires.dbu:.1f}) um, {args.width} x {height} px")


def draw_m7(args, wires, die):
    signal = layer_region(wires, "M7")
    supply = layer_region(wires, "M7.SUPPLY")
    reserved = layer_region(wires, "M7.RESERVED")
    if reserved.is_empty():
        raise ValueError("no M7 blockages in the DEF: the reserved tracks are not marked")
    covered = (signal + supply) & reserved
    print(f"layout_image: {reserved.count()} reserved M7 tracks, {covered.count()} M7 shapes on them")

    # Windows: the busiest spots of M7 signal routing, where a wire on a reserved track would show first, one
    # in each part of the block.
    scale = round(1 / wires.dbu)
    window_width, window_height = (round(size * scale) for size in WINDOW_SIZE)
    candidates = []
    for x in range(die.left, die.right - window_width, window_width):
        for y in range(die.bottom, die.top - window_height, window_height):
            box = db.Box(x, y, x + window_width, y + window_height)
            candidates.append(((signal & db.Region(box)).area(), box))
    candidates.sort(key=lambda item: -item[0])
    windows = []
    for area, box in candidates:
        if all(abs(box.center().x - other.center().x) > die.width() // 5 for other in windows):
            windows.append(box)
        if len(windows) == WINDOW_COUNT:
            break
    windows.sort(key=lambda box: box.left)

    picture = Picture(wires.dbu)
    layers = {
        "reserved": picture.layer("reserved", RESERVED_COLOUR),
        "supply": picture.layer("supply", SUPPLY_COLOUR),
        "signal": picture.layer("signal", SIGNAL_COLOUR),
        "frame": picture.layer("frame", WINDOW_COLOUR, WINDOW_COLOUR, pattern=1),
    }
    shapes = {"reserved": reserved, "supply": supply, "signal": signal}
    # The reserved tracks are too fine to be seen whole, so the block shows the wires alone.
    for kind in ("supply", "signal"):
        picture.top.shapes(layers[kind]).insert(shapes[kind])
    picture.top.shapes(layers["frame"]).insert(die)

    # Enlarged copies of the windows in a row under the block.
    gap = die.width() // 60
    panel_width = (die.width() - (WINDOW_COUNT - 1) * gap) // WINDOW_COUNT
    magnification = panel_width / window_width
    panel_height = round(window_height * magnification)
    for number, window in enumerate(windows):
        left = die.left + number * (panel_width + gap)
        bottom = die.bottom - gap - panel_height
        place = db.ICplxTrans(magnification, 0, False, 0, 0)
        shift = db.Trans(left - round(window.left * magnification), bottom - round(window.bottom * magnification))
        for kind, region in shapes.items():
            detail = (region & db.Region(window)).transformed(place).transformed(shift)
            picture.top.shapes(layers[kind]).insert(detail)
        picture.top.shapes(layers["frame"]).insert(db.Box(left, bottom, left + panel_width, bottom + panel_height))
        picture.top.shapes(layers["frame"]).insert(window.enlarged(gap // 4, gap // 4))
        print(f"layout_image: window {number + 1} at ({window.left * wires.dbu:.3f}, {window.bottom * wires.dbu:.3f}) um,"
              f" {magnification:.1f} times")
    box = db.Box(die.left, die.bottom - gap - panel_height, die.right, die.top)
    height = picture.save(args.m7, box, args.width)
    print(f"layout_image: {args.m7}, {args.width} x {height} px")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--picture", required=True, help="PNG of the whole block")
    parser.add_argument("--m7", required=True, help="PNG of the M7 layer")
    parser.add_argument("--eco", help="PNG of the part that the functional ECO changed")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    wires = read_def(args.def_file, args.lef)
    die = die_box(args.def_file)
    draw_block(args, sizes, wires, die)
    draw_m7(args, wires, die)
    if args.eco:
        draw_eco(args, sizes, wires)
    return 0


if __name__ == "__main__":
    sys.exit(main())
