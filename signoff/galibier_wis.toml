# Galibier-WIS sign-off

include = "signoff/galibier_wis.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/galibier_wis/synth/galibier_wis.v"
def = "build/galibier_wis/final.def"
gds = "build/galibier_wis/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/galibier_wis.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galibier_wis.shift.sdc"]

# AHB reset, released synchronously to hclk and timed as an AHB input
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 8.8]

# Scan ports in shift, and the functional ports while the tester shifts
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports in func, which carry nothing there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, so the chains exist only in the layout"
