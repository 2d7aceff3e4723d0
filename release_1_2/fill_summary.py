# Galibier-WIS fill estimate summary

import csv
import os
import sys

folder = sys.argv[1]
slack = {}
endpoint = {}
missing = []
for mode in ("func", "shift"):
    for corner in ("slow", "fast"):
        for case in ("base", "fill"):
            path = os.path.join(folder, f"{case}.{mode}.{corner}.csv")
            if not os.path.exists(path):
                missing.append(path)
                continue
            with open(path) as file:
                for row in csv.reader(file):
                    slack[(case, mode, corner, row[3])] = float(row[4])
                    endpoint[(case, mode, corner, row[3])] = row[5]

# Every mode, corner, case and side must have a figure
needed = [(case, mode, corner, side) for case in ("base", "fill") for mode in ("func", "shift")
          for corner in ("slow", "fast") for side in ("setup", "hold")]
absent = [key for key in needed if key not in slack]
if missing or absent:
    for path in missing:
        print(f"fill estimate: FAIL no timing in {path}")
    for key in absent:
        print(f"fill estimate: FAIL no {key[3]} figure of {key[0]} in {key[1]} at {key[2]}")
    sys.exit(1)

# Tabulate the change of each worst slack
with open(os.path.join(folder, "summary.csv"), "w") as file:
    file.write("mode,corner,side,base_ns,fill_ns,change_ns,fill_endpoint\n")
    print("fill estimate: mode   corner side   without fill  with fill  change")
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            for side in ("setup", "hold"):
                base = slack[("base", mode, corner, side)]
                fill = slack[("fill", mode, corner, side)]
                file.write(f"{mode},{corner},{side},{base:.3f},{fill:.3f},{fill - base:+.3f},"
                           f"{endpoint[('fill', mode, corner, side)]}\n")
                print(f"fill estimate: {mode:6} {corner:6} {side:6} {base:+10.3f} {fill:+10.3f} {fill - base:+8.3f}")
negative = [key for key in needed if key[0] == "fill" and slack[key] < 0]
for key in negative:
    print(f"fill estimate: FAIL {key[3]} slack {slack[key]:.3f} ns with fill in {key[1]} at {key[2]}")
sys.exit(1 if negative else 0)
