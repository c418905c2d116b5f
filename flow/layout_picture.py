# Picture of a karnali database: macros, cells by unit, pins by edge
import re
import sys
from collections import Counter

import odb
import klayout.db as kdb
import klayout.lay as lay

if len(sys.argv) not in (3, 4):
    sys.exit("usage: openroad -python -no_init -exit flow/layout_picture.py ODB PNG [CONGESTION_REPORT]")
odb_path, png_path = sys.argv[1], sys.argv[2]
congestion_path = sys.argv[3] if len(sys.argv) > 3 else None

UNIT_COLORS = {
    "u_ingress": 0x17becf,
    "u_classify": 0x1f77b4,
    "u_extract": 0x2ca02c,
    "u_symtab": 0xff7f0e,
    "u_check": 0xd62728,
    "u_event": 0x9467bd,
    "u_apb": 0x8c564b,
    "u_clk_reset": 0x000000,
    "u_pclk_reset": 0x000000,
    "u_front_gate": 0x000000,
}
TOP_COLOR = 0xa0a0a0
PIN_GROUPS = [
    (r"s_axis_", ["s_axis_*", "in, M4"], 0x000000),
    (r"m_axis_", ["m_axis_*", "out, M4"], 0x000000),
    (r"scan_in|scan_en|test_mode", ["scan in, M5"], 0x808080),
    (r"clk|pclk|rst_n|presetn", ["clocks, resets, M5"], 0x000000),
    (r"apb_|irq", ["APB, M5"], UNIT_COLORS["u_apb"]),
    (r"scan_out", ["scan out, M5"], 0x808080),
]
TEXT_SIZE = 5.0
WIDTH = 1000
OVERSAMPLING = 2

database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
micron = 1.0 / block.getDbUnitsPerMicron()


def box_microns(box):
    return kdb.DBox(box.xMin() * micron, box.yMin() * micron, box.xMax() * micron, box.yMax() * micron)


def name_unit(name):
    head = name.split("/")[0]
    return head if head in UNIT_COLORS else None


# Cells and macros by unit
unit_of = {}
boxes = {}
macros = []
top_cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller() or master.getType() == "CORE_WELLTAP":
        continue
    unit = name_unit(inst.getName())
    if master.isBlock():
        macros.append((unit, box_microns(inst.getBBox())))
        continue
    boxes[inst.getId()] = box_microns(inst.getBBox())
    if unit:
        unit_of[inst.getId()] = unit
    else:
        top_cells.append(inst)

# Cells of the top level go with most of their neighbours, which may themselves be of the top level
neighbours = {}
for inst in top_cells:
    found = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        found.extend(other.getInst().getId() for other in net.getITerms() if other.getInst().getId() != inst.getId())
    neighbours[inst.getId()] = found
for _ in range(20):
    votes = {}
    for cell, found in neighbours.items():
        if cell not in unit_of:
            counts = Counter(unit_of[other] for other in found if other in unit_of)
            if counts:
                votes[cell] = counts.most_common(1)[0][0]
    if not votes:
        break
    unit_of.update(votes)

# Layers
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
layout = view.cellview(view.create_layout(True)).layout()
layout.dbu = 0.001
top = layout.create_cell("karnali")
view.select_cell(top.cell_index(), 0)


def mix(color, share, other=0xffffff):
    parts = [round(((color >> shift) & 255) * (1 - share) + ((other >> shift) & 255) * share) for shift in (16, 8, 0)]
    return (parts[0] << 16) | (parts[1] << 8) | parts[2]


layers = {}


def add_layer(key, fill, frame=None, width=1):
    layers[key] = layout.layer(len(layers) + 1, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{len(layers)}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def shapes(key):
    return top.shapes(layers[key])


# Each layer is drawn over those before it
add_layer("die", 0xffffff, 0x808080)
for unit, color in UNIT_COLORS.items():
    add_layer(unit, color)
add_layer("top", TOP_COLOR)
for unit, color in UNIT_COLORS.items():
    add_layer("macro " + unit, mix(color, 0.65), mix(color, 0.4, 0), 2)
add_layer("congestion", 0xffe000, 0x000000)
for color in {color for _, _, color in PIN_GROUPS}:
    add_layer(f"pins {color}", color)
add_layer("text", 0x000000)
add_layer("cover", 0xffffff)

# Layout
die = box_microns(block.getDieArea())
shapes("die").insert(die)
for cell, box in boxes.items():
    shapes(unit_of.get(cell, "top")).insert(box)
for unit, box in macros:
    shapes("macro " + unit).insert(box)

# Congested gcells, grown so that they show at this size
if congestion_path:
    count = 0
    with open(congestion_path) as report:
        for line in report:
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                x0, y0, x1, y1 = (float(value) for value in found.groups())
                shapes("congestion").insert(kdb.DBox(x0 - 0.5, y0 - 0.5, x1 + 0.5, y1 + 0.5))
                count += 1
    if not count:
        sys.exit(f"no congested gcell read from {congestion_path}")


# KLayout marks each text's origin with a dot, which a white square over the origin hides
def text(string, x, y, align="left"):
    label = kdb.DText(string, 0, 0)
    label.size = TEXT_SIZE
    width = lay.TextInfo(view).bbox(label).width()
    x -= {"left": 0, "center": width / 2, "right": width}[align]
    shapes("text").insert(label.moved(x, y))
    shapes("cover").insert(kdb.DBox(x - 0.3, y - 0.3, x + 0.3, y + 0.3))


def arrow(x0, x1, y):
    head = 2 * TEXT_SIZE / 3
    points = [(x0, y - 0.5), (x1 - head, y - 0.5), (x1 - head, y - head / 2), (x1, y),
              (x1 - head, y + head / 2), (x1 - head, y + 0.5), (x0, y + 0.5)]
    shapes("text").insert(kdb.DPolygon([kdb.DPoint(x, y) for x, y in points]))


# Pins, as ticks out of their edge, each group named beside its ticks
tick = 3.0
for pattern, names, color in PIN_GROUPS:
    span = kdb.DBox()
    for bterm in block.getBTerms():
        if not re.match(pattern, bterm.getName()):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                center = box_microns(box).center()
                if center.x <= die.left + 1:
                    mark = kdb.DBox(die.left - tick, center.y - 0.2, die.left, center.y + 0.2)
                elif center.x >= die.right - 1:
                    mark = kdb.DBox(die.right, center.y - 0.2, die.right + tick, center.y + 0.2)
                else:
                    mark = kdb.DBox(center.x - 0.2, die.bottom - tick, center.x + 0.2, die.bottom)
                shapes(f"pins {color}").insert(mark)
                span += mark
    middle = span.center()
    if span.left < die.left or span.right > die.right:
        west = span.left < die.left
        x = span.left - 2 if west else span.right + 2
        for index, name in enumerate(names):
            text(name, x, middle.y + 3 + (len(names) - 1 - index) * (TEXT_SIZE + 3), "right" if west else "left")
        arrow(x - 38 if west else x, x if west else x + 38, middle.y)
    else:
        shapes(f"pins {color}").insert(kdb.DBox(span.left, span.bottom - 1.5, span.right, span.bottom - 1))
        text(names[0], middle.x, span.bottom - TEXT_SIZE - 3, "center")

# Legend
rows = [
    [("u_ingress", "u_ingress"), ("u_classify", "u_classify"), ("u_extract", "u_extract")],
    [("u_symtab", "u_symtab"), ("u_check", "u_check"), ("u_event", "u_event")],
    [("u_apb", "u_apb"), ("u_clk_reset", "u_clk_reset, u_pclk_reset, u_front_gate")],
    [("macro u_symtab", "macro, in its unit's colour")],
]
if any(cell not in unit_of for cell in boxes):
    rows[-1].append(("top", "top level, no unit"))
if congestion_path:
    rows[-1].append(("congestion", "congested gcell"))
column = (die.width() + 60) / 3
line = TEXT_SIZE + 3
legend_top = die.bottom - tick - TEXT_SIZE - 10
for row, entries in enumerate(rows):
    for index, (key, name) in enumerate(entries):
        x = die.left - 30 + index * column
        y = legend_top - row * line
        shapes(key).insert(kdb.DBox(x, y - TEXT_SIZE, x + TEXT_SIZE, y))
        text(name, x + TEXT_SIZE + 2, y - TEXT_SIZE + 0.5)

# Image
canvas = kdb.DBox(die.left - 48, legend_top - len(rows) * line - 2, die.right + 48, die.top + 4)
view.max_hier()
view.save_image_with_options(png_path, WIDTH, round(WIDTH * canvas.height() / canvas.width()), 0, OVERSAMPLING, 0, canvas, False)
grey = sum(cell not in unit_of for cell in boxes)
print(f"{png_path}: {len(boxes)} cells, {len(macros)} macros, {grey} of the top level without a unit")
