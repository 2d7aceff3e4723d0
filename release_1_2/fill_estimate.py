# Galibier-WIS fill capacitance factors

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("rules", help="the kit's extraction rules")
parser.add_argument("fill_log", help="log of the metal fill, with each layer's density before and after")
parser.add_argument("output", help="rules with the fill factors applied")
parser.add_argument("--table", help="factors as CSV")
args = parser.parse_args()


def say(text):
    print(f"fill estimate: {text}", flush=True)


# Layers of the rules in order, with the fill's clearance to other metal
layers = [("Metal1", 0.5), ("Metal2", 0.5), ("Metal3", 0.5), ("Metal4", 0.5), ("Metal5", 0.5), ("TopMetal1", 3.5),
          ("TopMetal2", None)]

# Read each layer's density before and after fill
density = {}
with open(args.fill_log) as file:
    for line in file:
        found = re.match(r"fill: (\S+) added [\d,]+ shapes, density ([\d.]+)% \(([\d.]+)% before\)", line)
        if found:
            density[found[1]] = (float(found[3]) / 100, float(found[2]) / 100)
for name, clearance in layers:
    if clearance is not None and name not in density:
        say(f"FAIL no density of {name} in {args.fill_log}")
        sys.exit(1)

# Share of each layer's free area that the fill takes, which is the chance that a free side or face of a wire meets fill
share = {}
for name, _ in layers:
    before, after = density.get(name, (0.0, 0.0))
    share[name] = (after - before) / (1 - before)

# Read the tables: the header line, then rows of spacing, coupling, ground and resistance per um
with open(args.rules) as file:
    lines = file.read().split("\n")
tables = {}
index = 0
while index < len(lines):
    if lines[index].startswith("Metal ") and index + 1 < len(lines) and lines[index + 1].startswith("DIST count"):
        rows = []
        index += 2
        while not lines[index].startswith("END DIST"):
            rows.append([float(value) for value in lines[index].split()])
            index += 1
        tables[lines[index - len(rows) - 2]] = rows
    index += 1
say(f"read {len(tables)} tables from {args.rules}")


def table(header):
    if header not in tables:
        say(f"FAIL no table '{header}' in {args.rules}")
        sys.exit(1)
    return tables[header]


def far_ground(header):
    return table(header)[-1][2]


def total_at(header, spacing):
    rows = table(header)
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            part = (spacing - low[0]) / (high[0] - low[0])
            ground = low[2] + part * (high[2] - low[2])
            coupling = low[1] + part * (high[1] - low[1])
            return ground + 2 * coupling
    say(f"FAIL spacing {spacing} outside '{header}'")
    sys.exit(1)


# Derive the factors of each filled layer, with the fill taken as grounded
factors = {}
for number, (name, clearance) in enumerate(layers, start=1):
    if clearance is None:
        factors[number] = (name, 1.0, 1.0, 1.0)
        continue
    alone = f"Metal {number} OVER 0"
    far = far_ground(alone)

    # Fill beside the wire at its clearance, on either side
    side = share[name] * (total_at(alone, clearance) - far)

    # Fill below and above, from the tables over and under a plane
    below = share[layers[number - 2][0]] if number > 1 else 0.0
    above = share[layers[number][0]] if number < len(layers) else 0.0
    over = far_ground(f"Metal {number} OVER {number - 1}") if below else far
    under = far_ground(f"Metal {number} UNDER {number + 1}") if above else far
    both = far_ground(f"Metal {number} OVER {number - 1} UNDER {number + 1}") if below and above else over + under - far
    faces = below * (over - far) + above * (under - far) + below * above * (both - over - under + far)
    ground = 1 + (side + faces) / far

    # Coupling between wires at the least space: fill stands only where a wire has room, so it screens from above
    # and below at most. The derived factor is at most 1, and 1 is applied to keep the estimate an upper bound.
    coupling_alone = table(alone)[0][1]
    if coupling_alone > 0:
        over_row = table(f"Metal {number} OVER {number - 1}")[0][1] if below else coupling_alone
        under_row = table(f"Metal {number} UNDER {number + 1}")[0][1] if above else coupling_alone
        derived = 1 + (below * (over_row - coupling_alone) + above * (under_row - coupling_alone)) / coupling_alone
    else:
        derived = 1.0
    factors[number] = (name, ground, derived, max(derived, 1.0))
    say(f"{name}: fill takes {share[name] * 100:.1f}% of the free area, below {below * 100:.1f}%, "
        f"above {above * 100:.1f}%; ground x{ground:.3f}, coupling derived x{derived:.3f}, applied x{max(derived, 1.0):.3f}")

# Write the rules with each layer's coupling and ground columns scaled
written = 0
output = []
current = None
for line in lines:
    found = re.match(r"Metal (\d+) (OVER|UNDER|DIAGUNDER)", line)
    if found:
        current = int(found[1])
    elif line.startswith("Metal ") or line.startswith("END DIST"):
        current = None if line.startswith("Metal ") else current
    values = line.split()
    if current and len(values) == 4 and not line.startswith(("DIST", "WIDTH", "Metal")):
        _, ground, _, coupling = factors[current]
        spacing, cc, fr, res = (float(value) for value in values)
        line = f"{values[0]} {cc * coupling:g} {fr * ground:g} {values[3]}"
        written += 1
    output.append(line)
with open(args.output, "w") as file:
    file.write("\n".join(output))
say(f"scaled {written} rows into {args.output}")

if args.table:
    with open(args.table, "w") as file:
        file.write("layer,fill_share,ground_factor,coupling_derived,coupling_applied\n")
        for number, (name, ground, derived, applied) in factors.items():
            file.write(f"{name},{share[name]:.4f},{ground:.4f},{derived:.4f},{applied:.4f}\n")
