#!/usr/bin/env python3
# Covering abstract of the block

import argparse
import os
import sys

OWNED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
TECHNOLOGY = "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"


def report(message):
    print(f"covering abstract: {message}", flush=True)


def read_technology(path, layers, units):
    """Minimum width and largest spacing of each layer, and the manufacturing grid, in database units"""
    rules = {}
    grid = 1
    layer = None
    statement = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if layer is None:
                if fields[0] == "LAYER" and len(fields) == 2:
                    layer = fields[1]
                    rules[layer] = {"width": None, "spacing": []}
                elif fields[0] == "MANUFACTURINGGRID":
                    grid = round(float(fields[1]) * units)
                continue
            if fields == ["END", layer]:
                layer = None
                statement = []
                continue
            statement += fields
            if statement[-1] != ";":
                continue
            words = statement[:-1]
            statement = []
            if words[0] == "WIDTH" and len(words) == 2:
                rules[layer]["width"] = round(float(words[1]) * units)
            elif words[0] == "SPACING":
                rules[layer]["spacing"].append(round(float(words[1]) * units))
            elif words[0] == "SPACINGTABLE":
                # Skip each row's own width
                row = None
                for word in words[1:]:
                    if word in ("WIDTH", "PARALLELRUNLENGTH"):
                        row = word
                        skip = 1 if word == "WIDTH" else 0
                        continue
                    if row == "WIDTH":
                        if skip:
                            skip -= 1
                        else:
                            rules[layer]["spacing"].append(round(float(word) * units))

    # Take the table's largest spacing as the clearance, because the router sees an obstruction as wide
    # metal and the clearance must then hold for any run length along the cut
    selected = {}
    for name in layers:
        rule = rules.get(name)
        if rule is None or rule["width"] is None or not rule["spacing"]:
            sys.exit(f"covering abstract: {path} gives no width or spacing for {name}")
        selected[name] = {"width": rule["width"], "clearance": max(rule["spacing"])}
    return selected, grid


def read_abstract(path):
    """Lines of the abstract, the OBS section's line range, the outline and the pin shapes"""
    with open(path, newline="") as handle:
        lines = handle.readlines()
    units = 1000
    macro = None
    outline = None
    obs_start = obs_end = None
    pins = []
    pin = None
    layer = None
    for index, line in enumerate(lines):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "DATABASE" and fields[1] == "MICRONS":
            units = int(fields[2])
        elif fields[0] == "MACRO" and macro is None:
            macro = fields[1]
        elif fields[0] == "SIZE" and outline is None:
            outline = (0, 0, round(float(fields[1]) * units), round(float(fields[3]) * units))
        elif fields[0] == "ORIGIN" and (float(fields[1]) or float(fields[2])):
            sys.exit(f"covering abstract: {path} has an ORIGIN other than 0 0")
        elif fields[0] == "PIN" and pin is None:
            pin = {"name": fields[1], "use": "SIGNAL", "shapes": []}
            pins.append(pin)
        elif pin is not None:
            if fields[0] == "USE":
                pin["use"] = fields[1]
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT":
                values = [word for word in fields[1:] if word not in ("MASK", ";")]
                if fields[1] == "MASK":
                    values = values[1:]
                box = tuple(round(float(value) * units) for value in values[:4])
                pin["shapes"].append((layer, box))
            elif fields[0] == "POLYGON":
                sys.exit(f"covering abstract: pin {pin['name']} has a polygon, which this script does not cut around")
            elif fields == ["END", pin["name"]]:
                pin = None
        elif fields == ["OBS"]:
            obs_start = index
        elif fields == ["END"] and obs_start is not None and obs_end is None:
            obs_end = index
    if outline is None or obs_start is None or obs_end is None:
        sys.exit(f"covering abstract: {path} has no SIZE or no OBS section")
    return lines, units, macro, outline, (obs_start, obs_end), pins


def snap_outward(box, grid):
    x0, y0, x1, y1 = box
    return (x0 // grid * grid, y0 // grid * grid, -(-x1 // grid) * grid, -(-y1 // grid) * grid)


def clip(box, outline):
    return (max(box[0], outline[0]), max(box[1], outline[1]), min(box[2], outline[2]), min(box[3], outline[3]))


def access_area(box, outline, width, clearance, grid):
    """Pin shape with its channel to the nearest edge, widened to the minimum width, plus clearance"""
    x0, y0, x1, y1 = box
    distances = [(x0 - outline[0], "west"), (y0 - outline[1], "south"),
                 (outline[2] - x1, "east"), (outline[3] - y1, "north")]
    distance, side = min(distances, key=lambda item: item[0])
    if side == "west":
        x0 = outline[0]
    elif side == "east":
        x1 = outline[2]
    elif side == "south":
        y0 = outline[1]
    else:
        y1 = outline[3]

    # Widen the channel across its run
    if side in ("west", "east") and y1 - y0 < width:
        middle = (y0 + y1) // 2
        y0, y1 = middle - width // 2, middle - width // 2 + width
    if side in ("south", "north") and x1 - x0 < width:
        middle = (x0 + x1) // 2
        x0, x1 = middle - width // 2, middle - width // 2 + width

    area = (x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance)
    return clip(snap_outward(area, grid), outline), side, distance


def free_intervals(low, high, covered):
    intervals = []
    position = low
    for start, end in sorted(covered):
        if start > position:
            intervals.append((position, start))
        position = max(position, end)
    if position < high:
        intervals.append((position, high))
    return intervals


def cover_by_bands(outline, holes):
    """Rectangles covering the outline less the holes, in bands across y merged where they repeat"""
    x0, y0, x1, y1 = outline
    edges = sorted({y0, y1} | {value for hole in holes for value in (hole[1], hole[3])})
    rectangles = []
    running = {}
    for bottom, top in zip(edges, edges[1:]):
        covered = [(hole[0], hole[2]) for hole in holes if hole[1] <= bottom and hole[3] >= top]
        intervals = set(free_intervals(x0, x1, covered))
        for interval in sorted(set(running) - intervals):
            rectangles.append((interval[0], running.pop(interval), interval[1], bottom))
        for interval in intervals:
            running.setdefault(interval, bottom)
    for interval, bottom in running.items():
        rectangles.append((interval[0], bottom, interval[1], y1))
    return rectangles


def cover(outline, holes):
    """Fewer rectangles of the two band directions"""
    across = cover_by_bands(outline, holes)
    turned = cover_by_bands((outline[1], outline[0], outline[3], outline[2]),
                            [(hole[1], hole[0], hole[3], hole[2]) for hole in holes])
    along = [(box[1], box[0], box[3], box[2]) for box in turned]
    return sorted(along if len(along) < len(across) else across, key=lambda box: (box[1], box[0], box[3], box[2]))


def microns(value, units):
    whole, part = divmod(value, units)
    return f"{whole}.{part:0{len(str(units)) - 1}d}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), TECHNOLOGY))
    parser.add_argument("--layers", nargs="+", default=list(OWNED_LAYERS))
    arguments = parser.parse_args()

    lines, units, macro, outline, (obs_start, obs_end), pins = read_abstract(arguments.input)
    rules, grid = read_technology(arguments.tech, arguments.layers, units)
    supply_layer = arguments.layers[-1]
    report(f"{arguments.input}: {len(pins)} pins, outline {microns(outline[2], units)} x {microns(outline[3], units)} um, "
           f"grid {microns(grid, units)} um")
    for name in arguments.layers:
        report(f"{name:9s} minimum width {microns(rules[name]['width'], units)} um, "
               f"clearance {microns(rules[name]['clearance'], units)} um")

    # Collect the areas left free for pin access
    holes = {name: [] for name in arguments.layers}
    counts = {name: [0, 0] for name in arguments.layers}
    for pin in pins:
        supply = pin["use"] in ("POWER", "GROUND")
        for layer, box in pin["shapes"]:
            if layer not in rules:
                report(f"pin {pin['name']} on {layer}, which the block does not own, is left as it is")
                continue
            rule = rules[layer]
            if supply:
                # Supply pins are reached from TopMetal2 through TopVia2, so only the shape and its clearance stay free
                if layer != supply_layer:
                    sys.exit(f"covering abstract: supply pin {pin['name']} on {layer}, which cannot be reached from above")
                area = (box[0] - rule["clearance"], box[1] - rule["clearance"],
                        box[2] + rule["clearance"], box[3] + rule["clearance"])
                holes[layer].append(clip(snap_outward(area, grid), outline))
                counts[layer][1] += 1
                continue
            area, side, distance = access_area(box, outline, rule["width"], rule["clearance"], grid)
            if distance > 0:
                report(f"pin {pin['name']} lies {microns(distance, units)} um inside the {side} edge on {layer}, "
                       f"a channel is cut to the edge")
            holes[layer].append(area)
            counts[layer][0] += 1

    # Cover the whole outline on every owned layer. The ring outside the rows holds the pin wires and the
    # supply stripes' ends, so the chip must not route there either. Cut layers stay open, because metal on
    # both sides of every cut is obstructed already and TopVia2 must reach the supply pins.
    section = ["  OBS\n"]
    total = 0
    for name in arguments.layers:
        rectangles = cover(outline, holes[name])
        total += len(rectangles)
        report(f"{name:9s} {counts[name][0]:4d} signal and {counts[name][1]:3d} supply shapes left free, "
               f"{len(rectangles)} obstruction rectangles")
        section.append(f"    LAYER {name} ;\n")
        for box in rectangles:
            if any(value % grid for value in box):
                sys.exit(f"covering abstract: rectangle {box} on {name} is off the grid")
            section.append("     RECT  " + " ".join(microns(value, units) for value in box) + " ;\n")
    section.append("  END\n")

    # Keep every line outside the OBS section as it was
    start = 1 if lines and lines[0].startswith("#") else 0
    script = os.path.relpath(os.path.abspath(__file__), os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    # Name no build folder, so that a metal-only change that keeps the abstract writes the same file
    title = f"# Covering abstract of {macro}, generated by {script} from the abstract of the finished layout\n"
    text = [title] + lines[start:obs_start] + section + lines[obs_end + 1:]
    with open(arguments.output, "w", newline="") as handle:
        handle.writelines(text)
    report(f"wrote {arguments.output}: {total} obstruction rectangles, {sum(len(line) for line in text)} bytes")


if __name__ == "__main__":
    main()
