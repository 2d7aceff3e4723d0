# Galibier-WIS release 1.4 sign-off: the receiver's transfers from a free-running launch count, a metal-only ECO on the 1.3 layout

include = ["signoff/galibier_wis.limits.toml", "signoff/galibier_wis.power.toml"]
design = "release_1_4/design.json"
patience = 3

[files]
synth = "build/galibier_wis_1_4/synth/galibier_wis.v"
def = "build/galibier_wis_1_4/eco.def"
gds = "build/galibier_wis_1_4/filled.gds"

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

# The kit's extra DRC rules take hours at this size, and a release of over 10,000 cells leaves them out too.
# The kit's density rules are left out, as for 1.2 and 1.3, because TopMetal2 is the chip's layer. They run on the same
# filled GDS from signoff/galibier_wis_1_4.density.toml.
[decks]
extra_rules = false

# The abstract and pin table are those of 1.3, which equal 1.2's, byte for byte. The timing models and skew schedule are written again.
[[rebuilt]]
committed = "views/release_1_2/galibier_wis.lef"
built = "build/galibier_wis_1_4/views/handoff/galibier_wis.lef"

[[rebuilt]]
committed = "views/pins.csv"
built = "build/galibier_wis_1_4/views/pins.csv"

[[rebuilt]]
committed = "views/release_1_4/*.lib"
built = "build/galibier_wis_1_4/views/*.lib"

[[rebuilt]]
committed = "views/release_1_4/skew_schedule.csv"
built = "build/galibier_wis_1_4/views/skew_schedule.csv"

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, so the chains exist only in the layout"

# Unused bus signals
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never answers ERROR, so HRESP is OKAY at all times"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is a 32-bit word access, and SEQ and NONSEQ transfers are treated alike"

# Crossings between the functional clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_acknowledge", "u_cdc.config_request", "u_cdc.report_acknowledge", "u_cdc.report_request",
        "u_cdc.status_acknowledge", "u_cdc.status_request", "u_cdc.transmit_acknowledge", "u_cdc.transmit_request"]
reason = "four-phase request and acknowledge levels of the status, report and configuration handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.read_gray", "u_tx_fifo.write_gray", "u_rx_fifo.read_gray", "u_rx_fifo.write_gray"]
stages = 3
reason = "Gray-coded FIFO pointers, which change one bit at a time and take three stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.read_acknowledge", "u_tx_fifo.read_flushing", "u_tx_fifo.write_acknowledge", "u_tx_fifo.write_flushing",
        "u_rx_fifo.read_acknowledge", "u_rx_fifo.read_flushing", "u_rx_fifo.write_acknowledge", "u_rx_fifo.write_flushing"]
reason = "FIFO flush flags and their acknowledges, levels held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_held_c2", "u_cdc.config_held_j0_trace", "u_cdc.config_held_j1_trace", "spare_34_flop0"]
reason = "configuration held at hclk until the acknowledge returns, taken on the synchronised request; spare_34_flop0 is the held copy of TX_C2 bit 8 under its spare name"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_held", "u_cdc.g_status_count[*].held", "u_cdc.underflow_held"]
reason = "per-frame status held at the sender until the acknowledge returns, taken on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.report_b2_held", "u_cdc.report_b3_held", "u_cdc.report_rdi_l_held", "u_cdc.report_rdi_p_held"]
reason = "per-frame REI counts and RDI requests held at rx_clk until the acknowledge returns, taken on the synchronised request"

[[crossing]]
scheme = "synchroniser"
from = ["u_pattern_regs.control"]
reason = "test pattern enables, levels that move the switch by at most one line word"

[[crossing]]
scheme = "qualified"
from = ["u_rx_pattern.held_errors", "u_rx_pattern.held_lock", "u_rx_pattern.held_loss"]
reason = "test pattern count and lock held at rx_clk with the receiver status, taken on its synchronised request"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_reset_sync.stage"]
modes = ["func"]
reason = "asserted at once and released through the tx_clk reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.stage"]
modes = ["func"]
reason = "asserted at once and released through the rx_clk reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["pcs_rst_n"]
to = ["u_pcs_reset_sync.stage"]
modes = ["func"]
reason = "asserted at once and released through the pcs_clk reset synchroniser"

# Outline frozen with the RTL
[[goal]]
figure = "die_width_um"
min = 4006.08
max = 4006.08

[[goal]]
figure = "die_height_um"
min = 1013.04
max = 1013.04


# A metal-only change of the routed 1.3 layout: the same cells in the same places, fill included, and the layers
# above Metal3 unchanged. Used spares join the clock tree, so they stand apart from it.
[frozen]
start = "build/galibier_wis_1_3/eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal4", "Via3", "Metal5", "Via4", "TopVia1", "TopMetal1"]
except = ["spare_79_flop0", "spare_79_flop1", "spare_87_flop0", "spare_87_flop1", "spare_88_flop1", "spare_90_flop0",
          "spare_90_flop1", "spare_91_flop0", "spare_91_flop1", "spare_98_flop0", "spare_98_flop1", "spare_99_flop0",
          "spare_99_flop1", "spare_104_flop0", "spare_108_flop0", "spare_111_flop0"]
reason = "the 16 spare flops of the launch count join rx_clk leaves, so they are sinks of the tree that 1.3 did not have"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
