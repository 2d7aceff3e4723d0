#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import csv
import os
import re
import sys

from spares_used import spares_used

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

NORTH_PORTS = re.compile(r"^(pcs_tx_|pcs_rx_|pcs_clk$|pcs_rst_n$)")
SOUTH_PORTS = re.compile(r"^(line_tx_|line_rx_|tx_clk$|rx_clk$|scan_clk$|tx_rst_n$|rx_rst_n$)")
WEST_PORTS = re.compile(r"^(ahb_|hclk$|hresetn$|scan_en$|test_mode$|scan_in|scan_out)")

failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def passed(message):
    print(f"check_floorplan: ok   {message}")


def read_settings(path):
    """Plain `set name value` lines of the layout settings."""
    settings = {}
    with open(path) as handle:
        text = handle.read()
    for name, value in re.findall(r"^set (\w+) (.+)$", text, re.M):
        settings[name] = value.strip().strip("{}")
    for name, value in re.findall(r"^set (\w+) \{([^}]*)\}", text, re.M):
        settings[name] = value
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for block in text.split("\nMACRO ")[1:]:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
            if size:
                sizes[block.split()[0]] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, status, float(x) / units, float(y) / units, orient)
    for statement in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        if name and place:
            design["pins"][name.group(1).replace("\\", "")] = (
                layer.group(1) if layer else None, float(place.group(1)) / units, float(place.group(2)) / units)
    for statement in section("NETS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if name:
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            design["nets"][name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    for match in re.finditer(r"-\s+PLACEMENT.*?RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", section("BLOCKAGES"), re.S):
        design["blockages"].append([float(value) / units for value in match.groups()])
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section("SPECIALNETS")))
    design["route_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section("NETS")))
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", help="chain table written by the stitching step")
    parser.add_argument("--placed", help="placed layout whose utilisation is judged, if not --def")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}")
    settings = read_settings(args.settings)
    sram_master = settings["sram_master"]
    sizes = read_sizes([os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
                        os.path.join(SRAM_KIT, "lef", f"{sram_master}.lef")])
    design = read_def(args.def_file)

    # Core from the settings, inside the die
    core_space = [float(value) for value in settings["core_space"].split()]
    die = design["die"]
    core = [die[0] + core_space[2], die[1] + core_space[0],
            die[0] + core_space[2] + int(settings["core_sites"]) * SITE_WIDTH,
            die[1] + core_space[0] + int(settings["core_rows"]) * ROW_HEIGHT]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    if abs(die[2] - core[2] - core_space[3]) > 0.01 or abs(die[3] - core[3] - core_space[1]) > 0.01:
        fail(f"die {die} does not match the core of the settings {core}")
    else:
        passed(f"core {core_width:.2f} x {core_height:.2f} um inside the die")
    if not 3.5 <= core_width / core_height <= 4.5:
        fail(f"core aspect {core_width / core_height:.2f} is not a 4:1 strip")

    # Utilisation of cells and macros over the core
    # A metal-only change keeps the cells of its base, so its utilisation is judged on the base's placed layout.
    placed = read_def(args.placed) if args.placed else design
    if args.placed:
        print(f"check_floorplan: utilisation from {args.placed}")
    area = 0.0
    for name, (master, *_rest) in placed["components"].items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if master not in sizes:
            fail(f"{name} has an unknown master {master}")
            continue
        area += sizes[master][0] * sizes[master][1]
    utilisation = 100.0 * area / (core_width * core_height)
    target = float(settings["target_utilisation"])
    if not target - 2.0 <= utilisation <= target + 4.0:
        fail(f"utilisation {utilisation:.1f}% is outside {target - 2.0:.0f} to {target + 4.0:.0f}%")
    else:
        passed(f"utilisation {utilisation:.1f}% against the {target:.0f}% target")

    # Macro rows, orientation and gaps
    macro_width, macro_height = sizes[sram_master]
    halo = float(settings["pin_side_halo"])
    keep_outs = []
    for fifo, orient, edge in (("u_tx_fifo", "N", "north"), ("u_rx_fifo", "FS", "south")):
        macros = sorted((item[2], name, item) for name, item in design["components"].items()
                        if item[0] == sram_master and name.startswith(fifo + "."))
        if len(macros) != 4:
            fail(f"{fifo} has {len(macros)} macros instead of 4")
            continue
        before = len(failures)
        for x, name, (_master, status, _x, y, macro_orient) in macros:
            if macro_orient != orient:
                fail(f"{name} is in {macro_orient}, not {orient}")
            if status not in ("FIXED", "FIRM"):
                fail(f"{name} is {status}")
            if edge == "north" and abs(y + macro_height - core[3]) > 0.01:
                fail(f"{name} does not touch the north core edge")
            if edge == "south" and abs(y - core[1]) > 0.01:
                fail(f"{name} does not touch the south core edge")
            if edge == "north":
                keep_outs.append((x, y - halo, x + macro_width, y))
            else:
                keep_outs.append((x, y + macro_height, x + macro_width, y + macro_height + halo))
        xs = [item[0] for item in macros]
        pair_gaps = [xs[1] - xs[0] - macro_width, xs[3] - xs[2] - macro_width]
        centre_gap = xs[2] - xs[1] - macro_width
        if any(abs(gap - float(settings["pair_gap"])) > 0.5 for gap in pair_gaps):
            fail(f"{fifo} pair gaps {pair_gaps} differ from {settings['pair_gap']} um")
        if abs(centre_gap - float(settings["centre_gap"])) > 1.0:
            fail(f"{fifo} centre gap {centre_gap:.2f} differs from {settings['centre_gap']} um")
        if abs((xs[1] + macro_width + xs[2]) / 2.0 - (core[0] + core[2]) / 2.0) > 1.0:
            fail(f"{fifo} centre gap is off the core centre")
        if len(failures) == before:
            passed(f"{fifo} macros at the {edge} edge in {orient}, pair gaps {pair_gaps[0]:.2f} and {pair_gaps[1]:.2f}, "
                   f"centre gap {centre_gap:.2f} um")

    # Keep-outs on the pin sides
    uncovered = 0
    for keep_out in keep_outs:
        if not any(blockage[0] <= keep_out[0] + 0.01 and blockage[2] >= keep_out[2] - 0.01
                   and blockage[1] <= keep_out[1] + 0.01 and blockage[3] >= keep_out[3] - 0.01
                   for blockage in design["blockages"]):
            fail(f"no placement blockage covers the keep-out {keep_out}")
            uncovered += 1
    intruders = []
    for name, (master, _status, x, y, _orient) in design["components"].items():
        if master == sram_master or master not in sizes:
            continue
        centre = (x + sizes[master][0] / 2.0, y + sizes[master][1] / 2.0)
        if any(keep_out[0] < centre[0] < keep_out[2] and keep_out[1] < centre[1] < keep_out[3] for keep_out in keep_outs):
            intruders.append(name)
    if intruders:
        fail(f"{len(intruders)} cells in macro keep-outs, such as {intruders[0]}")
    elif not uncovered:
        passed(f"{len(keep_outs)} pin-side keep-outs are blocked and empty")

    # Port sides
    centre_x = (core[0] + core[2]) / 2.0
    centre_gap = float(settings["centre_gap"])
    misplaced = []
    for name, (_layer, x, y) in design["pins"].items():
        base = name.split("[")[0]
        if base in ("VDD", "VSS"):
            continue
        in_gap = abs(x - centre_x) <= centre_gap / 2.0
        if NORTH_PORTS.match(base):
            good = abs(y - die[3]) < 1.0 and in_gap
        elif SOUTH_PORTS.match(base):
            good = abs(y - die[1]) < 1.0 and in_gap
        elif WEST_PORTS.match(base):
            good = abs(x - die[0]) < 1.0
        else:
            good = False
        if not good:
            misplaced.append(name)
    if misplaced:
        fail(f"{len(misplaced)} ports off their edge, such as {', '.join(sorted(misplaced)[:4])}")
    else:
        passed(f"{len(design['pins'])} ports on their edges")

    # Routing and supply layers
    first, last = settings["signal_layers"].split("-")
    if first not in SIGNAL_LAYERS or last not in SIGNAL_LAYERS or settings.get("top_signal_layer") != "Metal5":
        fail(f"signal layers {settings['signal_layers']} leave Metal1 to Metal5")
    bad_layers = (design["special_layers"] | design["route_layers"]) - set(SIGNAL_LAYERS) - {"TopMetal1"}
    bad_layers |= {layer for layer in design["route_layers"] if layer not in SIGNAL_LAYERS}
    bad_layers |= {layer for layer, _x, _y in design["pins"].values() if layer and layer not in SIGNAL_LAYERS + ["TopMetal1"]}
    if bad_layers:
        fail(f"shapes on {', '.join(sorted(bad_layers))}, which the block must leave to the chip")
    else:
        passed(f"signals on {settings['signal_layers']}, supply up to TopMetal1, nothing on TopMetal2")

    # Scan chains, traced from each scan_in to its scan_out
    # Spare flops are scan flops on no chain by design, with every input tied, so they are passed over by name.
    # A spare flop that an ECO uses (SPARES_USED) is a functional register and must be on a chain of its domain.
    used = spares_used()
    if used:
        missing = sorted(used - set(design["components"]))
        if missing:
            fail(f"{len(missing)} used spares are not in the layout, such as {missing[0]}")
        else:
            passed(f"{len(used)} used spares from {os.environ['SPARES_USED']} are checked as functional cells")
    scan_flops = {name for name, item in design["components"].items()
                  if item[0].startswith("sg13g2_sdf") and (name in used or not re.match(r"spare_\d+_flop\d+$", name))}
    plain_flops = [name for name, item in design["components"].items() if item[0].startswith("sg13g2_dfrbp")]
    if plain_flops:
        fail(f"{len(plain_flops)} flops were not swapped to scan flops, such as {plain_flops[0]}")
    scan_loads = {}
    drivers = {}
    repeaters = {}
    port_loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            master = design["components"].get(inst, ("",))[0]
            if pin == "SCD":
                scan_loads.setdefault(net, []).append(inst)
            elif inst == "PIN":
                port_loads.setdefault(net, []).append(pin)
            elif re.match(r"sg13g2_(buf|inv|dlygate)", master) and pin == "A":
                repeaters.setdefault(net, []).append(inst)
            if pin in ("Q", "X", "Y"):
                drivers[inst] = net

    def reached(net):
        """Scan inputs and ports that a net reaches, through buffers and inverters."""
        flops, ports, nets = [], [], [net]
        while nets:
            current = nets.pop()
            flops += scan_loads.get(current, [])
            ports += port_loads.get(current, [])
            nets += [drivers[inst] for inst in repeaters.get(current, []) if inst in drivers]
        return flops, ports

    port_nets = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_nets[pin] = net
    clock_of = {}
    if args.chains:
        with open(args.chains) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                clock_of[row["instance"].replace("\\", "")] = row["clock"]
    chained = set()
    chain_count = int(settings["scan_chains"])
    for index in range(chain_count):
        net = port_nets.get(f"scan_in[{index}]")
        members = []
        ended = False
        while net is not None and len(members) <= len(scan_flops):
            flops, ports = reached(net)
            if f"scan_out[{index}]" in ports and not flops:
                ended = True
                break
            if len(flops) != 1:
                break
            members.append(flops[0])
            net = drivers.get(flops[0])
        if not ended or not members:
            fail(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            continue
        clocks = {clock_of.get(member, "unknown") for member in members}
        if args.chains and len(clocks) != 1:
            fail(f"chain {index} crosses clock domains {sorted(clocks)}")
        chained.update(members)
    if scan_flops and chained == scan_flops:
        passed(f"{chain_count} chains hold all {len(scan_flops)} scan flops")
    elif scan_flops:
        fail(f"{len(scan_flops - chained)} scan flops are in no chain")

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} failures")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
