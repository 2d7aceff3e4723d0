#!/usr/bin/env python3
# Coverage and pin access of a block abstract

import argparse
import bisect
import os
import sys
import time
from collections import deque

OWNED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
TECHNOLOGY = "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"


def report(message):
    print(f"abstract check: {message}", flush=True)


def read_technology(path, units):
    """Layers in stack order, with minimum width and largest spacing in database units, and the grid"""
    order = []
    rules = {}
    grid = 1
    layer = None
    words = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if layer is None:
                if fields[0] == "LAYER" and len(fields) == 2:
                    layer = fields[1]
                    order.append(layer)
                    rules[layer] = {"width": None, "spacings": []}
                elif fields[0] == "MANUFACTURINGGRID":
                    grid = round(float(fields[1]) * units)
                continue
            if fields == ["END", layer]:
                layer = None
                words = []
                continue
            words += fields
            if words[-1] != ";":
                continue
            statement, words = words[:-1], []
            if statement[0] == "WIDTH" and len(statement) == 2:
                rules[layer]["width"] = round(float(statement[1]) * units)
            elif statement[0] == "SPACING":
                rules[layer]["spacings"].append(round(float(statement[1]) * units))
            elif statement[0] == "SPACINGTABLE" and "WIDTH" in statement:
                # Each row is WIDTH, the row's width, then one spacing per run length
                row = statement[statement.index("WIDTH"):]
                values = [word for position, word in enumerate(row)
                          if word != "WIDTH" and row[position - 1] != "WIDTH"]
                rules[layer]["spacings"] += [round(float(value) * units) for value in values]
    return order, rules, grid


def read_abstract(path):
    units = 1000
    outline = None
    pins = []
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "DATABASE" and fields[1] == "MICRONS":
                units = int(fields[2])
            elif fields[0] == "SIZE" and outline is None:
                outline = (0, 0, round(float(fields[1]) * units), round(float(fields[3]) * units))
            elif fields[0] == "PIN" and pin is None and not in_obs:
                pin = {"name": fields[1], "use": "SIGNAL", "shapes": []}
                pins.append(pin)
            elif fields == ["OBS"]:
                in_obs = True
            elif fields[0] == "LAYER":
                layer = fields[1]
                if in_obs:
                    obstructions.setdefault(layer, [])
            elif fields[0] == "RECT":
                values = [word for word in fields[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                box = tuple(round(float(value) * units) for value in values[:4])
                if in_obs:
                    obstructions[layer].append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
            elif fields[0] == "POLYGON":
                sys.exit(f"abstract check: {path} holds a polygon, which this check does not read")
            elif pin is not None and fields[0] == "USE":
                pin["use"] = fields[1]
            elif pin is not None and fields == ["END", pin["name"]]:
                pin = None
            elif in_obs and fields == ["END"]:
                in_obs = False
    if outline is None:
        sys.exit(f"abstract check: {path} has no SIZE")
    return units, outline, pins, obstructions


def read_core(path, outline):
    """Core as the rows' extent, checked against DIEAREA"""
    units = 1000
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = int(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [int(word) for word in fields if word.lstrip("-").isdigit()]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif fields[0] == "ROW":
                rows.append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
            elif fields[0] in ("COMPONENTS", "PINS", "NETS"):
                break
    if units != 1000 and outline:
        sys.exit(f"abstract check: {path} uses {units} units per micron")
    if die != outline:
        sys.exit(f"abstract check: DIEAREA {die} of {path} differs from the abstract's outline {outline}")

    # Take the row height from the row pitch, since DEF does not give the site's height
    heights = sorted({y for _, y, _, _ in rows})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(x for x, _, _, _ in rows), heights[0],
            max(x + count * step for x, _, count, step in rows), heights[-1] + height)


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def positive(box):
    return box[0] < box[2] and box[1] < box[3]


def uncovered(limit, rectangles):
    """Pieces of the limit box that no rectangle covers, by a sweep along x"""
    boxes = [box for box in (clip(rectangle, limit) for rectangle in rectangles) if positive(box)]
    starts = {}
    ends = {}
    for index, box in enumerate(boxes):
        starts.setdefault(box[0], []).append((box[1], box[3], index))
        ends.setdefault(box[2], []).append((box[1], box[3], index))
    edges = sorted({limit[0], limit[2]} | set(starts) | set(ends))
    active = []
    running = {}
    pieces = []
    for left, right in zip(edges, edges[1:]):
        for item in ends.get(left, ()):
            del active[bisect.bisect_left(active, item)]
        for item in starts.get(left, ()):
            bisect.insort(active, item)

        # Gaps between the active intervals
        gaps = set()
        position = limit[1]
        for bottom, top, _ in active:
            if bottom > position:
                gaps.add((position, bottom))
            position = max(position, top)
        if position < limit[3]:
            gaps.add((position, limit[3]))

        # Continue a piece while its gap repeats
        for gap in sorted(set(running) - gaps):
            pieces.append((running.pop(gap), gap[0], left, gap[1]))
        for gap in gaps:
            running.setdefault(gap, left)
    pieces += [(start, gap[0], limit[2], gap[1]) for gap, start in running.items()]
    return sorted(pieces)


def area(boxes):
    return sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)


def channel(box, outline, width):
    """Pin shape run straight to its nearest edge, at least the minimum width across"""
    x0, y0, x1, y1 = box
    side = min(((x0 - outline[0], 0), (y0 - outline[1], 1), (outline[2] - x1, 2), (outline[3] - y1, 3)))[1]
    if side == 0:
        x0 = outline[0]
    elif side == 1:
        y0 = outline[1]
    elif side == 2:
        x1 = outline[2]
    else:
        y1 = outline[3]
    if side in (0, 2) and y1 - y0 < width:
        y0 = (y0 + y1) // 2 - width // 2
        y1 = y0 + width
    if side in (1, 3) and x1 - x0 < width:
        x0 = (x0 + x1) // 2 - width // 2
        x1 = x0 + width
    return (x0, y0, x1, y1)


def snap_outward(box, grid):
    return (box[0] // grid * grid, box[1] // grid * grid, -(-box[2] // grid) * grid, -(-box[3] // grid) * grid)


class Index:
    """Rectangles bucketed by x for neighbourhood queries"""

    def __init__(self, boxes, step=20000):
        self.step = step
        self.buckets = {}
        for box in boxes:
            for bucket in range(box[0] // step, box[2] // step + 1):
                self.buckets.setdefault(bucket, []).append(box)

    def near(self, box, margin):
        found = set()
        for bucket in range((box[0] - margin) // self.step, (box[2] + margin) // self.step + 1):
            for other in self.buckets.get(bucket, ()):
                if (other[0] < box[2] + margin and box[0] < other[2] + margin
                        and other[1] < box[3] + margin and box[1] < other[3] + margin):
                    found.add(other)
        return sorted(found)


def path_to_edge(pin, obstacles, outline, width, clearance, reach):
    """Whether a wire of the minimum width, kept clear of every obstacle, runs from the pin to the outline edge"""
    # Search the wire's centre line against obstacles grown by the clearance and half the width, in half
    # database units so that half the width is whole. The grown obstacles are open, and the grid keeps the
    # lines and points between its cells, so a centre line exactly at the clearance still passes.
    pin = tuple(2 * value for value in pin)
    edge = tuple(2 * value for value in outline)
    window = clip(grow(pin, 2 * reach), edge)
    start = [pin[0] + width, pin[1] + width, pin[2] - width, pin[3] - width]
    for low, high in ((0, 2), (1, 3)):
        if start[low] > start[high]:
            start[low] = start[high] = (pin[low] + pin[high]) // 2
    blocks = [grow(tuple(2 * value for value in box), 2 * clearance + width) for box in obstacles]
    blocks = [box for box in blocks if box[0] < window[2] and window[0] < box[2] and box[1] < window[3] and window[1] < box[3]]

    xs = sorted({window[0], window[2], start[0], start[2]} | {value for box in blocks for value in (box[0], box[2])
                                                               if window[0] < value < window[2]})
    ys = sorted({window[1], window[3], start[1], start[3]} | {value for box in blocks for value in (box[1], box[3])
                                                               if window[1] < value < window[3]})
    column = {value: index for index, value in enumerate(xs)}
    row = {value: index for index, value in enumerate(ys)}
    columns = 2 * len(xs) - 1
    rows = 2 * len(ys) - 1

    # Mark the cells, lines and points inside a grown obstacle
    blocked = bytearray(columns * rows)
    for box in blocks:
        first_column = 0 if box[0] < window[0] else 2 * column[box[0]] + 1
        last_column = columns - 1 if box[2] > window[2] else 2 * column[box[2]] - 1
        first_row = 0 if box[1] < window[1] else 2 * row[box[1]] + 1
        last_row = rows - 1 if box[3] > window[3] else 2 * row[box[3]] - 1
        for j in range(first_row, last_row + 1):
            blocked[j * columns + first_column:j * columns + last_column + 1] = b"\x01" * (last_column - first_column + 1)

    # Spread from the pin until an outline edge is met
    queue = deque()
    seen = bytearray(columns * rows)
    for j in range(2 * row[start[1]], 2 * row[start[3]] + 1):
        for i in range(2 * column[start[0]], 2 * column[start[2]] + 1):
            if not blocked[j * columns + i]:
                seen[j * columns + i] = 1
                queue.append((i, j))
    while queue:
        i, j = queue.popleft()
        if (i % 2 == 0 and xs[i // 2] in (edge[0], edge[2])) or (j % 2 == 0 and ys[j // 2] in (edge[1], edge[3])):
            return True
        for i_next, j_next in ((i - 1, j), (i + 1, j), (i, j - 1), (i, j + 1)):
            if 0 <= i_next < columns and 0 <= j_next < rows:
                cell = j_next * columns + i_next
                if not blocked[cell] and not seen[cell]:
                    seen[cell] = 1
                    queue.append((i_next, j_next))
    return False


def microns(value, units=1000):
    return f"{value / units:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    area_group = parser.add_mutually_exclusive_group()
    area_group.add_argument("--core", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    area_group.add_argument("--def", dest="def_file")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), TECHNOLOGY))
    parser.add_argument("--layers", nargs="+", default=list(OWNED_LAYERS))
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--show", type=int, default=5)
    arguments = parser.parse_args()
    began = time.time()

    units, outline, pins, obstructions = read_abstract(arguments.lef)
    order, rules, grid = read_technology(arguments.tech, units)
    for name in arguments.layers:
        if name not in rules or rules[name]["width"] is None or not rules[name]["spacings"]:
            sys.exit(f"abstract check: {arguments.tech} gives no width or spacing for {name}")

    # Use the layer's largest spacing as the clearance, as for a wide obstruction at any run length
    clearance = {name: max(rules[name]["spacings"]) for name in arguments.layers}
    width = {name: rules[name]["width"] for name in arguments.layers}

    # Measure against the core, or the whole outline when none is given
    if arguments.core:
        core = tuple(round(value * units) for value in arguments.core)
    elif arguments.def_file:
        core = read_core(arguments.def_file, outline)
    else:
        core = outline
    core_area = area([core])
    report(f"{arguments.lef}: {len(pins)} pins, {sum(len(boxes) for boxes in obstructions.values())} obstruction "
           f"rectangles, core ({microns(core[0])} {microns(core[1])}) to ({microns(core[2])} {microns(core[3])}), "
           f"{core_area / 1e12:.4f} mm2")
    faults = []

    # Collect the areas left free for pin access. A signal pin's area is its shape run straight to the nearest
    # edge, at least the minimum width across, grown by the clearance and snapped outward to the grid. A supply
    # pin's area is its shape grown by the clearance.
    supply_layer = arguments.layers[-1]
    allowance = {name: [] for name in arguments.layers}
    signal_shapes = []
    supply_shapes = []
    for pin in pins:
        supply = pin["use"] in ("POWER", "GROUND")
        for layer, box in pin["shapes"]:
            if layer not in allowance:
                report(f"pin {pin['name']} on {layer}, which the block does not own, is not checked")
                continue
            if supply:
                if layer != supply_layer:
                    faults.append(f"supply pin {pin['name']} on {layer} cannot be reached from above")
                    continue
                supply_shapes.append((pin["name"], layer, box))
                allowance[layer].append(clip(snap_outward(grow(box, clearance[layer]), grid), outline))
            else:
                signal_shapes.append((pin["name"], layer, box))
                corridor = grow(channel(box, outline, width[layer]), clearance[layer])
                allowance[layer].append(clip(snap_outward(corridor, grid), outline))

    # Measure each owned layer's obstructed share and the free area outside pin access
    table = []
    for name in arguments.layers:
        boxes = obstructions.get(name, [])
        off_grid = sum(1 for box in boxes if any(value % grid for value in box))
        free = area(uncovered(core, boxes))
        excess_pieces = uncovered(core, boxes + allowance[name])
        excess = area(excess_pieces)
        share = 100.0 * (core_area - free) / core_area
        table.append((name, share, free, excess, len(boxes), off_grid))
        report(f"{name} obstructs {share:.2f}% of the core, {free / 1e12:.4f} mm2 free, "
               f"{excess / 1e6:.2f} um2 of it outside pin access")
        if excess:
            faults.append(f"{name} leaves {excess / 1e12:.4f} mm2 of the core free outside pin access "
                          f"in {len(excess_pieces)} pieces")
            for piece in sorted(excess_pieces, key=lambda box: (-area([box]), box))[:arguments.show]:
                report(f"  free on {name}: ({microns(piece[0])} {microns(piece[1])}) to "
                       f"({microns(piece[2])} {microns(piece[3])})")
        if off_grid:
            faults.append(f"{name} has {off_grid} obstruction rectangles off the {microns(grid)} um grid")

    # Check each signal pin's reach to the edge on its own layer
    indexes = {name: Index(obstructions.get(name, [])) for name in arguments.layers}
    blocked = []
    bent = []
    for name, layer, box in signal_shapes:
        margin = clearance[layer]
        near = indexes[layer].near(box, margin + round(arguments.reach * units))
        if any(other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3] for other in near):
            blocked.append(f"{name} ({layer}) is overlapped by an obstruction")
            continue
        corridor = channel(box, outline, width[layer])
        if not any(other[0] < corridor[2] + margin and corridor[0] < other[2] + margin
                   and other[1] < corridor[3] + margin and corridor[1] < other[3] + margin for other in near):
            continue
        if path_to_edge(box, near, outline, width[layer], margin, round(arguments.reach * units)):
            bent.append(name)
            continue
        blocked.append(f"{name} ({layer}) has no wire path {microns(margin)} um clear of obstructions "
                       f"to the edge within {arguments.reach:g} um")
    report(f"{len(signal_shapes)} signal pin shapes, {len(signal_shapes) - len(blocked)} reachable from the edge"
           + (f", {len(bent)} of them only by a bent path" if bent else ""))

    # Check each supply pin's clearance on its layer and from above
    above = order[order.index(supply_layer) + 1:] if supply_layer in order else []
    supply_blocked = 0
    for name, layer, box in supply_shapes:
        margin = clearance[layer]
        near = indexes[layer].near(box, margin)
        over = [other for upper in above for other in obstructions.get(upper, [])
                if other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]]
        inside = [other for other in near
                  if other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]]
        if inside or over:
            supply_blocked += 1
            blocked.append(f"{name} ({layer} at {microns(box[0])} {microns(box[1])}) is overlapped by an obstruction"
                           + (" above it" if over and not inside else ""))
        elif near:
            supply_blocked += 1
            blocked.append(f"{name} ({layer} at {microns(box[0])} {microns(box[1])}) has an obstruction "
                           f"within {microns(margin)} um")
    report(f"{len(supply_shapes)} supply pin shapes on {supply_layer}, {len(supply_shapes) - supply_blocked} "
           f"clear and open from above")
    for line in blocked[:arguments.show]:
        report(f"  {line}")
    if blocked:
        faults.append(f"{len(blocked)} pin shape{'s lack' if len(blocked) > 1 else ' lacks'} access")

    # Summarize by layer
    report(f"{'layer':9s} {'obstructed':>10s} {'free mm2':>9s} {'outside access um2':>18s} {'rectangles':>10s}")
    for name, share, free, excess, count, _ in table:
        report(f"{name:9s} {share:9.2f}% {free / 1e12:9.4f} {excess / 1e6:18.2f} {count:10d}")
    report(f"checked in {time.time() - began:.1f} s")
    if faults:
        report("FAIL " + "; ".join(faults))
        sys.exit(1)
    report("PASS")


if __name__ == "__main__":
    main()
