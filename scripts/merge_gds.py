# Galibier-WIS GDS merge

import sys
import pya

names = globals()
def_file = names["def"]
gds_file = names["gds"]

# Read the DEF with the LEF views, and take every cell's layout from the kits' GDS
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = names["lefs"].split()
config.read_lef_with_def = False
config.map_file = names["map"]
config.macro_layout_files = names["cells"].split()
config.macro_resolution_mode = 2
config.produce_lef_pins = True
config.dbu = 0.001
print(f"merge: reading {def_file}", flush=True)
layout = pya.Layout()
layout.read(def_file, options)

# Refuse a merge in which a placed cell found no layout
top = layout.top_cell()
empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()]
if empty:
    print(f"merge: FAIL cells without a layout: {' '.join(sorted(set(empty))[:20])}", flush=True)
    sys.exit(1)
# Write without the time stamps of the library and cell headers, so that a rebuild gives the same file
print(f"merge: {top.name} with {len(list(top.called_cells()))} cells, writing {gds_file}", flush=True)
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
