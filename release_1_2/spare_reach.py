#!/usr/bin/env python3
"""Spare cluster reach"""

import argparse
import collections
import csv
import re
import sys

import numpy

SPARE = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_|^RM_")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="layout DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the cells' sizes")
    parser.add_argument("--reach", type=float, default=150.0, help="largest distance in um from a cell to a cluster")
    parser.add_argument("--table", help="CSV of every spare cell and its place")
    args = parser.parse_args()

    # Read the cells and sort out the spares
    sizes = cell_sizes(args.lef)
    cells = components(args.def_file)
    print(f"spare reach: {len(cells)} instances in {args.def_file}")
    clusters = collections.defaultdict(list)
    others = []
    area = 0.0
    rows = []
    for name, master, x, y in cells:
        if master not in sizes:
            if not master.startswith("RM_"):
                print(f"spare reach: FAIL, no size for {master}")
                return 1
            continue
        width, height = sizes[master]
        centre = (x + width / 2.0, y + height / 2.0)
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))].append(centre)
            area += width * height
            rows.append((int(match.group(1)), name, master, f"{x:.2f}", f"{y:.2f}"))
        elif not NOT_COUNTED.match(master):
            others.append(centre)
    spare_cells = sum(len(members) for members in clusters.values())
    if not clusters or not others:
        print(f"spare reach: FAIL, {len(clusters)} clusters and {len(others)} other cells read")
        return 1
    sizes_seen = collections.Counter(len(members) for members in clusters.values())
    print(f"spare reach: {len(clusters)} clusters, {spare_cells} cells, {area:.0f} um2, cluster sizes {dict(sizes_seen)}")
    if len(sizes_seen) != 1:
        print("spare reach: FAIL, the clusters are not all whole")
        return 1

    # Distance to a whole cluster is the distance to its farthest cell; each cell takes its nearest cluster
    points = numpy.array(others)
    nearest = numpy.full(len(points), numpy.inf)
    for members in clusters.values():
        member_points = numpy.array(members)
        farthest = numpy.zeros(len(points))
        for member in member_points:
            farthest = numpy.maximum(farthest, numpy.abs(points - member).sum(axis=1))
        nearest = numpy.minimum(nearest, farthest)
    worst = int(numpy.argmax(nearest))
    print(f"spare reach: {len(points)} standard cells, largest distance to a whole cluster {nearest[worst]:.1f} um "
          f"at ({points[worst][0]:.1f}, {points[worst][1]:.1f}), limit {args.reach:.0f} um")

    # Write the table of spare cells
    if args.table:
        with open(args.table, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["cluster", "instance", "cell", "x_um", "y_um"])
            writer.writerows(sorted(rows))
        print(f"spare reach: wrote {args.table}")

    beyond = int((nearest > args.reach).sum())
    if beyond:
        print(f"spare reach: FAIL, {beyond} cells lie beyond {args.reach:.0f} um of a whole cluster")
        return 1
    print("spare reach: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
