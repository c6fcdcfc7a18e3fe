# Floorplan picture of a placed database, run as: openroad -python -exit flow/floorplan_image.py DB PNG
import collections
import os
import re
import sys

os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")

import odb  # noqa: E402
import pya  # noqa: E402

if len(sys.argv) != 3:
    sys.exit("usage: floorplan_image.py PLACED_DB PNG")
database_path, image_path = sys.argv[1:]

# Units and colours
units = {
    "u_pipe0": "#d55e00", "u_pipe1": "#0072b2", "u_sb": "#009e73", "u_fb": "#56b4e9",
    "u_tagctl": "#8e44ad", "u_copy0": "#cc79a7", "u_copy1": "#cc79a7", "u_bus": "#f0e442",
    "u_csr": "#6b3a10",
}
neutral_colour = "#a8a8a8"
macro_colour = "#eef1f4"
neutral = re.compile(r"(u_clocks\.|wire|load_slew|input|output|scan_en_tree|clkbuf|clkload|hold)")
legend = [
    ("u_pipe0", units["u_pipe0"]), ("u_pipe1", units["u_pipe1"]), ("u_sb", units["u_sb"]),
    ("u_fb", units["u_fb"]), ("u_tagctl", units["u_tagctl"]), ("u_copy0/1", units["u_copy0"]),
    ("u_bus", units["u_bus"]), ("u_csr", units["u_csr"]), ("clock, buffers", neutral_colour),
    ("macros", macro_colour),
]

# Port groups, matched in order
port_groups = [
    ("scan_out", r"scan_out\["), ("scan_in", r"scan_(in\[|en$)"), ("clk, rst_n", r"(clk|rst_n)$"),
    ("ld0_req", r"ld0_req_"), ("ld0_rsp", r"ld0_rsp_"), ("ld1_req", r"ld1_req_"),
    ("ld1_rsp", r"ld1_rsp_"), ("st_req", r"st_req_"), ("l2_req", r"l2_req_"),
    ("l2_fill", r"l2_fill_"), ("l2_st", r"l2_st_"), ("l2_evict", r"l2_evict_"),
    ("l2_inv", r"l2_inv_"), ("axi", r"axi_"), ("bus_in[299:0]", r"bus_in\["),
    ("bus_out[299:0]", r"bus_out\["),
]

# Read the database
if not os.path.isfile(database_path):
    sys.exit(f"no database at {database_path}")
database = odb.read_db(odb.dbDatabase.create(), database_path)
if database is None or database.getChip() is None or database.getChip().getBlock() is None:
    sys.exit(f"{database_path} holds no block")
block = database.getChip().getBlock()
micron = block.getDefUnits()
die_box = block.getDieArea()
die_box.thisown = False
die = [die_box.xMin() / micron, die_box.yMin() / micron, die_box.xMax() / micron, die_box.yMax() / micron]
if die[2] <= die[0] or die[3] <= die[1]:
    sys.exit(f"{database_path} has no die area")

# Sort instances
macros = []
cells = {}
unit_of = {}
named = collections.Counter()
unplaced = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith("TAPCELL"):
        continue
    if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
        unplaced.append(inst.getName())
        continue
    box = inst.getBBox()
    corners = (box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)
    name = inst.getName()
    if master.isBlock():
        macros.append((name, corners))
        continue
    cells[inst.getId()] = corners
    prefix = name.split(".", 1)[0]
    if prefix in units and "." in name:
        unit_of[inst.getId()] = prefix
        named[prefix] += 1
    elif neutral.match(name):
        unit_of[inst.getId()] = "neutral"

if unplaced:
    sys.exit(f"{len(unplaced)} instances are not placed, for example {unplaced[0]}")
missing = [unit for unit in units if named[unit] == 0]
if missing:
    sys.exit("no instance matches the unit prefix " + ", ".join(missing))
if len(macros) != 16:
    sys.exit(f"expected 16 macros, found {len(macros)}")

# Units of unnamed cells
# Synthesis keeps the unit prefix on registers and clock gates only, so every other cell takes the
# unit of its nearest named cells over signal nets, by majority where several units arrive in the
# same step. Nets of over 64 cells and the neutral buffers are not crossed, to keep one unit from
# spreading through a shared reset or scan-enable tree.
neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    members = [term.getInst().getId() for term in net.getITerms()]
    members = [member for member in members if member in cells]
    if 2 <= len(members) <= 64:
        for member in members:
            neighbours[member].append(members)

frontier = [inst for inst, unit in unit_of.items() if unit != "neutral"]
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for inst in frontier:
        for members in neighbours[inst]:
            for other in members:
                if other not in unit_of:
                    votes[other][unit_of[inst]] += 1
    for other, counter in votes.items():
        unit_of[other] = counter.most_common(1)[0][0]
    frontier = list(votes)

counts = collections.Counter(unit_of.get(inst, "neutral") for inst in cells)
for unit in list(units) + ["neutral"]:
    print(f"{unit:10} {counts[unit]:6} cells, {named[unit]} by name")
print(f"{'unreached':10} {sum(1 for inst in cells if inst not in unit_of):6} cells, drawn neutral")

# Port groups and edges
groups = collections.defaultdict(list)
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    label = next((label for label, pattern in port_groups if re.match(pattern, term.getName())), None)
    if label is None:
        sys.exit(f"port {term.getName()} is in no port group")
    for pin in term.getBPins():
        for box in pin.getBoxes():
            centre = ((box.xMin() + box.xMax()) / (2 * micron), (box.yMin() + box.yMax()) / (2 * micron))
            groups[label].append(centre)
empty = [label for label, _ in port_groups if not groups[label]]
if empty:
    sys.exit("no port matches the group " + ", ".join(empty))

sides = collections.defaultdict(list)
centres = {}
for label, points in groups.items():
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    centres[label] = (x, y)
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    sides[min(distances, key=distances.get)].append(label)

# Canvas
# The picture is drawn at 800 pixels and shown at 400, so every size below is twice its shown size.
# Qt renders text only with an application object alive, so it is held until the end.
application = pya.QGuiApplication(["floorplan_image"])
font = pya.QFont("DejaVu Sans")
font.setPixelSize(24)
metrics = pya.QFontMetrics(font)
text_height = metrics.height()


def text_width(text):
    return metrics.horizontalAdvance(text)


width = 800
tick = 8
leader = 16
pad = 6
west_margin = pad + max(text_width(label) for label in sides["west"]) + leader + tick
east_margin = pad + max(text_width(label) for label in sides["east"]) + leader + tick
scale = (width - west_margin - east_margin) / (die[2] - die[0])
die_top = pad + text_height + tick
die_height = (die[3] - die[1]) * scale
legend_top = die_top + die_height + tick + text_height + 2 * pad


def px(x):
    return west_margin + (x - die[0]) * scale


def py(y):
    return die_top + (die[3] - y) * scale


# The legend takes as many columns as fit across the picture.
swatch = text_height * 0.7
for columns in range(len(legend), 0, -1):
    column_widths = [max(text_width(label) for label, _ in legend[column::columns]) + swatch + 4 * pad
                     for column in range(columns)]
    if sum(column_widths) <= width - 2 * pad:
        break
rows = -(-len(legend) // columns)
height = int(legend_top + rows * (text_height + pad) + pad)

image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setFont(font)
centred = int(pya.Qt.AlignCenter)
left_aligned = int(pya.Qt.AlignVCenter | pya.Qt.AlignLeft)

# Cell map
# Cells are about one pixel wide, so we sum cell area by unit on a 2-pixel grid, add each bin's eight
# neighbours, and colour the bin by the unit with the most area. Bins under 8% filled stay blank.
bin_size = 2
area = collections.defaultdict(collections.Counter)
for inst, (x0, y0, x1, y1) in cells.items():
    colour = units.get(unit_of.get(inst), neutral_colour)
    left, right = (px(x0) - west_margin) / bin_size, (px(x1) - west_margin) / bin_size
    top, bottom = (py(y1) - die_top) / bin_size, (py(y0) - die_top) / bin_size
    for column in range(int(left), int(right - 1e-9) + 1):
        for row in range(int(top), int(bottom - 1e-9) + 1):
            overlap_x = min(right, column + 1) - max(left, column)
            overlap_y = min(bottom, row + 1) - max(top, row)
            area[(column, row)][colour] += overlap_x * overlap_y

smoothed = collections.defaultdict(collections.Counter)
for (column, row), shares in area.items():
    for next_column in (column - 1, column, column + 1):
        for next_row in (row - 1, row, row + 1):
            smoothed[(next_column, next_row)].update(shares)

columns_in_die = int((die[2] - die[0]) * scale / bin_size)
rows_in_die = int(die_height / bin_size)
brushes = {}
for (column, row), shares in smoothed.items():
    colour, share = shares.most_common(1)[0]
    if share < 9 * 0.08 or not (0 <= column < columns_in_die and 0 <= row < rows_in_die):
        continue
    brush = brushes.setdefault(colour, pya.QColor(colour))
    corner_x, corner_y = west_margin + column * bin_size, die_top + row * bin_size
    painter.fillRect(pya.QRectF(corner_x, corner_y, bin_size, bin_size), brush)

# Macros and outline
painter.setRenderHint(pya.QPainter.Antialiasing, True)
black = pya.QPen(pya.QColor("#000000"))
black.setWidthF(2.0)
painter.setPen(black)
painter.setBrush(pya.QBrush(pya.QColor(macro_colour)))
label_font = pya.QFont(font)
label_font.setPixelSize(22)
for name, (x0, y0, x1, y1) in macros:
    macro_width, macro_height = (x1 - x0) * scale, (y1 - y0) * scale
    painter.drawRect(pya.QRectF(px(x0), py(y1), macro_width, macro_height))
    index = re.search(r"g_(data|tag)\\?\[(\d)\\?\]", name)
    copy = re.match(r"u_copy(\d)", name)
    if index is None or copy is None:
        sys.exit(f"macro {name} is named neither by copy nor by index")
    painter.save()
    painter.setFont(label_font)
    painter.translate(px(x0) + macro_width / 2, py(y1) + macro_height / 2)
    if index.group(1) == "data":
        painter.rotate(-90)
        macro_width, macro_height = macro_height, macro_width
        text = f"copy {copy.group(1)}, data {index.group(2)}"
    else:
        text = index.group(2)
    frame = pya.QRectF(-macro_width / 2, -macro_height / 2, macro_width, macro_height)
    painter.drawText(frame, centred, text)
    painter.restore()

painter.setBrush(pya.QBrush())
painter.drawRect(pya.QRectF(px(die[0]), py(die[3]), (die[2] - die[0]) * scale, die_height))

# Pins
thin = pya.QPen(pya.QColor("#000000"))
thin.setWidthF(1.5)
painter.setPen(thin)
for label, points in groups.items():
    side = next(side for side, labels in sides.items() if label in labels)
    for x, y in points:
        if side == "west":
            painter.drawLine(pya.QLineF(px(die[0]) - tick, py(y), px(die[0]), py(y)))
        elif side == "east":
            painter.drawLine(pya.QLineF(px(die[2]), py(y), px(die[2]) + tick, py(y)))
        elif side == "south":
            painter.drawLine(pya.QLineF(px(x), py(die[1]), px(x), py(die[1]) + tick))
        else:
            painter.drawLine(pya.QLineF(px(x), py(die[3]) - tick, px(x), py(die[3])))

# Pin labels
# Labels on the long edges are pushed apart to one text line each and joined to their pins by a
# leader, because several groups lie within a few microns of each other.
for side in ("west", "east"):
    entries = sorted((py(centres[label][1]), label) for label in sides[side])
    placed = [position for position, _ in entries]
    for index in range(1, len(placed)):
        placed[index] = max(placed[index], placed[index - 1] + text_height * 0.9)
    placed[-1] = min(placed[-1], die_top + die_height + tick + text_height / 2)
    for index in range(len(placed) - 2, -1, -1):
        placed[index] = min(placed[index], placed[index + 1] - text_height * 0.9)
    edge = px(die[0]) - tick if side == "west" else px(die[2]) + tick
    direction = -1 if side == "west" else 1
    for (position, label), target in zip(entries, placed):
        bend = edge + direction * leader * 0.4
        end = edge + direction * leader
        corners = [pya.QPointF(edge, position), pya.QPointF(bend, position), pya.QPointF(end, target)]
        painter.drawPolyline(pya.QPolygonF(corners))
        label_width = text_width(label)
        label_left = end - label_width - pad / 2 if side == "west" else end + pad / 2
        label_box = pya.QRectF(label_left, target - text_height / 2, label_width, text_height)
        painter.drawText(label_box, left_aligned, label)

for side, y in (("north", pad), ("south", py(die[1]) + tick + pad / 2)):
    for label in sides[side]:
        painter.drawText(pya.QRectF(px(die[0]), y, (die[2] - die[0]) * scale, text_height), centred, label)

# Legend
legend_left = (width - sum(column_widths)) / 2
for index, (label, colour) in enumerate(legend):
    x = legend_left + sum(column_widths[:index % columns])
    y = legend_top + (index // columns) * (text_height + pad)
    painter.setPen(black if colour == macro_colour else pya.QPen(pya.QColor(colour)))
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawRect(pya.QRectF(x, y + (text_height - swatch) / 2, swatch, swatch))
    painter.setPen(thin)
    painter.drawText(pya.QRectF(x + swatch + pad, y, text_width(label), text_height), left_aligned, label)

painter.end()
if not image.save(image_path, "PNG"):
    sys.exit(f"could not write {image_path}")
print(f"wrote {image_path} ({width} x {height})")
