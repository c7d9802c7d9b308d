import os
import re
import sys

import pya


def give_up(text):
    print(f"eco_picture FAIL {text}")
    sys.stdout.flush()
    os._exit(1)


for setting in ("release_def", "eco_def", "lefs", "out"):
    if setting not in globals():
        give_up(f"{setting} is not set")
width = int(globals().get("width", "1000"))
prefix = globals().get("prefix", "eco1_")
lef_files = lefs.split()
for path in lef_files + [release_def, eco_def]:
    if not os.path.isfile(path):
        give_up(f"no file {path}")


# cells by instance name, each with its master and outline, from a DEF read with the kit's LEFs
def read_layout(path):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.instance_property_name = "name"
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (235/0)"
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = pya.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        give_up(f"cannot read {path}: {error}")
    top = layout.top_cell()
    outline = layout.find_layer(235, 0)
    if top is None or outline is None or top.shapes(outline).is_empty():
        give_up(f"{path}: no design or no die area")
    die = pya.Region(top.shapes(outline)).bbox().to_dtype(layout.dbu)
    cells = {}
    for instance in top.each_inst():
        name = instance.property("name")
        if name is None:
            continue
        box = instance.cell.dbbox_per_layer(outline)
        if box.empty():
            give_up(f"{path}: no outline for {name} ({instance.cell.name}) in the LEFs")
        cells[str(name)] = (instance.cell.name, instance.dcplx_trans * box)
    if not cells:
        give_up(f"{path}: no placed cells")
    return layout, top.name, die, cells


_, release_design, release_die, release = read_layout(release_def)
layout, design, die, eco = read_layout(eco_def)
if release_design != design:
    give_up(f"designs differ: {release_design} in {release_def}, {design} in {eco_def}")
if release_die != die:
    give_up(f"die areas differ: {release_die} in {release_def}, {die} in {eco_def}")

# fill, decaps and taps are placed again around any change, so only logic cells are compared
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
logic_release = {name: cell for name, cell in release.items() if not physical.match(cell[0])}
logic_eco = {name: cell for name, cell in eco.items() if not physical.match(cell[0])}

copied = sorted(name for name in logic_eco if name not in logic_release and name.startswith(prefix))
repaired = sorted(name for name in logic_eco if name not in logic_release and not name.startswith(prefix))
resized = sorted(name for name in logic_eco if name in logic_release and logic_eco[name][0] != logic_release[name][0])
removed = sorted(name for name in logic_release if name not in logic_eco)
moved = sorted(name for name in logic_eco if name in logic_release and name not in resized
               and logic_eco[name][1] != logic_release[name][1])

early = [name for name in logic_release if name.startswith(prefix)]
if early:
    give_up(f"{release_def} already holds {len(early)} cells named {prefix}*, such as {early[0]}")
if not copied:
    give_up(f"{eco_def} holds no cell named {prefix}*")

# picture size
margin = 24
title_height = 56
legend_height = 96
scale = (width - 2 * margin) / die.width()
die_pixels = (width - 2 * margin, int(round(die.height() * scale)))
height = title_height + die_pixels[1] + legend_height

# routing of the ECO'd tile as a pale background
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.clear_layers()
for number in (12, 14, 16, 18, 20, 22):
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/0@1"
    layer.fill_color = 0xebebeb
    layer.frame_color = 0xebebeb
    layer.dither_pattern = 0
    layer.width = 0
    view.insert_layer(view.end_layers(), layer)
background = view.get_image_with_options(die_pixels[0], die_pixels[1], 0, 1, 0, die, False)

canvas = pya.QImage(width, height, pya.QImage.Format_ARGB32)
canvas.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(canvas)
painter.drawImage(margin, title_height, background)


def to_pixels(box, least=0.0):
    left = margin + (box.left - die.left) * scale
    top = title_height + (die.top - box.top) * scale
    rect = pya.QRectF(left, top, box.width() * scale, box.height() * scale)
    if rect.width < least or rect.height < least:
        centre = rect.center()
        grown_width = max(rect.width, least)
        grown_height = max(rect.height, least)
        rect = pya.QRectF(centre.x - grown_width / 2, centre.y - grown_height / 2, grown_width, grown_height)
    return rect


def color(hex_code, alpha=255):
    value = pya.QColor(hex_code)
    value.setAlpha(alpha)
    return value


def stroke(ink, line_width):
    pen = pya.QPen(ink)
    pen.setWidthF(line_width)
    return pen


# every other logic cell dim, then the ECO's cells over it
dim = "#d2d2d2"
copy_color = "#1565c0"
repair_color = "#ef6c00"
removed_color = "#c2185b"
changed = set(copied) | set(repaired) | set(resized)
painter.setPen(pya.Qt.NoPen)
painter.setBrush(pya.QBrush(color(dim)))
for name, (_, box) in logic_eco.items():
    if name not in changed:
        painter.drawRect(to_pixels(box))

# Marks are drawn at least a few pixels wide, since a cell is 0.27 um tall, and removed cells are outlined last so
# that the new cells in their places leave them visible.
painter.setRenderHint(pya.QPainter.Antialiasing, True)
for names, ink in ((copied, copy_color), (repaired + resized, repair_color)):
    painter.setPen(stroke(color(ink), 0.8))
    painter.setBrush(pya.QBrush(color(ink, 230)))
    for name in names:
        painter.drawRect(to_pixels(logic_eco[name][1], 2.5))
painter.setPen(stroke(color(removed_color), 1.4))
painter.setBrush(pya.Qt.NoBrush)
for name in removed:
    painter.drawRect(to_pixels(logic_release[name][1], 4.0))
painter.setPen(stroke(color("#000000"), 1.5))
painter.setBrush(pya.Qt.NoBrush)
painter.drawRect(to_pixels(die))


def write(rect, text, size, weight=pya.QFont.Normal, align=pya.Qt.AlignLeft):
    font = pya.QFont("DejaVu Sans", size)
    font.setPixelSize(size)
    font.setWeight(weight)
    painter.setFont(font)
    painter.setPen(stroke(color("#000000"), 1))
    painter.drawText(rect, text, pya.QTextOption(align | pya.Qt.AlignVCenter))


# title and legend
write(pya.QRectF(margin, 8, width - 2 * margin, 26), f"{design}: cells that the ECO added, resized and removed", 20,
      pya.QFont.Bold)
write(pya.QRectF(margin, 32, width - 2 * margin, 20),
      f"{eco_def} against {release_def}, {die.width():.2f} x {die.height():.2f} um", 13)
entries = [
    ("fill", copy_color, f"added by the cone copy ({prefix}*): {len(copied)}"),
    ("fill", repair_color, f"added by repair: {len(repaired)}, resized: {len(resized)}"),
    ("frame", removed_color, f"removed: {len(removed)}, outlined where they stood"),
    ("fill", dim, f"other logic cells: {len(logic_eco) - len(changed)}"),
]
top = title_height + die_pixels[1] + 14
slot = (width - 2 * margin) / 2
for index, (kind, ink, text) in enumerate(entries):
    x = margin + (index % 2) * slot
    y = top + (index // 2) * 32
    swatch = pya.QRectF(x, y + 3, 28, 16)
    painter.setPen(stroke(color(ink), 2))
    painter.setBrush(pya.QBrush(color(ink)) if kind == "fill" else pya.Qt.NoBrush)
    painter.drawRect(swatch)
    write(pya.QRectF(x + 38, y, slot - 44, 22), text, 15)

painter.end()
if not canvas.save(out, "PNG"):
    give_up(f"cannot write {out}")
print(f"eco_picture {out}: {width} x {height} px; added by copy {len(copied)}, added by repair {len(repaired)}, "
      f"resized {len(resized)}, removed {len(removed)}; moved {len(moved)}, drawn dim")
