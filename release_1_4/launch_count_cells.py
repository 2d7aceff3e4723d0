#!/usr/bin/env python3
"""Launch count of release 1.4 as spare cells.

Derives the count's constants, checks them against the RTL, writes the cell table that the ECO takes spares for,
and proves the table equal to the RTL for every stored value and tick.
"""

import argparse
import re
import sys

WIDTH = 15
MASK = (1 << WIDTH) - 1
STORED_INVERTED = 0x5555
FIRST_TICK = 511
PERIOD = 17280
COUNT = "u_rx_launch_count"


def shift(value):
    feedback = 1 - (((value >> 14) & 1) ^ ((value >> 13) & 1))
    return ((value << 1) & MASK) | feedback


def constants():
    """Value before the first tick, and the reload value, counted from the reset value."""
    sequence = [STORED_INVERTED]
    while True:
        following = shift(sequence[-1])
        if following == STORED_INVERTED:
            break
        sequence.append(following)
    if len(sequence) != MASK:
        sys.exit(f"launch count cells: FAIL the feedback gives a period of {len(sequence)}, not {MASK}")
    tick_value = sequence[FIRST_TICK]
    reload_value = sequence[(FIRST_TICK - (PERIOD - 1)) % MASK]
    return sequence[FIRST_TICK - 1], reload_value, tick_value


def rtl_next(stored, tick, before_tick, reload_value):
    value = stored ^ STORED_INVERTED
    following = reload_value if tick else shift(value)
    return following ^ STORED_INVERTED, int(value == before_tick)


def net(name, index=None):
    return f"{COUNT}.{name}" if index is None else f"{COUNT}.{name}[{index}]"


def cells(before_tick, reload_value):
    """Cell table in the order that the spares are taken: type, output net, output pin, inputs by pin."""
    table = []
    tick = net("launch_tick")
    tick_n = net("launch_tick_n")
    tick_buffered = net("launch_tick_buffered")
    table.append(("flop", tick, "Q", {"D": net("launch_tick_next")}))
    table.append(("inv", tick_n, "Y", {"A": tick}))
    table.append(("buf", tick_buffered, "X", {"A": tick}))

    # Each stage inverts, since the stored polarity alternates, and the tick forces the reload value
    forced = reload_value ^ STORED_INVERTED
    table.append(("xor", net("feedback"), "X", {"A": net("stored", 14), "B": net("stored", 13)}))
    for bit in range(WIDTH):
        source = net("feedback") if bit == 0 else net("stored", bit - 1)
        table.append(("flop", net("stored", bit), "Q", {"D": net("next", bit)}))
        if (forced >> bit) & 1:
            table.append(("nand", net("next", bit), "Y", {"A": source, "B": tick_n}))
        else:
            table.append(("nor", net("next", bit), "Y", {"A": source, "B": tick_buffered}))

    # Decode the value before the tick: a tree of NANDs over terms that are high on a match and NORs over terms
    # that are low on one
    target = before_tick ^ STORED_INVERTED
    terms = [(net("stored", bit), (target >> bit) & 1) for bit in range(WIDTH)]
    index = 0
    while len(terms) > 1:
        high = [term for term in terms if term[1]]
        low = [term for term in terms if not term[1]]
        if len(high) == 1 and len(low) == 1:
            name = net("decode", index)
            index += 1
            table.append(("inv", name, "Y", {"A": low[0][0]}))
            terms = [high[0], (name, 1)]
            continue
        following = []
        for group, gate, polarity in ((high, "nand", 0), (low, "nor", 1)):
            for first, second in zip(group[0::2], group[1::2]):
                name = net("decode", index)
                index += 1
                table.append((gate, name, "Y", {"A": first[0], "B": second[0]}))
                following.append((name, polarity))
            if len(group) % 2:
                following.append(group[-1])
        terms = following
    name, polarity = terms[0]
    if polarity:
        table.append(("buf", net("launch_tick_next"), "X", {"A": name}))
    else:
        table.append(("inv", net("launch_tick_next"), "Y", {"A": name}))
    return table


def evaluate(table, stored, tick):
    """Next stored value and tick of the cell table."""
    levels = {net("stored", bit): (stored >> bit) & 1 for bit in range(WIDTH)}
    levels[net("launch_tick")] = tick
    gates = {
        "inv": lambda pins: 1 - pins["A"],
        "buf": lambda pins: pins["A"],
        "nand": lambda pins: 1 - (pins["A"] & pins["B"]),
        "nor": lambda pins: 1 - (pins["A"] | pins["B"]),
        "xor": lambda pins: pins["A"] ^ pins["B"],
    }
    pending = [cell for cell in table if cell[0] != "flop"]
    while pending:
        waiting = []
        for kind, output, _, inputs in pending:
            if all(source in levels for source in inputs.values()):
                levels[output] = gates[kind]({pin: levels[source] for pin, source in inputs.items()})
            else:
                waiting.append((kind, output, _, inputs))
        if len(waiting) == len(pending):
            sys.exit("launch count cells: FAIL the table has a loop or an undriven net")
        pending = waiting
    following = sum(levels[net("next", bit)] << bit for bit in range(WIDTH))
    return following, levels[net("launch_tick_next")]


def rtl_constants(path):
    text = open(path).read()
    found = {}
    for name in ("STORED_INVERTED", "BEFORE_TICK", "RELOAD"):
        match = re.search(rf"{name} = 15'h([0-9A-Fa-f]+);", text)
        if not match:
            sys.exit(f"launch count cells: FAIL no {name} in {path}")
        found[name] = int(match.group(1), 16)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="rx_launch_count.sv of the 1.4 RTL")
    parser.add_argument("table", help="Tcl cell table to write")
    parser.add_argument("--fault", action="store_true", help="swap one stage's gate, which the proof must refuse")
    arguments = parser.parse_args()

    before_tick, reload_value, tick_value = constants()
    print(f"launch count cells: reset value {STORED_INVERTED:04X}h, value before the tick {before_tick:04X}h, "
          f"tick value {tick_value:04X}h, reload {reload_value:04X}h")
    found = rtl_constants(arguments.rtl)
    expected = {"STORED_INVERTED": STORED_INVERTED, "BEFORE_TICK": before_tick, "RELOAD": reload_value}
    for name, value in expected.items():
        if found[name] != value:
            sys.exit(f"launch count cells: FAIL the RTL's {name} is {found[name]:04X}h, not {value:04X}h")

    # Ticks from the reset
    stored, tick, ticks = 0, 0, []
    for edge in range(1, FIRST_TICK + 2 * PERIOD + 1):
        stored, tick = rtl_next(stored, tick, before_tick, reload_value)
        if tick:
            ticks.append(edge)
    if ticks[:3] != [FIRST_TICK, FIRST_TICK + PERIOD, FIRST_TICK + 2 * PERIOD]:
        sys.exit(f"launch count cells: FAIL ticks after edges {ticks[:3]}")
    print(f"launch count cells: ticks after edges {', '.join(str(edge) for edge in ticks[:3])}")

    table = cells(before_tick, reload_value)
    if arguments.fault:
        kind, output, pin, inputs = next(cell for cell in table if cell[1] == net("next", 5))
        table[table.index((kind, output, pin, inputs))] = ("nand" if kind == "nor" else "nor", output, pin, inputs)
        print(f"launch count cells: fault, {output} made by the other gate")

    # Every stored value and tick
    misses = 0
    for stored in range(1 << WIDTH):
        for tick in (0, 1):
            if evaluate(table, stored, tick) != rtl_next(stored, tick, before_tick, reload_value):
                misses += 1
    if misses:
        sys.exit(f"launch count cells: FAIL the table differs from the RTL in {misses} of {2 << WIDTH} states")
    kinds = {}
    for cell in table:
        kinds[cell[0]] = kinds.get(cell[0], 0) + 1
    print(f"launch count cells: the table equals the RTL in all {2 << WIDTH} states, "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    with open(arguments.table, "w") as handle:
        handle.write("# Launch count of release 1.4 as spare cells, generated by release_1_4/launch_count_cells.py\n")
        handle.write("# Columns: cell type, output net, output pin, inputs by pin\n")
        handle.write("set count_cells {\n")
        for kind, output, pin, inputs in table:
            pins = " ".join(f"{name} {{{source}}}" for name, source in inputs.items())
            handle.write(f"    {{{kind} {{{output}}} {pin} {{{pins}}}}}\n")
        handle.write("}\n")
    print(f"launch count cells: wrote {arguments.table}, {len(table)} cells")


if __name__ == "__main__":
    main()
