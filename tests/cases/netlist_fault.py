#!/usr/bin/env python3
# Netlist faults for the check self-tests

import argparse
import re
import sys

PIN = r"\.{pin}\((?:\\\S+ |[^()\s]*)\)"

# Swaps that keep the input pins: function, twin, output pin of each
TWINS = {
    "and2": ("or2", "X", "X"), "or2": ("and2", "X", "X"),
    "and3": ("or3", "X", "X"), "or3": ("and3", "X", "X"),
    "and4": ("or4", "X", "X"), "or4": ("and4", "X", "X"),
    "nand2": ("nor2", "Y", "Y"), "nor2": ("nand2", "Y", "Y"),
    "nand3": ("nor3", "Y", "Y"), "nor3": ("nand3", "Y", "Y"),
    "nand4": ("nor4", "Y", "Y"), "nor4": ("nand4", "Y", "Y"),
    "a21oi": ("o21ai", "Y", "Y"), "o21ai": ("a21oi", "Y", "Y"),
    "xor2": ("xnor2", "X", "Y"), "xnor2": ("xor2", "Y", "X"),
    "buf": ("inv", "X", "Y"), "inv": ("buf", "Y", "X"),
}


def read_statements(path):
    with open(path) as netlist:
        return netlist.read().split(";\n")


def instance_name(statement):
    match = re.match(r"\s*sg13g2_\w+\s+(\\\S+|\S+)\s*\(", statement)
    if not match:
        return None
    return match.group(1).lstrip("\\")


def connection(statement, pin):
    match = re.search(r"\.{pin}\((\\\S+ |[^()\s]*)\)".format(pin=pin), statement)
    return match.group(1) if match else None


def swap_gate(statements, register):
    flops = [index for index, statement in enumerate(statements)
             if re.match(r"\s*sg13g2_s?dfrbpq_", statement)
             and (instance_name(statement) or "").startswith(register + "$")]
    if len(flops) != 1:
        sys.exit(f"netlist fault: {len(flops)} flops hold {register}, expected exactly one")
    data = connection(statements[flops[0]], "D")
    if not data:
        sys.exit(f"netlist fault: the flop of {register} has no data connection")

    # Find the gate that drives the data pin
    drivers = [index for index, statement in enumerate(statements)
               if connection(statement, "X") == data or connection(statement, "Y") == data]
    if len(drivers) != 1:
        sys.exit(f"netlist fault: {len(drivers)} cells drive {data.strip()}, expected exactly one")
    statement = statements[drivers[0]]
    cell = re.match(r"\s*(sg13g2_(\w+?)_\d+)\s", statement)
    if not cell or cell.group(2) not in TWINS:
        sys.exit(f"netlist fault: no twin for the cell {cell.group(1) if cell else '?'} before {register}")

    # Put the twin in its place, same inputs, same output net
    twin, output, twin_output = TWINS[cell.group(2)]
    changed = statement.replace(cell.group(1), f"sg13g2_{twin}_1", 1)
    changed = changed.replace(f".{output}({data})", f".{twin_output}({data})", 1)
    statements[drivers[0]] = changed
    return instance_name(statement), cell.group(1), f"sg13g2_{twin}_1"


def chain_member(chains_path, chain, position):
    with open(chains_path) as chains:
        next(chains)
        for line in chains:
            fields = line.rstrip("\n").split("\t")
            if int(fields[0]) == chain and int(fields[2]) == position:
                return fields[3].replace("\\", "")
    sys.exit(f"netlist fault: chain {chain} has no flop at position {position}")


def replace_pin(statements, match_statement, pin, value, what):
    hits = [index for index, statement in enumerate(statements) if match_statement(statement)]
    if len(hits) != 1:
        sys.exit(f"netlist fault: {len(hits)} cells match {what}, expected exactly one")
    statement = statements[hits[0]]
    changed, count = re.subn(PIN.format(pin=pin), f".{pin}({value})", statement)
    if count != 1:
        sys.exit(f"netlist fault: {instance_name(statement)} has no {pin} connection")
    statements[hits[0]] = changed
    return instance_name(statement)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one fault")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cut-scan", nargs=3, metavar=("CHAINS_TSV", "CHAIN", "POSITION"),
                        help="leave the scan input of one chain member unconnected")
    parser.add_argument("--free-reset", metavar="PORT",
                        help="tie the reset of the flop that drives PORT inactive")
    parser.add_argument("--swap-gate", metavar="REGISTER",
                        help="swap the gate that drives the data pin of the flop of REGISTER for its twin")
    arguments = parser.parse_args()

    statements = read_statements(arguments.netlist)

    # Cut the scan input of one chain member
    if arguments.cut_scan:
        chains_path, chain, position = arguments.cut_scan
        member = chain_member(chains_path, int(chain), int(position))
        name = replace_pin(statements, lambda statement: instance_name(statement) == member, "SCD", "",
                           member)
        print(f"netlist fault: scan input of {name} cut, chain {chain} position {position}")

    # Free one output flop from its reset, following the port buffer back to the flop
    if arguments.free_reset:
        port = arguments.free_reset
        net = port
        for _ in range(4):
            buffers = [statement for statement in statements
                       if re.match(r"\s*sg13g2_buf_", statement) and connection(statement, "X") == net]
            if len(buffers) != 1:
                break
            net = connection(buffers[0], "A")
        name = replace_pin(statements,
                           lambda statement: re.match(r"\s*sg13g2_s?dfrbpq_", statement) is not None
                           and connection(statement, "Q") == net,
                           "RESET_B", "1'b1", f"a flop driving {port}")
        print(f"netlist fault: reset of {name}, which drives {port}, tied inactive")

    # Swap the gate in front of one flop for its twin
    if arguments.swap_gate:
        name, cell, twin = swap_gate(statements, arguments.swap_gate)
        print(f"netlist fault: {name} before {arguments.swap_gate} changed from {cell} to {twin}")

    if not arguments.cut_scan and not arguments.free_reset and not arguments.swap_gate:
        sys.exit("netlist fault: no fault given")

    with open(arguments.output, "w") as output:
        output.write(";\n".join(statements))
    print(f"netlist fault: wrote {arguments.output}")


if __name__ == "__main__":
    main()
