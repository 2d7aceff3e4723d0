# GDS faults for the layer comparison self-test

import sys

import pya

names = globals()
input_file = names["input"]
output_file = names["output"]
fault = names["fault"]

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu

# Pick the top cell's first shape on the layer, lowest and leftmost
layers = {"metal4": (50, 0), "activ_fill": (1, 22)}
if fault not in layers:
    print(f"gds fault: FAIL unknown fault {fault}, expected one of {', '.join(layers)}")
    sys.exit(1)
index = layout.find_layer(*layers[fault])
shapes = [shape for shape in top.shapes(index).each() if not shape.is_text()] if index is not None else []
if not shapes:
    print(f"gds fault: FAIL {input_file} has no shape on {layers[fault][0]}/{layers[fault][1]} in {top.name}")
    sys.exit(1)
shape = min(shapes, key=lambda item: (item.bbox().left, item.bbox().bottom, item.bbox().right, item.bbox().top))
before = shape.bbox().to_dtype(dbu)

# Move a Metal4 wire up by one track, or shrink an Activ fill square by 0.1 um on each side
if fault == "metal4":
    shape = top.shapes(index).replace(shape, shape.polygon.moved(0, int(round(0.48 / dbu))))
else:
    shrink = int(round(0.1 / dbu))
    shape = top.shapes(index).replace(shape, shape.bbox().enlarged(-shrink, -shrink))
print(f"gds fault: {fault} shape at {before} is now at {shape.bbox().to_dtype(dbu)}")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(output_file, options)
print(f"gds fault: wrote {output_file}")
