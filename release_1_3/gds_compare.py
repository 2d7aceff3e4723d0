# Layer comparison of two GDS files

import collections
import os
import re
import sys
import time
from xml.etree import ElementTree

import pya

names = globals()
old_file = names["old"]
new_file = names["new"]
changed_masks = [name for name in names.get("changed", "Metal1,Via1,Metal2,Via2,Metal3").split(",") if name]
started = time.time()


def say(text):
    print(f"gds compare: {text}", flush=True)


def elapsed():
    return f"[{time.time() - started:.0f} s]"


# Name the layers as the kit's layer table does
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout")
kit_names = {}
kit_numbers = {}
for entry in ElementTree.parse(os.path.join(kit, "tech", "sg13g2.lyp")).getroot().iter("properties"):
    found = re.fullmatch(r"(\d+)/(\d+)", entry.findtext("source") or "")
    name = entry.findtext("name")
    if found and name:
        kit_names[(int(found[1]), int(found[2]))] = name
        kit_numbers.setdefault(name.split(".")[0], int(found[1]))

# Take every datatype of each changed mask
unknown = [name for name in changed_masks if name not in kit_numbers]
if unknown or not changed_masks:
    say(f"FAIL the kit's layer table has no layer {', '.join(unknown) or '(none given)'}")
    sys.exit(1)
changed_numbers = {kit_numbers[name] for name in changed_masks}
say(f"changed masks {', '.join(changed_masks)} (layers {', '.join(str(n) for n in sorted(changed_numbers))}), "
    f"every other layer held")


def pieces(count):
    return f"{count} piece" if count == 1 else f"{count} pieces"


def layer_name(key):
    return f"{kit_names.get(key, 'unnamed')} {key[0]}/{key[1]}"


# Read both files
layouts = {}
for side, path in (("old", old_file), ("new", new_file)):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        say(f"FAIL cannot read {path}: {error}")
        sys.exit(1)
    tops = layout.top_cells()
    if len(tops) != 1:
        say(f"FAIL {path} has {len(tops)} top cells")
        sys.exit(1)
    layouts[side] = layout
    say(f"{side} {path}: top cell {tops[0].name}, {layout.cells()} cells, "
        f"{tops[0].child_instances():,} instances in the top cell {elapsed()}")
old, new = layouts["old"], layouts["new"]
if abs(old.dbu - new.dbu) > 1e-12:
    say(f"FAIL the database units differ, {old.dbu} and {new.dbu} um")
    sys.exit(1)
if old.top_cell().name != new.top_cell().name:
    say(f"FAIL the top cells differ, {old.top_cell().name} and {new.top_cell().name}")
    sys.exit(1)
dbu = old.dbu

# Index every layer and datatype found in either file
keys = sorted({(info.layer, info.datatype) for layout in (old, new)
               for info in (layout.get_info(index) for index in layout.layer_indexes())})
index_of = {side: {} for side in layouts}
for side, layout in layouts.items():
    for key in keys:
        index_of[side][key] = layout.layer(*key)


def layers_below(layout, side):
    """Layers that each cell holds, its children's included, by cell name"""
    held = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = {key for key in keys if not cell.shapes(index_of[side][key]).is_empty()}
        for child_index in cell.each_child_cell():
            own |= held[layout.cell(child_index).name]
        held[cell.name] = own
    return held


held_by = {side: layers_below(layout, side) for side, layout in layouts.items()}


def shape_key(shape):
    if shape.is_text():
        return ("text", shape.text)
    if shape.is_edge():
        return ("edge", shape.edge)
    if shape.is_point():
        return ("point", shape.point)
    return ("polygon", shape.polygon)


def shape_counts(cell, index):
    return collections.Counter(shape_key(shape) for shape in cell.shapes(index).each())


def instance_counts(layout, cell):
    counts = collections.Counter()
    for instance in cell.each_inst():
        key = (layout.cell(instance.cell_index).name, instance.cplx_trans)
        if instance.is_regular_array():
            key += (instance.a, instance.b, instance.na, instance.nb)
        counts[key] += 1
    return counts


def instance_box(layout, key, index):
    """Box of one instance's shapes on a layer, over its whole array"""
    box = layout.cell(key[0]).bbox_per_layer(index).transformed(key[1])
    if len(key) > 2 and not box.empty():
        a, b, na, nb = key[2:]
        box += box.moved(a * (na - 1) + b * (nb - 1))
    return box


def shape_box(item):
    kind, value = item
    if kind == "text":
        return pya.Box(value.x, value.y, value.x, value.y)
    if kind == "point":
        return pya.Box(value, value)
    return value.bbox()


# Compare the cells by name: their own shapes, and the instances in them
# A difference in a cell other than the top cell is placed wherever that cell is used, so its layer is
# compared over the whole layout.
differences = {key: collections.Counter() for key in keys}
windows = {key: pya.Region() for key in keys}
whole_layer = set()
top_name = old.top_cell().name
old_cells = {cell.name for cell in old.each_cell()}
new_cells = {cell.name for cell in new.each_cell()}
for name in sorted(old_cells ^ new_cells):
    side = "old" if name in old_cells else "new"
    say(f"cell {name} is only in the {side} file, on {len(held_by[side][name])} layers")
    for key in held_by[side][name]:
        differences[key]["cells"] += 1
say(f"{len(old_cells & new_cells)} cells in both files, {len(old_cells - new_cells)} only in the old one, "
    f"{len(new_cells - old_cells)} only in the new one")

defined_apart = []
for name in sorted(old_cells & new_cells):
    old_cell, new_cell = old.cell(name), new.cell(name)
    differs = False
    for key in keys:
        before = shape_counts(old_cell, index_of["old"][key])
        after = shape_counts(new_cell, index_of["new"][key])
        if before == after:
            continue
        differs = True
        unmatched = (before - after) + (after - before)
        for item, count in unmatched.items():
            differences[key]["texts" if item[0] == "text" else "shapes"] += count
        if name == top_name:
            for item in unmatched:
                windows[key].insert(shape_box(item).enlarged(1, 1))
        else:
            whole_layer.add(key)
    before = instance_counts(old, old_cell)
    after = instance_counts(new, new_cell)
    if before != after:
        differs = True
        for layout, side, counts in ((old, "old", before - after), (new, "new", after - before)):
            for instance, count in counts.items():
                for key in held_by[side][instance[0]]:
                    differences[key]["instances"] += count
                    if name == top_name:
                        windows[key].insert(instance_box(layout, instance, index_of[side][key]).enlarged(1, 1))
                    else:
                        whole_layer.add(key)
    if differs and name != top_name:
        defined_apart.append(name)
if defined_apart:
    say(f"{len(defined_apart)} cells are defined differently, such as {', '.join(defined_apart[:5])}")
say(f"compared the cells' shapes and instances {elapsed()}")


def region_of(side, key, window):
    layout = layouts[side]
    iterator = layout.top_cell().begin_shapes_rec(index_of[side][key])
    if window is None:
        return pya.Region(iterator)
    iterator.region = window
    return pya.Region(iterator) & window


# Measure each differing layer's mask by XOR, only where the shapes or instances differ
held_faults = []
area_unit = dbu * dbu
say(f"{'layer':28s} {'mask':8s} result")
for key in keys:
    name = layer_name(key)
    kind = "changed" if key[0] in changed_numbers else "held"
    counted = differences[key]
    if not counted:
        say(f"{name:28s} {kind:8s} equal")
        continue
    window = None if key in whole_layer else windows[key].merged()
    before = region_of("old", key, window)
    after = region_of("new", key, window)
    added = (after - before).merged()
    removed = (before - after).merged()
    parts = ", ".join(f"{count} {what}" for what, count in sorted(counted.items()))
    areas = (f"added {added.area() * area_unit:.3f} um2 in {pieces(added.count())}, "
             f"removed {removed.area() * area_unit:.3f} um2 in {pieces(removed.count())}")
    if kind == "changed":
        say(f"{name:28s} {kind:8s} {areas} ({parts} differ)")
        continue
    say(f"{name:28s} {kind:8s} DIFFERS, {areas} ({parts} differ)")
    for piece in list((added + removed).each())[:3]:
        box = piece.bbox().to_dtype(dbu)
        say(f"  at ({box.left:.3f} {box.bottom:.3f}) to ({box.right:.3f} {box.top:.3f})")
    held_faults.append(kit_names.get(key, f"{key[0]}/{key[1]}"))

unchanged = sum(1 for key in keys if not differences[key])
say(f"{len(keys)} layers and datatypes, {unchanged} equal {elapsed()}")
if held_faults:
    say(f"FAIL held layers differ: {', '.join(held_faults)}")
    sys.exit(1)
say("PASS, only the changed masks differ")
