#!/usr/bin/env python3
"""Instance count of a layout."""

import argparse
import collections
import re
import sys

from spares_used import spares_used

# Names that the layout steps give the cells they add
ADDED = [
    ("Clock tree buffers, feeds and schedule delays",
     re.compile(r"^(clkbuf_|.*_pad_\d+$|.*_macro_driver\d*$|scan_feed_|eco_.*_clk_tree_|(eco_)?u_.*_u_macro_[AB]_CLK_(pad\d+_)?\d+$)")),
    ("Hold buffers and delay cells", re.compile(r"^(hold\d+|eco_hold\d*|eco_macro_hold\d*|loop_scan_delay_\d+)$")),
    ("Port buffers", re.compile(r"^(input|output)\d+$")),
    ("Repair buffers and inverters", re.compile(r"^(rebuffer|fanout|load_slew|max_cap|split|wire)\d+$")),
    ("Antenna diodes", re.compile(r"^ANTENNA_")),
    ("scan_en tree buffers", re.compile(r"^scan_enable_(level\d+|trunk)_\d+$")),
]

# Spare clusters are counted apart by name, before the tie cells, since each cluster carries its own. A spare that
# an ECO uses (SPARES_USED) is logic of the design and is counted as such.
SPARES = ("Spare cells", re.compile(r"^spare_\d+_[a-z]+\d+$"))
USED_SPARES = "Logic cells from used spares"
ORDER = [
    "Logic cells from synthesis",
    "Registers from synthesis",
    "Buffers and tie cells from synthesis",
    "SRAM macros",
    "Repair buffers and inverters",
    "Port buffers",
    "Clock tree buffers, feeds and schedule delays",
    "Hold buffers and delay cells",
    "Tie cells added in the layout",
    "Antenna diodes",
    "scan_en tree buffers",
    "Spare cells",
]


def unescape(name):
    return name.replace("\\", "")


def synthesis_cells(path):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"^\s+(\S+)\s+(\S+)\s+\($", line)
            if match:
                cells[unescape(match.group(2))] = match.group(1)
    return cells


def layout_cells(path):
    cells = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[unescape(match.group(1))] = match.group(2)
    return cells


def synthesis_kind(master):
    if master.startswith("RM_"):
        return "SRAM macros"
    if master.startswith(("sg13g2_buf", "sg13g2_tie")):
        return "Buffers and tie cells from synthesis"
    if master.startswith("sg13g2_dfrbp"):
        return "Registers from synthesis"
    return "Logic cells from synthesis"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("def_file", help="layout DEF")
    args = parser.parse_args()

    synthesis = synthesis_cells(args.netlist)
    layout = layout_cells(args.def_file)
    if not synthesis or not layout:
        print(f"instance count: FAIL, {len(synthesis)} synthesized cells and {len(layout)} layout instances read")
        return 1
    used = spares_used()
    missing = sorted(used - set(layout))
    if missing:
        print(f"instance count: FAIL, {len(missing)} used spares are not in the layout, such as {missing[0]}")
        return 1

    # Sort every instance but fill
    counts = collections.Counter()
    fill = 0
    unknown = []
    for name, master in layout.items():
        if re.match(r"^sg13g2_(fill|decap)_", master):
            fill += 1
        elif name in used:
            counts[USED_SPARES] += 1
        elif SPARES[1].match(name):
            counts[SPARES[0]] += 1
        elif name in synthesis:
            counts[synthesis_kind(synthesis[name])] += 1
        elif master.startswith("sg13g2_tie"):
            counts["Tie cells added in the layout"] += 1
        else:
            for label, pattern in ADDED:
                if pattern.match(name):
                    counts[label] += 1
                    break
            else:
                unknown.append(f"{name} ({master})")

    total = sum(counts.values())
    print(f"instance count: {args.def_file}")
    order = list(ORDER)
    if used:
        order.insert(1, USED_SPARES)
    for label in order:
        print(f"instance count: {label:48s} {counts[label]:7d}")
    print(f"instance count: {'Total':48s} {total:7d}")
    print(f"instance count: {'Fill cells, not counted':48s} {fill:7d}")
    if unknown:
        for name in unknown[:20]:
            print(f"instance count: unsorted {name}")
        print(f"instance count: FAIL, {len(unknown)} instances fit no kind")
        return 1
    print("instance count: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
