import re

import pya

width = int(globals().get("width", "1600"))

# die, tile instances, strip regions, their groups and the grid straps from the DEF
units = 1000.0
die = None
tiles = []
regions = {}
groups = {}
straps = []
section = None
net = None
group_region = None
group_members = []
stripe = re.compile(r"(?:ROUTED|NEW) (M7|M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif re.match(r"(REGIONS|COMPONENTS|SPECIALNETS|GROUPS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "REGIONS":
            found = re.match(r"\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                corners = [int(value) / units for value in found.groups()[1:]]
                regions[found.group(1)] = pya.DBox(*corners)
        elif section == "COMPONENTS":
            found = re.match(r"\s*- (\S+) ssm_tile \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                tiles.append((found.group(1), int(found.group(2)) / units, int(found.group(3)) / units,
                              found.group(4)))
        elif section == "SPECIALNETS":
            named = re.match(r"\s*- (\S+)", line)
            if named:
                net = named.group(1)
            wire = stripe.search(line)
            if wire:
                layer, wire_width, x0, y0, x1, y1 = wire.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                half = int(wire_width) / units / 2
                box = pya.DBox(int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units)
                if box.width() == 0:
                    box = box.enlarged(pya.DVector(half, 0))
                else:
                    box = box.enlarged(pya.DVector(0, half))
                straps.append((layer, net, box))
        elif section == "GROUPS":
            group_members += re.findall(r"\b(u_[A-Za-z0-9_]+)\.", line)
            found = re.search(r"\+ REGION (\S+)", line)
            if found:
                groups.setdefault(found.group(1), set()).update(group_members)
                group_members = []

if die is None or not tiles or not regions or not straps:
    raise RuntimeError(f"{def_file}: die, tiles, regions or grid straps missing")

# tile outline from its LEF
with open(tile_lef) as stream:
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", stream.read())
tile_width, tile_height = float(size.group(1)), float(size.group(2))
tile_boxes = []
for name, x, y, orient in sorted(tiles, key=lambda tile: int(tile[0].rsplit("tile", 1)[1])):
    turned = orient in ("E", "W", "FE", "FW")
    tile_boxes.append((name, pya.DBox(x, y, x + (tile_height if turned else tile_width),
                                      y + (tile_width if turned else tile_height))))

# bumps at their centres, as the grid note's bump table gives them
bump_sites = []
with open(bump_table) as stream:
    listing = stream.read()
for found in re.finditer(r"^\d+\s+\d+\s+([0-9.]+)\s+([0-9.]+)\s+(VDD|VSS)\s", listing, re.MULTILINE):
    bump_sites.append((found.group(3), float(found.group(1)), float(found.group(2))))
counted = re.search(r"^bump_table (\d+) bumps", listing, re.MULTILINE)
if not bump_sites or counted is None or int(counted.group(1)) != len(bump_sites):
    raise RuntimeError(f"{bump_table}: no bump table, or not the count that it states")
bump_columns = sorted({x for _, x, _ in bump_sites})
bump_rows = sorted({y for _, _, y in bump_sites})
pitches = sorted({round(high - low, 2) for line in (bump_columns, bump_rows) for low, high in zip(line, line[1:])})

# lower metals of the merged layout as a grey background
margin = 24
legend_height = 150
scale = (width - 2 * margin) / die.width()
die_pixels = (width - 2 * margin, int(round(die.height() * scale)))
height = margin + die_pixels[1] + legend_height

view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.clear_layers()
for number in (19, 20, 30, 40, 50, 60):
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/0@1"
    layer.fill_color = 0xd6d6d6
    layer.frame_color = 0xd6d6d6
    layer.dither_pattern = 0
    layer.width = 0
    view.insert_layer(view.end_layers(), layer)
background = view.get_image_with_options(die_pixels[0], die_pixels[1], 0, 1, 0, die, False)

canvas = pya.QImage(width, height, pya.QImage.Format_ARGB32)
canvas.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(canvas)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.drawImage(margin, margin, background)


def to_pixels(box):
    left = margin + (box.left - die.left) * scale
    top = margin + (die.top - box.top) * scale
    return pya.QRectF(left, top, box.width() * scale, box.height() * scale)


def color(hex_code, alpha=255):
    value = pya.QColor(hex_code)
    value.setAlpha(alpha)
    return value


def stroke(ink, line_width, style=pya.Qt.SolidLine):
    pen = pya.QPen(ink)
    pen.setWidthF(line_width)
    pen.setStyle(style)
    return pen


def label(rect, text, size, weight=pya.QFont.Bold, rotate=False, ink="#000000", plate="#ffffff"):
    font = pya.QFont("DejaVu Sans", size)
    font.setPixelSize(size)
    font.setWeight(weight)
    painter.setFont(font)
    metrics = pya.QFontMetrics(font)
    text_width = metrics.horizontalAdvance(text) if hasattr(metrics, "horizontalAdvance") else metrics.width(text)
    text_height = metrics.height()
    painter.save()
    painter.translate(rect.center())
    if rotate:
        painter.rotate(-90)
    box = pya.QRectF(-text_width / 2 - 5, -text_height / 2 - 2, text_width + 10, text_height + 4)
    painter.setPen(stroke(color(ink), 1))
    painter.setBrush(pya.QBrush(color(plate, 225)))
    painter.drawRoundedRect(box, 4, 4)
    painter.drawText(box, text, pya.QTextOption(pya.Qt.AlignCenter))
    painter.restore()


# strip and tile tints
strip_colors = {"west_strip": "#f5a623", "east_strip": "#d81b60", "south_strip": "#2e9d4c"}
strip_inks = {"west_strip": "#8a4b00", "east_strip": "#880e4f", "south_strip": "#1b5e20"}
painter.setPen(pya.Qt.NoPen)
for name, box in regions.items():
    painter.setBrush(pya.QBrush(color(strip_colors.get(name, "#808080"), 110)))
    painter.drawRect(to_pixels(box))
painter.setBrush(pya.QBrush(color("#64b5f6", 120)))
for name, box in tile_boxes:
    painter.drawRect(to_pixels(box))

# grid straps as lines on their centres: a colour for each layer, VDD solid and VSS dashed
layer_colors = {"M7": "#00897b", "M8": "#ef6c00", "M9": "#6a1b9a"}
layer_pens = {"M7": 1.6, "M8": 2.0, "M9": 3.0}
for layer in ("M7", "M8", "M9"):
    for strap_layer, strap_net, box in straps:
        if strap_layer != layer:
            continue
        rect = to_pixels(box)
        pen = stroke(color(layer_colors[layer], 210), layer_pens[layer])
        if strap_net != "VDD":
            pen.setDashPattern([3, 2])
        painter.setPen(pen)
        centre = rect.center()
        if rect.width < rect.height:
            painter.drawLine(pya.QPointF(centre.x, rect.top), pya.QPointF(centre.x, rect.bottom))
        else:
            painter.drawLine(pya.QPointF(rect.left, centre.y), pya.QPointF(rect.right, centre.y))

# outlines over the grid
painter.setBrush(pya.Qt.NoBrush)
for name, box in regions.items():
    painter.setPen(stroke(color(strip_colors.get(name, "#808080")), 3, pya.Qt.DashLine))
    painter.drawRect(to_pixels(box))
painter.setPen(stroke(color("#0d47a1"), 3))
for name, box in tile_boxes:
    painter.drawRect(to_pixels(box))
painter.setPen(stroke(color("#000000"), 2))
painter.drawRect(to_pixels(die))

# bumps
bump_radius = 3.5 * scale
for bump_net, x, y in bump_sites:
    centre = pya.QPointF(margin + (x - die.left) * scale, margin + (die.top - y) * scale)
    painter.setPen(stroke(color("#000000"), 1.5))
    painter.setBrush(pya.QBrush(color("#e53935" if bump_net == "VDD" else "#1e88e5")))
    painter.drawEllipse(centre, bump_radius, bump_radius)

# labels
for name, box in tile_boxes:
    label(to_pixels(box), name, 26)
for name, box in regions.items():
    members = ", ".join(sorted(groups.get(name, [])))
    text = name.replace("_", " ") + (f": {members}" if members else "")
    rect = to_pixels(box)
    label(rect, text, 16, rotate=rect.height > rect.width, ink=strip_inks.get(name, "#000000"))


# channel widths, labelled where the channel is farthest from a bump
def clear_spot(box):
    steps = 40
    along_x = box.width() > box.height()
    best = None
    for step in range(1, steps):
        fraction = step / steps
        point = pya.DPoint(box.left + fraction * box.width(), box.center().y) if along_x else \
            pya.DPoint(box.center().x, box.bottom + fraction * box.height())
        distance = min(point.distance(pya.DPoint(x, y)) for _, x, y in bump_sites)
        if best is None or distance > best[0]:
            best = (distance, point)
    return best[1]


columns = sorted({box.left for _, box in tile_boxes})
rows = sorted({box.bottom for _, box in tile_boxes})
first = tile_boxes[0][1]
if len(columns) > 1:
    gap = columns[1] - (columns[0] + first.width())
    spot = clear_spot(pya.DBox(columns[0] + first.width(), first.bottom, columns[1], first.top))
    label(to_pixels(pya.DBox(spot, spot)), f"{gap:.2f} um", 13, weight=pya.QFont.Normal, rotate=True)
if len(rows) > 1:
    gap = rows[1] - (rows[0] + first.height())
    spot = clear_spot(pya.DBox(first.left, rows[0] + first.height(), first.right, rows[1]))
    label(to_pixels(pya.DBox(spot, spot)), f"{gap:.2f} um", 13, weight=pya.QFont.Normal)

# legend
top = margin + die_pixels[1] + 16
font = pya.QFont("DejaVu Sans", 15)
font.setPixelSize(15)
painter.setFont(font)
entries = [
    ("box", "#64b5f6", "#0d47a1", "tile instance"),
    ("box", strip_colors["west_strip"], strip_colors["west_strip"], "west strip"),
    ("box", strip_colors["east_strip"], strip_colors["east_strip"], "east strip"),
    ("box", strip_colors["south_strip"], strip_colors["south_strip"], "south strip"),
    ("line", "M7", "VDD", "M7 VDD strap"), ("line", "M7", "VSS", "M7 VSS strap"),
    ("line", "M8", "VDD", "M8 VDD strap"), ("line", "M8", "VSS", "M8 VSS strap"),
    ("line", "M9", "VDD", "M9 VDD strap"), ("line", "M9", "VSS", "M9 VSS strap"),
    ("bump", "#e53935", "", "VDD bump"), ("bump", "#1e88e5", "", "VSS bump"),
    ("box", "#d6d6d6", "#d6d6d6", "M1 to M6 wiring"),
    ("text", "", "", f"die {die.width():.2f} x {die.height():.2f} um, {len(bump_sites)} bumps"),
]
slot = (width - 2 * margin) / 5
for index, (kind, first_color, second, text) in enumerate(entries):
    x = margin + (index % 5) * slot
    y = top + (index // 5) * 40
    swatch = pya.QRectF(x, y, 44, 22)
    if kind == "box":
        painter.setPen(stroke(color(second), 2))
        painter.setBrush(pya.QBrush(color(first_color, 110)))
        painter.drawRect(swatch)
    elif kind == "line":
        pen = stroke(color(layer_colors[first_color]), layer_pens[first_color] + 1)
        if second != "VDD":
            pen.setDashPattern([3, 2])
        painter.setPen(pen)
        painter.drawLine(pya.QPointF(x, y + 11), pya.QPointF(x + 44, y + 11))
    elif kind == "bump":
        painter.setPen(stroke(color("#000000"), 2))
        painter.setBrush(pya.QBrush(color(first_color)))
        painter.drawEllipse(pya.QPointF(x + 22, y + 11), 10, 10)
    painter.setPen(stroke(color("#000000"), 1))
    text_box = pya.QRectF(x, y, 2 * slot, 22) if kind == "text" else pya.QRectF(x + 54, y, slot - 60, 22)
    painter.drawText(text_box, text, pya.QTextOption(pya.Qt.AlignVCenter | pya.Qt.AlignLeft))

painter.end()
if not canvas.save(out, "PNG"):
    raise RuntimeError(f"cannot write {out}")
print(f"{out}: {width} x {height} px, {len(tile_boxes)} tiles, {len(regions)} strips, {len(straps)} straps, "
      f"{len(bump_sites)} bumps in {len(bump_columns)} columns and {len(bump_rows)} rows, "
      f"pitch {', '.join(f'{value:.2f}' for value in pitches)} um")
