# Galibier-WIS layout picture

import re
import sys
from collections import Counter, defaultdict

import pya

names = globals()
def_file = names["def"]
picture_file = names["picture"]

# Unit groups, with the legend's colours
UNITS = [
    ("tx", "TX path", 0x1F5FBF),
    ("tx_b2", "TX B2", 0x6CC4F0),
    ("rx", "RX path", 0xC8361B),
    ("rx_b2", "RX B2", 0xF2A33A),
    ("regs", "register map", 0x2E9E4F),
    ("cdc", "crossings", 0xB03FC0),
    ("other", "buffers, clock tree", 0xC4C4C4),
]
PORTS = [
    ("pcs_tx", "PCS TX in", 0x0A2A6B),
    ("pcs_rx", "PCS RX, ready out", 0x7A1405),
    ("line_tx", "line TX out", 0x3B8FFF),
    ("line_rx", "line RX in", 0xFF6A3D),
    ("clock", "clocks, resets", 0x000000),
    ("ahb", "AHB", 0x1B6B2F),
    ("scan", "scan", 0x8A8A00),
]
MACRO_COLOUR = 0x5A5A5A
TEXT_COLOUR = 0x202020


# Unit of a cell from its name, None for an anonymous one
def unit_of_name(name):
    name = name.replace("\\", "")
    if not name.startswith("u_"):
        added = name.startswith(("clk", "rebuffer", "fanout", "load_slew", "max_cap", "hold", "input", "output", "scan_feed",
                                "eco_"))
        return "other" if added or "_pad" in name or "macro_driver" in name else None
    if re.search(r"(^|\.)u_\w*(clock_mux|_gate)(\.|$)", name) or re.search(r"_[AB]_CLK", name):
        return "other"
    if re.search(r"(^|\.)u_\w*sync(\.|$)", name) or name.startswith("u_cdc"):
        return "cdc"
    if name.startswith("u_tx_frame_builder.u_b2.") or name.startswith("u_tx_b2"):
        return "tx_b2"
    if name.startswith("u_rx_b2"):
        return "rx_b2"
    if name.startswith(("u_regs", "u_ahb")):
        return "regs"
    if name.startswith("u_tx"):
        return "tx"
    if name.startswith("u_rx"):
        return "rx"
    return "other"


# Group of a port, None for a supply
def port_group(name):
    if name.startswith("ahb_"):
        return "ahb"
    if name.startswith(("scan_in", "scan_out", "scan_en", "test_mode")):
        return "scan"
    if name.endswith(("clk", "rst_n")) or name == "hresetn":
        return "clock"
    if name.startswith("pcs_tx_data") or name == "pcs_tx_valid":
        return "pcs_tx"
    if name.startswith("pcs_"):
        return "pcs_rx"
    if name.startswith("line_tx"):
        return "line_tx"
    if name.startswith("line_rx"):
        return "line_rx"
    return None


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

# Read the die, the placed cells, the pins and the signal nets' connections from the DEF
die = None
units_per_micron = 1000.0
cells = {}
pins = []
nets = []
section = None
record = []
connections = None
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units_per_micron = float(words[3])
            elif words[0] == "DIEAREA":
                die = pya.DBox(float(words[2]) / units_per_micron, float(words[3]) / units_per_micron,
                               float(words[6]) / units_per_micron, float(words[7]) / units_per_micron)
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "NETS":
            if words[0] == "-":
                connections = []
                nets.append(connections)
                words = words[2:]
            for index, word in enumerate(words):
                if word == "+" or word == ";":
                    connections = None
                    break
                if word == "(" and connections is not None and index + 2 < len(words) and words[index + 1] != "PIN":
                    connections.append(words[index + 1])
            continue
        record.extend(words)
        if words[-1] != ";":
            continue
        if section == "COMPONENTS":
            for key in ("PLACED", "FIXED"):
                if key in record:
                    at = record.index(key)
                    cells[record[1]] = (record[2], float(record[at + 2]) / units_per_micron,
                                        float(record[at + 3]) / units_per_micron, record[at + 5])
        elif section == "PINS":
            for key in ("PLACED", "FIXED"):
                if key in record and "LAYER" in record:
                    at = record.index(key)
                    pins.append((record[1], float(record[at + 2]) / units_per_micron,
                                 float(record[at + 3]) / units_per_micron))
        record = []
if die is None or not cells or not pins or not nets:
    print(f"picture: FAIL {def_file} lacks the die, cells, pins or nets", flush=True)
    sys.exit(1)
print(f"picture: {len(cells)} cells, {len(pins)} pins and {len(nets)} nets in {def_file}", flush=True)

# Leave out fill, antenna diodes and tie cells, and keep the macros apart
macros = []
standard = {}
missing = set()
for name, (master, x, y, orient) in sorted(cells.items()):
    if master not in sizes:
        missing.add(master)
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    if master.startswith("RM_IHPSG13"):
        macros.append((name.replace("\\", ""), box))
    elif not re.match(r"sg13g2_(fill|decap|antenna|tie)", master):
        standard[name] = box
if missing:
    print(f"picture: FAIL cells without a LEF size: {' '.join(sorted(missing)[:10])}", flush=True)
    sys.exit(1)

# Give every anonymous cell the unit that most of its neighbours on small signal nets belong to, one ring of
# neighbours at a time from the named registers
unit = {name: unit_of_name(name) for name in standard}
neighbours = defaultdict(list)
for connections in nets:
    members = [name for name in connections if name in standard]
    if 2 <= len(members) <= 32:
        for name in members:
            neighbours[name].extend(member for member in members if member != name)
order = [unit_name for unit_name, _, _ in UNITS]
pending = sorted(name for name, value in unit.items() if value is None)
rounds = 0
while pending:
    found = {}
    for name in pending:
        votes = Counter(unit[member] for member in neighbours[name] if unit[member] not in (None, "other"))
        if votes:
            best = max(votes.values())
            found[name] = min((order.index(key), key) for key, count in votes.items() if count == best)[1]
    if not found:
        break
    unit.update(found)
    pending = [name for name in pending if name not in found]
    rounds += 1
for name in pending:
    unit[name] = "other"
counts = Counter(unit.values())
print(f"picture: {len(standard)} standard cells in {rounds} rounds, {len(pending)} left without a unit, " +
      ", ".join(f"{key} {counts[key]}" for key in order), flush=True)

# Draw the picture's shapes, in microns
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


# Outline and cells
top.shapes(layer("die")).insert(die)
for key, _, _ in UNITS:
    layer(key)
for name in sorted(standard):
    top.shapes(layer(unit[name])).insert(standard[name])

# Spare clusters, where the layout has them, as boxes drawn larger than the cells so that each shows
spare_clusters = defaultdict(list)
for name in standard:
    match = re.match(r"spare_(\d+)_", name.replace("\\", ""))
    if match:
        spare_clusters[int(match.group(1))].append(standard[name])
if spare_clusters:
    UNITS.append(("spare", "spare clusters", 0xFF00C8))
    for cluster in sorted(spare_clusters):
        bounds = pya.DBox()
        for box in spare_clusters[cluster]:
            bounds += box
        top.shapes(layer("spare")).insert(bounds.enlarged(pya.DVector(12.0, 12.0)))
    print(f"picture: {len(spare_clusters)} spare clusters", flush=True)

# Macros, each labelled with its FIFO
for name, box in macros:
    top.shapes(layer("macro")).insert(box)
    label = "TX FIFO" if name.startswith("u_tx_fifo") else "RX FIFO"
    text(label, box.center().x, box.center().y, 40.0, "macro_text", centred=True)

# Ports as marks outside the die edge, widened so that a single pin shows, and the clocks and resets longer
mark_width = 6.0
unplaced = []
for name, x, y in sorted(pins):
    group = port_group(name.replace("\\", ""))
    if group is None:
        if name not in ("VDD", "VSS"):
            unplaced.append(name)
        continue
    mark_length = 60.0 if group == "clock" else 30.0
    if x <= die.left + 1.0:
        box = pya.DBox(die.left - mark_length, y - mark_width / 2, die.left, y + mark_width / 2)
    elif x >= die.right - 1.0:
        box = pya.DBox(die.right, y - mark_width / 2, die.right + mark_length, y + mark_width / 2)
    elif y <= die.bottom + 1.0:
        box = pya.DBox(x - mark_width / 2, die.bottom - mark_length, x + mark_width / 2, die.bottom)
    else:
        box = pya.DBox(x - mark_width / 2, die.top, x + mark_width / 2, die.top + mark_length)
    top.shapes(layer(group)).insert(box)
if unplaced:
    print(f"picture: FAIL ports in no group: {' '.join(unplaced[:10])}", flush=True)
    sys.exit(1)

# Legend below the die, cells on the first row and ports on the second
size = 50.0
swatch = 50.0
row_pitch = 85.0
border = 75.0
for row, (title, entries) in enumerate((("cells", UNITS), ("ports", PORTS))):
    y = die.bottom - border - (row + 1) * row_pitch
    x = die.left
    x += text(title, x, y, size) + 40.0
    for key, label, _ in entries:
        top.shapes(layer(key)).insert(pya.DBox(x, y, x + swatch, y + swatch))
        x += swatch + 20.0
        x += text(label, x, y, size) + 70.0
legend_bottom = die.bottom - border - 2 * row_pitch - 20.0

# Render at 1600 pixels across, one drawing thread, solid fills and no grid
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "1")
view.set_config("bitmap-oversampling", "1")
index = view.show_layout(layout, False)
colours = {key: colour for key, _, colour in UNITS + PORTS}
colours.update({"macro": MACRO_COLOUR, "macro_text": 0xFFFFFF, "text": TEXT_COLOUR, "die": 0xFFFFFF})
for key, layer_index in layers.items():
    info = layout.get_info(layer_index)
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
