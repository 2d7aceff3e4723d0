#!/usr/bin/env python3
"""Galibier-WIS timing model check"""

import argparse
import csv
import re
import sys
from pathlib import Path

# Port groups by port or bus name
GROUPS = [
    ("pcs_tx in", ["pcs_tx_data", "pcs_tx_valid"]),
    ("pcs_rx and ready out", ["pcs_rx_data", "pcs_rx_valid", "pcs_tx_ready"]),
    ("line_tx out", ["line_tx_data"]),
    ("line_rx in", ["line_rx_data"]),
    ("AHB in", ["ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready"]),
    ("AHB out", ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata"]),
    ("AHB reset", ["hresetn"]),
    ("line and PCS resets", ["tx_rst_n", "rx_rst_n", "pcs_rst_n"]),
    ("scan in", ["scan_in"]),
    ("scan out", ["scan_out"]),
]

# Groups that each mode must time. test_mode and scan_en are held constant in both modes, and test_mode holds
# every reset inactive in shift.
MODE_GROUPS = {
    "func": [name for name, _ in GROUPS],
    "shift": ["pcs_tx in", "pcs_rx and ready out", "line_tx out", "line_rx in", "AHB in", "AHB out", "scan in",
              "scan out"],
}

QUANTITIES = ["setup", "hold", "clock_to_output_max", "clock_to_output_min"]
QUANTITY_LABELS = {"setup": "setup", "hold": "hold", "clock_to_output_max": "clock-to-output max",
                   "clock_to_output_min": "clock-to-output min"}

# Sign that turns model minus block into pessimism at the top
PESSIMISM_SIGN = {"setup": 1, "hold": 1, "clock_to_output_max": 1, "clock_to_output_min": -1}

# Largest difference in ps. The hold side allows only the rounding of the model's five-decimal tables.
LIMIT_PS = 10.0
ROUNDING_PS = 0.5


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, members in GROUPS:
        if base in members:
            return name
    return None


def read_figures(path):
    figures = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            if row["quantity"] not in QUANTITIES:
                raise ValueError(f"{path}: unknown quantity {row['quantity']}")
            figures[(row["port"], row["clock"], row["quantity"])] = (float(row["ns"]),
                                                                    float(row["ignored_latency_ns"]))
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def worst(values, quantity):
    return min(values) if quantity == "clock_to_output_min" else max(values)


def compare(args):
    folder = Path(args.folder)
    rows = []
    faults = []
    ignored = []
    for mode in args.modes:
        for corner in args.corners:
            print(f"view check: comparing {mode} at {corner}")
            block = read_figures(folder / f"block_{mode}_{corner}.csv")
            model = read_figures(folder / f"model_{mode}_{corner}.csv")

            # Every figure on both sides
            for key in sorted(set(block) ^ set(model)):
                side = "model" if key in block else "block"
                faults.append(f"{mode} {corner}: {key[0]} has no {key[2]} on {key[1]} in the {side}")
            for port, _, _ in block.keys() | model.keys():
                if group_of(port) is None:
                    faults.append(f"{mode} {corner}: port {port} is in no group")

            # Worst of each group, and the worst difference of any port in it
            for group in MODE_GROUPS[mode]:
                keys = [key for key in block.keys() & model.keys() if group_of(key[0]) == group]
                if not keys:
                    faults.append(f"{mode} {corner}: group {group} is missing from the block or the model")
                    continue
                for quantity in QUANTITIES:
                    found = [key for key in keys if key[2] == quantity]
                    if not found:
                        continue
                    sign = PESSIMISM_SIGN[quantity]
                    model_worst = worst([model[key][0] for key in found], quantity)
                    block_worst = worst([block[key][0] for key in found], quantity)
                    verdict = "pass"
                    for key in found:
                        (model_value, model_ignored), (block_value, block_ignored) = model[key], block[key]
                        pessimism = sign * (model_value - block_value) * 1000.0

                        # A model that counts the clock latency which the block's bound leaves out
                        counted = abs((model_value - model_ignored) - (block_value - block_ignored)) * 1000.0
                        explained = model_ignored != block_ignored and counted <= LIMIT_PS
                        if explained:
                            ignored.append(block_ignored - model_ignored)

                        optimistic_hold = quantity in ("hold", "clock_to_output_min") and pessimism < -ROUNDING_PS
                        if optimistic_hold or (abs(pessimism) > LIMIT_PS and not explained):
                            side = "pessimistic" if pessimism > 0 else "optimistic"
                            faults.append(f"{mode} {corner}: {key[0]} {QUANTITY_LABELS[quantity]} on {key[1]}, "
                                          f"model {model_value:.4f} ns, block {block_value:.4f} ns, "
                                          f"{abs(pessimism):.1f} ps {side}")
                            verdict = "FAIL"
                        elif abs(pessimism) > LIMIT_PS and verdict == "pass":
                            verdict = "explained"
                    rows.append((group, mode, corner, QUANTITY_LABELS[quantity], model_worst, block_worst,
                                 (model_worst - block_worst) * 1000.0, verdict))

    # Table of the worst figures
    header = ("port group", "mode", "corner", "quantity", "model ns", "block ns", "diff ps", "result")
    print(f"{header[0]:<22} {header[1]:<6} {header[2]:<8} {header[3]:<20} {header[4]:>9} {header[5]:>9} "
          f"{header[6]:>8}  {header[7]}")
    for group, mode, corner, quantity, model_worst, block_worst, difference, verdict in rows:
        print(f"{group:<22} {mode:<6} {corner:<8} {quantity:<20} {model_worst:9.4f} {block_worst:9.4f} "
              f"{difference:8.1f}  {verdict}")
    if ignored:
        print(f"view check: {len(ignored)} explained figures, where the model counts the clock latency "
              f"({min(ignored):.3f} to {max(ignored):.3f} ns) that set_max_delay -ignore_clock_latency leaves out")

    if faults:
        for fault in faults:
            print(f"view check: {fault}")
        print(f"view check: FAIL, {len(faults)} faults")
        return 1
    print(f"view check: PASS, {len(rows)} group figures, {sum(row[-1] == 'explained' for row in rows)} of them "
          f"explained, the rest within {LIMIT_PS:.0f} ps, and no hold figure optimistic")
    return 0


def wrapper(args):
    """Write a netlist that holds the model as its only instance, one port for each of its pins."""
    text = Path(args.liberty).read_text()
    cell = re.search(r'^  cell \("?(\w+)"?\) \{', text, re.M)
    if not cell:
        print(f"view check: {args.liberty} holds no cell")
        return 1
    widths = {}
    for match in re.finditer(r'type \("?(\w+)"?\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text):
        widths[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    ports = []
    for match in re.finditer(r'^    (pin|bus)\("?(\w+)"?\) \{(.*?)^      direction : (\w+);', text, re.M | re.S):
        kind, name, body, direction = match.groups()
        span = ""
        if kind == "bus":
            bus_type = re.search(r'bus_type : "?(\w+)"?;', body).group(1)
            span = "[{}:{}] ".format(*widths[bus_type])
        ports.append((name, direction, span))
    if not ports:
        print(f"view check: {args.liberty} holds no pins")
        return 1
    with open(args.netlist, "w") as netlist:
        netlist.write(f"module {cell.group(1)}_top ({', '.join(name for name, _, _ in ports)});\n")
        for name, direction, span in ports:
            netlist.write(f"  {direction} {span}{name};\n")
        connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
        netlist.write(f"  {cell.group(1)} u_block ({connections});\nendmodule\n")
    print(f"view check: wrapper of {len(ports)} ports for {Path(args.liberty).name}")
    return 0


def lower_hold(args):
    """Copy a model with the hold tables of one pin lowered, for the check's own test."""
    text = Path(args.liberty).read_text()
    start = text.find(f'pin("{args.pin}") {{')
    if start < 0:
        print(f"view check: {args.liberty} has no pin {args.pin}")
        return 1
    end = text.find("\n    }\n", start)
    block = text[start:end]
    shift = args.ps / 1000.0

    def lower(match):
        values = re.sub(r"-?\d+\.?\d*", lambda number: f"{float(number.group(0)) - shift:.5f}", match.group(2))
        return match.group(1) + values

    def lower_arc(arc):
        if "timing_type : hold_rising;" not in arc.group(0):
            return arc.group(0)
        return re.sub(r'(values\()([^;]*)', lower, arc.group(0))

    changed = re.sub(r"timing\(\) \{.*?\n      \}", lower_arc, block, flags=re.S)
    if changed == block:
        print(f"view check: pin {args.pin} has no hold check")
        return 1
    Path(args.output).write_text(text[:start] + changed + text[end:])
    print(f"view check: hold of {args.pin} lowered by {args.ps:.0f} ps in {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare")
    command.add_argument("folder")
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.set_defaults(run=compare)
    command = commands.add_parser("wrapper")
    command.add_argument("liberty")
    command.add_argument("netlist")
    command.set_defaults(run=wrapper)
    command = commands.add_parser("lower-hold")
    command.add_argument("liberty")
    command.add_argument("output")
    command.add_argument("pin")
    command.add_argument("ps", type=float)
    command.set_defaults(run=lower_hold)
    args = parser.parse_args()
    try:
        return args.run(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"view check: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
