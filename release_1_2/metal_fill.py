# Galibier-WIS metal and Activ fill

import fnmatch
import json
import os
import re
import sys
import time
from xml.etree import ElementTree

import pya

names = globals()
input_file = names["input"]
output_file = names["output"]
threads = int(names.get("threads", 4))
macro_pattern = names.get("macros", "RM_IHPSG13_*")
started = time.time()


def say(text):
    print(f"fill: {text}", flush=True)


# Read the kit's rule values, the process file over the defaults as its decks do
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
decks = os.path.join(kit, "tech", "drc", "rule_decks")
with open(os.path.join(decks, "sg13g2_tech_default.json")) as file:
    rules = json.load(file)["drc_rules"]
with open(os.path.join(kit, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")) as file:
    rules.update(json.load(file).get("drc_rules", {}))

# Read the least fill width and space from the extra deck, the only deck that checks them
# The rule table's MFil_a1 and MFil_b give 2 um and 0.6 um, but no deck reads them, so the
# patterns are held to the deck's values.
with open(os.path.join(decks, "sg13g2_maximal.drc")) as file:
    extra = file.read()


def extra_rule(layer, check):
    found = re.search(rf"\b{layer}_filler\.ext_{check}\(([\d.]+)\.um\)", extra)
    if not found:
        say(f"FAIL no {layer} fill {check} rule in the kit's extra deck")
        sys.exit(1)
    return float(found[1])


# Fill patterns: clearance to other metal, square cell, gap between cells, least width kept
thin = {"clearance": 0.5, "cell": 4.5, "gap": 0.6, "width": 1.2, "devices": rules["MFil_d"]}
thick = {"clearance": 3.5, "cell": 9.0, "gap": 3.5, "width": 5.2, "devices": rules["TM1Fil_d"]}
metals = [
    ("Metal1", 8, thin, rules["M1_j"], rules["M1_k"], True),
    ("Metal2", 10, thin, rules["Mn_j"], rules["Mn_k"], True),
    ("Metal3", 30, thin, rules["Mn_j"], rules["Mn_k"], True),
    ("Metal4", 50, thin, rules["Mn_j"], rules["Mn_k"], True),
    ("Metal5", 67, thin, rules["Mn_j"], rules["Mn_k"], True),
    ("TopMetal1", 126, thick, rules["TM1_c"], rules["TM1_d"], False),
]

# Hold the patterns to the kit's fill rules
for name, _, pattern, _, _, _ in metals:
    if pattern is thin:
        clearance, widest = rules["MFil_c"], rules["MFil_a2"]
    else:
        clearance, widest = rules["TM1Fil_c"], rules["TM1Fil_a1"]
    if (pattern["clearance"] < clearance or pattern["cell"] > widest
            or pattern["width"] < extra_rule(name, "width") or pattern["gap"] < extra_rule(name, "space")):
        say(f"FAIL the {name} pattern {pattern} breaks the kit's fill rules")
        sys.exit(1)

# Read the layout
say(f"reading {input_file}")
layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()


def to_dbu(value):
    return int(round(value / dbu))


def layers_of(number, datatypes):
    found = [layout.find_layer(number, datatype) for datatype in datatypes]
    return [index for index in found if index is not None]


# Find the core and the macros
# The core is the union of the placed cells' boundaries, and fill stays inside it. The ring outside
# the rows holds the pins and the channels that the covering abstract leaves open for the chip's
# wires to them, and this block's checks never see those wires.
boundary = layout.find_layer(189, 4)
core = pya.Box()
macros = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if fnmatch.fnmatch(cell.name, macro_pattern):
        macros.insert(instance.bbox())
    elif boundary is not None and not cell.shapes(boundary).is_empty():
        core += cell.bbox_per_layer(boundary).transformed(instance.cplx_trans)
if core.empty() or macros.is_empty():
    say(f"FAIL no placed cells or no {macro_pattern} macros in {top.name}")
    sys.exit(1)
say(f"{top.name}: core {core.to_dtype(dbu)}, {macros.count()} macros")

def density_windows(size):
    window = to_dbu(size)
    columns = list(range(die.left, die.right - window + 1, window // 2)) or [die.left]
    rows = list(range(die.bottom, die.top - window + 1, window // 2)) or [die.bottom]
    if columns[-1] + window < die.right:
        columns.append(die.right - window)
    if rows[-1] + window < die.top:
        rows.append(die.top - window)
    return [pya.Box(x, y, x + window, y + window) & die for x in columns for y in rows]


# Place the density windows as the kit's density deck does
windows = density_windows(rules["MFil_h_w"])

# Keep fill off the kit's device marks and metal fill blockages
devices = layers_of(26, [0]) + layers_of(160, [0])

failed = []
for name, number, pattern, lowest, highest, windowed in metals:
    clearance = to_dbu(pattern["clearance"])
    gap = to_dbu(pattern["gap"])
    cell_size = to_dbu(pattern["cell"])
    pitch = cell_size + gap
    half_width = to_dbu(pattern["width"]) // 2

    # Lay the square cells on a grid from the core's corner
    inside = pya.Box(core.left + clearance, core.bottom + clearance, core.right - clearance, core.top - clearance)
    cells = pya.Region()
    for x in range(core.left, core.right, pitch):
        for y in range(core.bottom, core.top, pitch):
            cells.insert(pya.Box(x, y, x + cell_size, y + cell_size))
    cells &= pya.Region(inside)

    # Keep 2 um clear of the macro outlines, which sign-off checks as black boxes
    blocked = macros.sized(clearance + to_dbu(2.0))

    # Split the die into tiles
    # A tile is a whole number of cell pitches from the core's corner, so no cell crosses a tile
    # edge and the width and space checks inside each tile see every piece whole.
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    tile = pitch * max(1, to_dbu(200.0) // pitch)
    left = core.left - tile * -(-(core.left - die.left) // tile)
    bottom = core.bottom - tile * -(-(core.bottom - die.bottom) // tile)
    processor.tile_origin(left * dbu, bottom * dbu)
    processor.tile_size(tile * dbu, tile * dbu)
    processor.tiles(-(-(die.right - left) // tile), -(-(die.top - bottom) // tile))
    border = pattern["clearance"] + pattern["gap"] + pattern["devices"]
    processor.tile_border(border, border)

    # Read the metal, earlier fill, pins, no-fill and resistor marks, and the device marks
    inputs = {
        "drawn": layers_of(number, [0]),
        "earlier": layers_of(number, [22]),
        "marked": layers_of(number, [2, 23, 29]),
        "devices": devices,
    }
    terms = {}
    for group, indexes in inputs.items():
        for index in indexes:
            processor.input(f"{group}{index}", layout, top.cell_index(), index)
        terms[group] = "(" + " + ".join(f"{group}{index}" for index in indexes) + ")" if indexes else "Region.new"
    processor.input("cells", cells)
    processor.input("blocked", blocked)
    processor.var("clearance", clearance)
    processor.var("device_clearance", to_dbu(pattern["devices"]))
    processor.var("half_width", half_width)
    processor.var("width", 2 * half_width)
    processor.var("gap", gap)
    fill = pya.Region()
    metal = pya.Region()
    processor.output("fill", fill)
    processor.output("metal", metal)

    # Trim the cells to the free area, then drop pieces that are too narrow or too close
    processor.queue(f"""
        var drawn = {terms["drawn"]}.merged;
        var earlier = {terms["earlier"]}.merged;
        var keepout = drawn.sized(clearance) + earlier.sized(gap) + {terms["marked"]}.sized(clearance)
            + {terms["devices"]}.sized(device_clearance) + blocked;
        var free = (cells & _tile) - keepout;
        var kept = free.sized(-half_width).sized(half_width) & free;
        var faults = kept.width_check(width).polygons(1) + kept.space_check(gap).polygons(1);
        _output(fill, (kept - kept.interacting(faults)).merged);
        _output(metal, (drawn + earlier).merged & _tile);
    """)
    processor.execute(f"{name} fill")

    # Add the fill to the top cell in a fixed order
    # The tiles finish in any order, so sort the pieces to keep the file the same from run to run.
    pieces = sorted(fill.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom,
                                                      polygon.bbox().right, polygon.bbox().top))
    shapes = top.shapes(layout.layer(number, 22))
    for polygon in pieces:
        shapes.insert(polygon.bbox() if polygon.is_box() else polygon)

    # Measure the density on the die and in each window
    metal.merged_semantics = False
    fill.merged_semantics = False
    before = metal.area() / die.area()
    density = before + fill.area() / die.area()
    line = f"{name} added {len(pieces):,} shapes, density {100 * density:.1f}% ({100 * before:.1f}% before)"
    if density < lowest or density > highest:
        failed.append(f"{name} density {100 * density:.1f}% is outside {100 * lowest:.0f}% to {100 * highest:.0f}%")
    if windowed:
        ratios = [(metal.area(box) + fill.area(box)) / box.area() for box in windows]
        line += f", 800 um windows {100 * min(ratios):.1f}% to {100 * max(ratios):.1f}%"
        if min(ratios) < rules["MFil_h"] or max(ratios) > rules["MFil_k"]:
            failed.append(f"{name} window density is outside {100 * rules['MFil_h']:.0f}% "
                          f"to {100 * rules['MFil_k']:.0f}%")
    say(f"{line} [{time.time() - started:.0f} s]")

# Read the front-end layers from the kit's layer table
table = {}
for entry in ElementTree.parse(os.path.join(kit, "tech", "sg13g2.lyp")).getroot().iter("properties"):
    found = re.fullmatch(r"(\d+)/(\d+)", entry.findtext("source") or "")
    if found and entry.findtext("name"):
        table[entry.findtext("name")] = (int(found[1]), int(found[2]))
wanted = ["Activ.drawing", "Activ.mask", "Activ.filler", "Activ.nofill", "GatPoly.drawing", "GatPoly.filler",
          "Cont.drawing", "NWell.drawing", "nBuLay.drawing", "TRANS.drawing", "PWell.block", "pSD.drawing",
          "nSD.block", "SalBlock.drawing", "ThickGateOx.drawing"]
if any(name not in table for name in wanted):
    say(f"FAIL the kit's layer table lacks {[name for name in wanted if name not in table]}")
    sys.exit(1)

# Hold the Activ pattern to the kit's fill rules
# The pattern is the one the kit's own fill generator draws. The deck's least space is
# 0.42 um and the rule table's is 1 um, so pieces are held to the larger.
activ_width = (rules["AFil_size_x"], rules["AFil_size_y"])
activ_gap = rules["AFil_space"]
activ_narrowest = max(rules["AFil_a1"], extra_rule("Activ", "width"))
activ_closest = max(rules["AFil_b"], extra_rule("Activ", "space"))
if max(activ_width) > rules["AFil_a"] or min(activ_width) < activ_narrowest or activ_gap < activ_closest:
    say(f"FAIL the Activ pattern {activ_width} um by {activ_gap} um breaks the kit's fill rules")
    sys.exit(1)

# Keep Activ fill clear of these layers by the kit's spacings
clearances = {
    "Activ.drawing": rules["AFil_c1"],
    "Activ.mask": rules["AFil_c1"],
    "GatPoly.drawing": rules["AFil_c"],
    "Cont.drawing": rules["AFil_c"],
    "NWell.drawing": rules["AFil_d"],
    "nBuLay.drawing": rules["AFil_d"],
    "TRANS.drawing": rules["AFil_e"],
    "PWell.block": rules["AFil_i"],
    "Activ.nofill": 0.0,
    "Activ.filler": activ_closest,
}
widest_clearance = max(clearances.values())

# Find the cells
# A cell is an instance with a placement boundary or any front-end layer. Fill keeps the largest
# clearance from every cell's outline, so that it stands clear of the cell's shapes whether a
# check reads the cell whole or as a black box, and never lies over a cell.
front_end = [layout.find_layer(*table[name]) for name in wanted if not name.endswith(".filler")]
front_end = [index for index in front_end if index is not None]
is_cell = {}
for cell in layout.each_cell():
    is_cell[cell.cell_index()] = fnmatch.fnmatch(cell.name, macro_pattern) or any(
        not cell.bbox_per_layer(index).empty() for index in front_end + ([boundary] if boundary is not None else []))
outlines = pya.Region()
for instance in top.each_inst():
    if is_cell[instance.cell_index]:
        outlines.insert(instance.bbox())
placed = outlines.count()
outlines.merge()

# Find the free area
# Keep the largest clearance from the die edge as well, for the shapes of the blocks beside this one.
margin = to_dbu(widest_clearance)
free = pya.Region(die.enlarged(-margin, -margin)) - outlines.sized(margin)
for name, clearance in clearances.items():
    index = layout.find_layer(*table[name])
    if index is not None and not top.shapes(index).is_empty():
        free -= pya.Region(top.shapes(index)).sized(to_dbu(clearance))
say(f"Activ: {placed:,} cells, {free.area() * dbu * dbu:,.0f} um2 free of them "
    f"[{time.time() - started:.0f} s]")

# Lay the squares on a grid from the die's corner, then keep whole pieces
# The grid starts at the edge margin, so that a row of whole squares fits in the ring.
activ_x, activ_y = to_dbu(activ_width[0]), to_dbu(activ_width[1])
step_x, step_y = activ_x + to_dbu(activ_gap), activ_y + to_dbu(activ_gap)
left, bottom = die.left + margin, die.bottom + margin
squares = pya.Region()
for polygon in free.each():
    area = polygon.bbox()
    for x in range(left + (area.left - left) // step_x * step_x, area.right, step_x):
        for y in range(bottom + (area.bottom - bottom) // step_y * step_y, area.top, step_y):
            squares.insert(pya.Box(x, y, x + activ_x, y + activ_y))
pieces = (squares & free).merged()
half_width = to_dbu(activ_narrowest) // 2
pieces = pieces.sized(-half_width).sized(half_width) & pieces
faults = pieces.width_check(to_dbu(activ_narrowest)).polygons(1) + pieces.space_check(to_dbu(activ_closest)).polygons(1)
activ_fill = (pieces - pieces.interacting(faults)).merged()

# Measure Activ and GatPoly as the density deck does
processor = pya.TilingProcessor()
processor.dbu = dbu
processor.threads = threads
processor.tile_size(400.0, 400.0)
processor.tile_origin(die.left * dbu, die.bottom * dbu)
processor.tiles(-(-die.width() // to_dbu(400.0)), -(-die.height() // to_dbu(400.0)))
terms = {}
for group, names_of_group in (("activ", ["Activ.drawing", "Activ.mask", "Activ.filler"]),
                              ("poly", ["GatPoly.drawing", "GatPoly.filler"])):
    indexes = [layout.find_layer(*table[name]) for name in names_of_group]
    indexes = [index for index in indexes if index is not None]
    for index in indexes:
        processor.input(f"{group}{index}", layout, top.cell_index(), index)
    terms[group] = "(" + " + ".join(f"{group}{index}" for index in indexes) + ")" if indexes else "Region.new"
activ = pya.Region()
poly = pya.Region()
processor.output("activ", activ)
processor.output("poly", poly)
processor.queue(f"""
    _output(activ, {terms["activ"]}.merged & _tile);
    _output(poly, {terms["poly"]}.merged & _tile);
""")
processor.execute("front-end density")
activ.merged_semantics = False
poly.merged_semantics = False
activ_fill.merged_semantics = False

# Add the Activ fill to the top cell in a fixed order
ordered = sorted(activ_fill.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom,
                                                           polygon.bbox().right, polygon.bbox().top))
shapes = top.shapes(layout.layer(*table["Activ.filler"]))
for polygon in ordered:
    shapes.insert(polygon.bbox() if polygon.is_box() else polygon)

# Check the Activ density on the die and in each window
before = activ.area() / die.area()
density = before + activ_fill.area() / die.area()
ratios = [(activ.area(box) + activ_fill.area(box)) / box.area() for box in density_windows(rules["AFil_g_w"])]
say(f"Activ added {len(ordered):,} shapes, density {100 * density:.2f}% ({100 * before:.2f}% before), "
    f"800 um windows {100 * min(ratios):.1f}% to {100 * max(ratios):.1f}% [{time.time() - started:.0f} s]")
if density < rules["AFil_g"] or density > rules["AFil_g1"]:
    failed.append(f"Activ density {100 * density:.2f}% is outside {100 * rules['AFil_g']:.0f}% "
                  f"to {100 * rules['AFil_g1']:.0f}%")
if min(ratios) < rules["AFil_g2"] or max(ratios) > rules["AFil_g3"]:
    failed.append(f"Activ window density is outside {100 * rules['AFil_g2']:.0f}% to {100 * rules['AFil_g3']:.0f}%")

# Check GatPoly, which the Activ fill leaves as it is
poly_density = poly.area() / die.area()
say(f"GatPoly density {100 * poly_density:.2f}%, at least {100 * rules['GFil_g']:.0f}% needed [{time.time() - started:.0f} s]")
if poly_density < rules["GFil_g"]:
    failed.append(f"GatPoly density {100 * poly_density:.2f}% is below {100 * rules['GFil_g']:.0f}%")

# Refuse a fill that the density rules would reject
if failed:
    for text in failed:
        say(f"FAIL {text}")
    sys.exit(1)

# Write without time stamps, so that the same input gives the same file
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(output_file, options)
say(f"wrote {output_file} [{time.time() - started:.0f} s]")
