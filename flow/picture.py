#!/usr/bin/env python3
"""Floorplan and chosen metals of a routed DEF as a PNG for the documents (KLayout Python)."""
import os

import pya

lefs = os.environ["PICTURE_LEFS"].split()
wire_layers = os.environ.get("PICTURE_LAYERS", "").split()
block_defs = os.environ.get("PICTURE_BLOCK_DEFS", "").split()
# Optional: a file naming the cells of an earlier layout; the other cells, fill and taps aside,
# are drawn as new ones (the cells that an ECO added)
kept_cells_file = os.environ.get("PICTURE_KEPT_CELLS", "")
width, height = (int(value) for value in os.environ["PICTURE_SIZE"].split("x"))

WHITE = 0xffffff
CELLS_COLOR = 0xe4dfd0
PARTITION_COLOR = 0xd3e0f4
PARTITION_FRAME = 0x1f3d73
BANK_COLOR = 0x52648c
BANK_FRAME = 0x1c2740
LABEL_COLOR = 0x101c33
NEW_CELLS_COLOR = 0xe03131
WIRE_COLORS = [0xae3ec9, 0xf08c00, 0x2b8a3e, 0x1971c2]
WIRE_OPACITY = 0.4
MARGIN = 6
LABEL_SIZE = 15
LEGEND_SIZE = 11
LEGEND_ROW = 20
OVERSAMPLING = 3


def read_def(path):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (1000/0)"
    config.instance_property_name = "name"

    # No GDS is loaded, so every macro is drawn from its LEF. The default mode
    # would leave each cell with a FOREIGN statement empty.
    config.macro_resolution_mode = 1

    # Supply straps and via stacks go to layers of their own, which are not drawn
    config.special_routing_suffix = ".SPECIAL"
    config.special_routing_datatype = 100
    config.via_geometry_suffix = ".VIA"
    config.via_geometry_datatype = 101

    options.lefdef_config = config
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def macros(cell):
    # SRAMs and hardened partitions are the only cells taller than ten microns
    return [instance for instance in cell.each_inst() if instance.cell.dbbox().height() > 10]


def picture_layers(layout):
    roles = {role: layout.layer(pya.LayerInfo("PICTURE_" + role.upper()))
             for role in ("cells", "new_cells", "partitions", "banks", "labels")}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name in wire_layers:
            roles[name] = index
    for name in wire_layers:
        roles.setdefault(name, layout.layer(pya.LayerInfo(name)))
    return roles


def label(string, size, x, y, align=pya.HAlign.HAlignCenter):
    text = pya.DText(string, pya.DTrans(pya.DVector(x, y)), size, -1)
    text.halign = align
    text.valign = pya.VAlign.VAlignCenter
    return text


def new_view(layout):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    # Font 2 is the scalable sans serif one
    view.set_config("text-font", "2")
    view.show_layout(layout, False)
    view.max_hier()
    return view


def coverage(view, index, box, mask_width, mask_height, frame=0):
    # One layer in black on white, so that the grey level is its coverage
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = 0
    node.frame_color = 0
    node.dither_pattern = 1 if frame else 0
    node.width = frame or 1
    view.clear_layers()
    view.insert_layer(view.end_layers(), node)
    return view.get_pixels_with_options(mask_width, mask_height, 0, OVERSAMPLING, 0, box)


def grown(mask, radius):
    halo = pya.PixelBuffer(mask.width(), mask.height())
    halo.fill(0xffffffff)
    for y in range(mask.height()):
        for x in range(mask.width()):
            if mask.pixel(x, y) & 255 < 192:
                for near_y in range(max(y - radius, 0), min(y + radius + 1, mask.height())):
                    for near_x in range(max(x - radius, 0), min(x + radius + 1, mask.width())):
                        halo.set_pixel(near_x, near_y, 0xff000000)
    return halo


def blend(image, mask, top, color, opacity):
    red, green, blue = (color >> 16) & 255, (color >> 8) & 255, color & 255
    for y in range(mask.height()):
        for x in range(mask.width()):
            cover = 255 - (mask.pixel(x, y) & 255)
            if cover == 0:
                continue
            alpha = opacity * cover / 255
            pixel = image.pixel(x, top + y)
            mixed = [int(round(old + (new - old) * alpha)) for old, new in
                     (((pixel >> 16) & 255, red), ((pixel >> 8) & 255, green), (pixel & 255, blue))]
            image.set_pixel(x, top + y, 0xff000000 | (mixed[0] << 16) | (mixed[1] << 8) | mixed[2])


def render(image, layout, roles, box, top):
    # KLayout has no alpha blending of layers, so each pass is blended here.
    # The wires are kept translucent to leave the floorplan readable.
    passes = [("cells", 0, CELLS_COLOR, 1.0),
              ("new_cells", 0, NEW_CELLS_COLOR, 1.0),
              ("partitions", 0, PARTITION_COLOR, 1.0),
              ("banks", 0, BANK_COLOR, 1.0)]
    passes += [(name, 0, WIRE_COLORS[number % len(WIRE_COLORS)], WIRE_OPACITY)
               for number, name in enumerate(wire_layers)]
    passes += [("partitions", 2, PARTITION_FRAME, 1.0),
               ("banks", 1, BANK_FRAME, 1.0)]

    view = new_view(layout)
    mask_height = int(round(box.height() * image.width() / box.width()))
    for role, frame, color, opacity in passes:
        mask = coverage(view, roles[role], box, image.width(), mask_height, frame)
        blend(image, mask, top, color, opacity)

    mask = coverage(view, roles["labels"], box, image.width(), mask_height)
    blend(image, grown(mask, 2), top, WHITE, 0.75)
    blend(image, mask, top, LABEL_COLOR, 1.0)


def text_width(string, size):
    # The stick font has no metrics in the API, so the text is drawn and measured
    layout = pya.Layout()
    cell = layout.create_cell("text")
    index = layout.layer(pya.LayerInfo("TEXT"))
    cell.shapes(index).insert(label(string, size, 0, 0, pya.HAlign.HAlignLeft))
    mask_width = int(size * len(string)) + 10
    box = pya.DBox(0, -size, mask_width, size)

    # A cell that holds nothing but text has no area, and is not drawn
    cell.shapes(layout.layer(pya.LayerInfo("AREA"))).insert(box)

    view = new_view(layout)
    mask = coverage(view, index, box, mask_width, 2 * int(size))
    columns = [x for x in range(mask_width) if any(mask.pixel(x, y) & 255 < 192 for y in range(mask.height()))]
    return columns[-1] + 1 if columns else 0


# Drawn level, its partitions and SRAM banks
layout = read_def(os.environ["PICTURE_DEF"])
top = layout.top_cell()
die = top.dbbox(layout.find_layer(pya.LayerInfo(1000, 0)))

bank_places = {}
for path in block_defs:
    block_layout = read_def(path)
    block = block_layout.top_cell()
    bank_places[block.name] = [(instance.cell.name, instance.dbbox()) for instance in macros(block)]

partitions = []
banks = []
for instance in macros(top):
    if instance.cell.name in bank_places:
        partitions.append((instance.property("name"), instance.dbbox(), instance.cell.name))
        banks += [(cell_name, instance.dcplx_trans * place) for cell_name, place in bank_places[instance.cell.name]]
    else:
        banks.append((instance.cell.name, instance.dbbox()))

roles = picture_layers(layout)
bank_region = pya.Region([place.to_itype(layout.dbu) for _, place in banks])
partition_region = pya.Region([place.to_itype(layout.dbu) for _, place, _ in partitions])
top.shapes(roles["cells"]).insert(pya.Region(die.to_itype(layout.dbu)) - partition_region - bank_region)
top.shapes(roles["partitions"]).insert(partition_region - bank_region)
top.shapes(roles["banks"]).insert(bank_region)

new_cells = 0
if kept_cells_file:
    with open(kept_cells_file) as names:
        # The database escapes brackets in names, and the DEF reader drops the escapes
        kept = {line.strip().replace("\\", "") for line in names if line.strip()}
    for instance in top.each_inst():
        # Vias are instances too, but only the design's cells carry a name
        name = instance.property("name")
        master = instance.cell.name
        if name is None or master.startswith(("FILLER", "DECAP", "TAPCELL")) or name.replace("\\", "") in kept:
            continue
        top.shapes(roles["new_cells"]).insert(instance.dbbox())
        new_cells += 1
    print(f"picture: {new_cells} cells not in {kept_cells_file}")
    if new_cells == 0:
        raise SystemExit("picture: no new cell found; the kept-cell list or the DEF's names are wrong")

# Legend rows, in a layout of its own where a micron is a pixel
entries = [("cells", f"{top.name} cells" + (" and channels" if partitions else ""))]
if new_cells:
    entries.append(("new_cells", f"cells added by the ECO ({new_cells})"))
for cell_name in sorted({cell_name for _, _, cell_name in partitions}):
    entries.append(("partitions", f"{cell_name} partition"))
for cell_name in sorted({cell_name for cell_name, _ in banks}):
    entries.append(("banks", f"SRAM bank ({cell_name})"))
entries += [(name, name) for name in wire_layers]

swatch_width = 16
x = MARGIN
row = 0
placed = []
for role, string in entries:
    entry_width = swatch_width + 5 + text_width(string, LEGEND_SIZE)
    if x + entry_width > width - MARGIN and x > MARGIN:
        x = MARGIN
        row += 1
    placed.append((role, string, x, row))
    x += entry_width + 14
legend_height = (row + 1) * LEGEND_ROW + 4

legend = pya.Layout()
legend_top = legend.create_cell("legend")
legend_roles = picture_layers(legend)
for role, string, x, row in placed:
    y = legend_height - 2 - (row + 0.5) * LEGEND_ROW
    if role in wire_layers:
        for line in range(4):
            legend_top.shapes(legend_roles[role]).insert(pya.DBox(x, y - 5 + 3 * line, x + swatch_width, y - 4 + 3 * line))
    else:
        legend_top.shapes(legend_roles[role]).insert(pya.DBox(x, y - 6, x + swatch_width, y + 6))
    legend_top.shapes(legend_roles["labels"]).insert(label(string, LEGEND_SIZE, x + swatch_width + 5, y, pya.HAlign.HAlignLeft))

# Partition names, above their banks where there are any
scale = min((width - 2 * MARGIN) / die.width(), (height - legend_height - 2 * MARGIN) / die.height())
for name, place, _ in partitions:
    inner = [bank for _, bank in banks if place.contains(bank.center())]
    floor = max(bank.top for bank in inner) if inner else place.center().y
    top.shapes(roles["labels"]).insert(label(name, LABEL_SIZE / scale, place.center().x, (floor + place.top) / 2))

# Floorplan above the legend
image = pya.PixelBuffer(width, height)
image.fill(0xffffffff)
half_width = width / scale / 2
half_height = (height - legend_height) / scale / 2
box = pya.DBox(die.center().x - half_width, die.center().y - half_height,
               die.center().x + half_width, die.center().y + half_height)
render(image, layout, roles, box, 0)
render(image, legend, legend_roles, pya.DBox(0, 0, width, legend_height), height - legend_height)
image.write_png(os.environ["PICTURE_PNG"])
