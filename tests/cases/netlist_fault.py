#!/usr/bin/env python3
# Netlist faults for the check self-tests

import argparse
import re
import sys

PIN = r"\.{pin}\((?:\\\S+ |[^()\s]*)\)"


def read_statements(path):
    with open(path) as netlist:
        return netlist.read().split(";\n")


def instance_name(statement):
    match = re.match(r"\s*sg13g2_\w+\s+(\\\S+|\S+)\s*\(", statement)
    if not match:
        return None
    return match.group(1).lstrip("\\")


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
    arguments = parser.parse_args()

    statements = read_statements(arguments.netlist)

    # Cut the scan input of one chain member
    if arguments.cut_scan:
        chains_path, chain, position = arguments.cut_scan
        member = chain_member(chains_path, int(chain), int(position))
        name = replace_pin(statements, lambda statement: instance_name(statement) == member, "SCD", "",
                           member)
        print(f"netlist fault: scan input of {name} cut, chain {chain} position {position}")

    # Free one output flop from its reset
    if arguments.free_reset:
        port = arguments.free_reset
        name = replace_pin(statements,
                           lambda statement: re.match(r"\s*sg13g2_s?dfrbpq_", statement) is not None
                           and f".Q({port})" in statement,
                           "RESET_B", "1'b1", f"a flop driving {port}")
        print(f"netlist fault: reset of {name}, which drives {port}, tied inactive")

    if not arguments.cut_scan and not arguments.free_reset:
        sys.exit("netlist fault: no fault given")

    with open(arguments.output, "w") as output:
        output.write(";\n".join(statements))
    print(f"netlist fault: wrote {arguments.output}")


if __name__ == "__main__":
    main()
