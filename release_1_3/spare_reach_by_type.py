#!/usr/bin/env python3
"""Spare reach by cell type"""

import argparse
import collections
import csv
import re
import sys

import numpy

SPARE = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_|^RM_")


def report(message):
    print(f"spare reach by type: {message}", flush=True)


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    cells = []
    inside = False
    units = 1000.0
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name, master, _, x, y = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return cells


def read_used(path, spares):
    """Used spares of the table, each checked against its name and the layout"""
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if line.strip() and not line.lstrip().startswith("#")))
    if not rows or not {"instance", "cluster", "type"} <= set(rows[0]):
        return None, [f"{path} lacks the columns instance, cluster and type, or has no rows"]
    used = set()
    faults = []
    for row in rows:
        name = row["instance"].strip()
        match = SPARE.match(name)
        if not match or name not in spares:
            faults.append(f"{name} is not a spare cell of the layout")
            continue
        cluster, kind, _ = match.groups()
        if row["cluster"].strip() != cluster or row["type"].strip() not in (kind, spares[name]["master"]):
            faults.append(f"{name} is listed in cluster {row['cluster']} as {row['type']}")
        used.add(name)
    return used, faults


def places(points, distances, grid):
    """Group the points into places: runs of grid squares that touch, sides or corners"""
    squares = collections.defaultdict(list)
    for index, (x, y) in enumerate(points):
        squares[(int(x // grid), int(y // grid))].append(index)
    found = []
    seen = set()
    for start in sorted(squares):
        if start in seen:
            continue
        seen.add(start)
        queue = [start]
        members = []
        while queue:
            column, row = queue.pop()
            members += squares[(column, row)]
            for step_x in (-1, 0, 1):
                for step_y in (-1, 0, 1):
                    neighbour = (column + step_x, row + step_y)
                    if neighbour in squares and neighbour not in seen:
                        seen.add(neighbour)
                        queue.append(neighbour)
        members = numpy.array(members)
        corner_low = points[members].min(axis=0)
        corner_high = points[members].max(axis=0)
        worst = members[int(numpy.argmax(distances[members]))]
        found.append((corner_low, corner_high, len(members), worst))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="layout DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the cells' sizes")
    parser.add_argument("--used", help="table of the spares that the ECO uses")
    parser.add_argument("--reach", type=float, default=150.0, help="distance in um beyond which a place is listed")
    parser.add_argument("--grid", type=float, default=50.0, help="square in um by which far cells join one place")
    args = parser.parse_args()

    # Read the cells and sort out the spares
    sizes = cell_sizes(args.lef)
    cells = components(args.def_file)
    report(f"{len(cells)} instances in {args.def_file}")
    spares = {}
    others = []
    for name, master, x, y in cells:
        if master not in sizes:
            if not master.startswith("RM_"):
                report(f"FAIL, no size for {master}")
                return 1
            continue
        width, height = sizes[master]
        centre = (x + width / 2.0, y + height / 2.0)
        match = SPARE.match(name)
        if match:
            spares[name] = {"cluster": int(match.group(1)), "type": match.group(2), "master": master, "centre": centre}
        elif not NOT_COUNTED.match(master):
            others.append(centre)
    if not spares or not others:
        report(f"FAIL, {len(spares)} spare cells and {len(others)} other cells read")
        return 1

    # Take out the used spares
    used = set()
    if args.used:
        used, faults = read_used(args.used, spares)
        for fault in faults:
            report(f"FAIL, {fault}")
        if faults:
            return 1
    clusters = {spare["cluster"] for spare in spares.values()}
    used_clusters = sorted({spares[name]["cluster"] for name in used})
    report(f"{len(spares)} spare cells in {len(clusters)} clusters, {len(used)} used"
           + (f" from {args.used}, in clusters {', '.join(str(number) for number in used_clusters)}" if used else ""))

    # Measure from each standard cell to the nearest unused spare of each type
    points = numpy.array(others)
    kinds = sorted({spare["type"] for spare in spares.values()})
    report(f"{len(points)} standard cells, reach limit {args.reach:.0f} um")
    report(f"{'type':6s} {'cell':18s} {'unused':>6s} {'used':>4s} {'worst um':>9s}  {'at (x, y) um':22s} nearest cluster")
    far = []
    exhausted = []
    for kind in kinds:
        members = [name for name, spare in spares.items() if spare["type"] == kind]
        free = [name for name in members if name not in used]
        master = spares[members[0]]["master"]
        if not free:
            report(f"{kind:6s} {master:18s} {0:6d} {len(members):4d}  none left")
            exhausted.append(kind)
            continue
        free_points = numpy.array([spares[name]["centre"] for name in free])
        distances = numpy.full(len(points), numpy.inf)
        nearest = numpy.zeros(len(points), dtype=int)
        for index, spare_point in enumerate(free_points):
            reach = numpy.abs(points - spare_point).sum(axis=1)
            closer = reach < distances
            distances[closer] = reach[closer]
            nearest[closer] = index
        worst = int(numpy.argmax(distances))
        where = f"({points[worst][0]:.1f}, {points[worst][1]:.1f})"
        report(f"{kind:6s} {master:18s} {len(free):6d} {len(members) - len(free):4d} {distances[worst]:9.1f}  {where:22s} "
               f"{spares[free[nearest[worst]]]['cluster']}")

        # Group the far cells of this type into places
        beyond = numpy.flatnonzero(distances > args.reach)
        if len(beyond):
            for low, high, count, index in places(points[beyond], distances[beyond], args.grid):
                cell = beyond[index]
                far.append((kind, low, high, count, distances[cell], points[cell], spares[free[nearest[cell]]]["cluster"]))

    # List the places beyond the limit
    if far:
        report(f"{len(far)} places lie beyond {args.reach:.0f} um of an unused spare of their type")
        for kind, low, high, count, distance, point, cluster in far:
            report(f"  {kind:6s} ({low[0]:.1f}, {low[1]:.1f}) to ({high[0]:.1f}, {high[1]:.1f}) um, {count} cells, "
                   f"worst {distance:.1f} um at ({point[0]:.1f}, {point[1]:.1f}), nearest unused in cluster {cluster}")
    else:
        report(f"every standard cell lies within {args.reach:.0f} um of an unused spare of each type")
    if exhausted:
        report(f"no unused spare is left of type {', '.join(exhausted)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
