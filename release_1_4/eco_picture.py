# Release 1.4 ECO picture

import csv
import re
import sys

import pya

names = globals()
start_file = names["start"]
def_file = names["def"]
spares_file = names["spares"]
picture_file = names["picture"]

# Used spares by function, with the legend's colours
KINDS = [
    ("flop", "launch count flops", 0x1F5FBF),
    ("shift", "shift stages and feedback", 0x2E9E4F),
    ("decode", "tick decode and spread", 0xC8361B),
    ("scan", "scan_en buffers", 0xB03FC0),
    ("earlier", "spares of release 1.3", 0x8C8C8C),
]
WIRE_COLOUR = 0xF2A33A
OLD_COLOUR = 0xDDDDDD
MACRO_COLOUR = 0x5A5A5A
TEXT_COLOUR = 0x202020

# Draw used spares and new wires larger than they are, so that they show at 2.5 um a pixel
BLOAT = 6.0
WIRE_WIDTH = 4.0


def kind_of(cell, function):
    if function.endswith("(release 1.3)"):
        return "earlier"
    if cell.startswith("sg13g2_sdf"):
        return "flop"
    if "scan_en" in function:
        return "scan"
    if ".next[" in function or "feedback" in function:
        return "shift"
    return "decode"


# Read the cell sizes from the LEF views
sizes = {}
for lef in names["lefs"].split():
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None


# Die, placed cells and each net's wire segments of a DEF
def read_def(path):
    die = None
    units = 1000.0
    cells = {}
    wires = {}
    section = None
    record = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = pya.DBox(*(float(words[index]) / units for index in (2, 3, 6, 7)))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            record.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                for key in ("PLACED", "FIXED"):
                    if key in record:
                        at = record.index(key)
                        cells[record[1]] = (record[2], float(record[at + 2]) / units, float(record[at + 3]) / units,
                                            record[at + 5])
            else:
                text = " ".join(record)
                segments = re.split(r"\+ ROUTED |\+ FIXED |\+ COVER | NEW ", text)[1:]
                wires[record[1]] = {segment.split(" ;")[0].split(" + ")[0].strip() for segment in segments}
            record = []
    return die, units, cells, wires


_, _, start_cells, start_wires = read_def(start_file)
die, units, cells, wires = read_def(def_file)
with open(spares_file) as stream:
    used = {row["instance"]: row for row in csv.DictReader(line for line in stream if not line.startswith("#"))}
if die is None or not cells or not used:
    print(f"picture: FAIL {def_file} or {spares_file} lacks the die, cells or used spares", flush=True)
    sys.exit(1)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("galibier_wis")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


def text(string, x, y, size, key="text", centred=False):
    region = pya.TextGenerator.default_generator().text(string, layout.dbu, size)
    if centred:
        x -= region.bbox().center().x * layout.dbu
        y -= region.bbox().center().y * layout.dbu
    top.shapes(layer(key)).insert(region.moved(pya.Vector(round(x / layout.dbu), round(y / layout.dbu))))
    return region.bbox().width() * layout.dbu


# Draw the macros, the 1.3 cells and the used spares
top.shapes(layer("die")).insert(die)
layer("old")
layer("wire")
for key, _, _ in KINDS:
    layer(key)
counts = {key: 0 for key, _, _ in KINDS}
for name, (master, x, y, orient) in sorted(cells.items()):
    if re.match(r"sg13g2_(fill|decap|antenna|tie)", master) or master not in sizes:
        continue
    width, height = sizes[master]
    box = pya.DBox(x, y, x + width, y + height)
    if master.startswith("RM_IHPSG13"):
        top.shapes(layer("macro")).insert(box)
        label = "TX FIFO" if name.startswith("u_tx_fifo") else "RX FIFO"
        text(label, box.center().x, box.center().y, 40.0, "macro_text", centred=True)
    elif name in used:
        kind = kind_of(master, used[name]["function"])
        counts[kind] += 1
        top.shapes(layer(kind)).insert(box.enlarged(BLOAT, BLOAT))
    elif name in start_cells:
        top.shapes(layer("old")).insert(box)

# Draw each wire segment that the 1.3 layout lacks
new_segments = 0
for net, segments in wires.items():
    for segment in segments - start_wires.get(net, set()):
        points = []
        for a, b in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment):
            x = points[-1].x if a == "*" else float(a) / units
            y = points[-1].y if b == "*" else float(b) / units
            points.append(pya.DPoint(x, y))
        if len(points) < 2:
            continue
        new_segments += 1
        top.shapes(layer("wire")).insert(pya.DPath(points, WIRE_WIDTH))
print("picture: used spares " + ", ".join(f"{key} {counts[key]}" for key, _, _ in KINDS)
      + f", {new_segments} new wire segments", flush=True)
if sum(counts.values()) != len(used) or not new_segments:
    print("picture: FAIL the layout lacks some used spares or every new wire", flush=True)
    sys.exit(1)

# Legend below the die
size = 50.0
swatch = 50.0
border = 75.0
y = die.bottom - border - 85.0
x = die.left
for key, label, _ in KINDS + [("wire", "new wires", WIRE_COLOUR)]:
    top.shapes(layer(key)).insert(pya.DBox(x, y, x + swatch, y + swatch))
    x += swatch + 20.0
    x += text(label, x, y, size) + 70.0
legend_bottom = y - 20.0

# Render at 1600 pixels across with solid fills and no grid, the change on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "1")
view.set_config("bitmap-oversampling", "1")
index = view.show_layout(layout, False)
colours = {key: colour for key, _, colour in KINDS}
colours.update({"old": OLD_COLOUR, "macro": MACRO_COLOUR, "macro_text": 0xFFFFFF, "text": TEXT_COLOUR,
                "die": 0xFFFFFF, "wire": WIRE_COLOUR})
for key in ["die", "old", "macro", "macro_text", "wire"] + [key for key, _, _ in KINDS] + ["text"]:
    info = layout.get_info(layers[key])
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = colours[key]
    node.frame_color = 0x909090 if key == "die" else colours[key]
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
area = pya.DBox(die.left - border, legend_bottom, die.right + border, die.top + border)
width = 1600
height = round(width * area.height() / area.width())
view.save_image_with_options(picture_file, width, height, 0, 1, 0, area, False)
print(f"picture: wrote {picture_file}, {width} x {height} pixels", flush=True)
