# Galibier-WIS release 1.5 sign-off: a new base layout of the 1.5 RTL, with the settings and hooks of 1.2

include = ["signoff/galibier_wis.limits.toml", "signoff/galibier_wis.power.toml"]
design = "release_1_5/design.json"
patience = 3

[files]
synth = "build/galibier_wis_1_5/synth/galibier_wis.v"
def = "build/galibier_wis_1_5/eco.def"
gds = "build/galibier_wis_1_5/filled.gds"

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
# They run once on the 1.5 layout from signoff/galibier_wis_1_5.extra_drc.toml.
# The kit's density rules are left out, as for 1.2, because TopMetal2 is the chip's layer. They run on the same
# filled GDS from signoff/galibier_wis_1_5.density.toml, where only TopMetal2's rules may stand open.
[decks]
extra_rules = false

# Hand-off views of the 1.5 layout. The pin table must equal that of 1.0. The abstract covers the whole block on
# every layer that it owns, cut only for pin access.
[[rebuilt]]
committed = "views/release_1_5/galibier_wis.lef"
built = "build/galibier_wis_1_5/views/handoff/galibier_wis.lef"

[[rebuilt]]
committed = "views/pins.csv"
built = "build/galibier_wis_1_5/views/pins.csv"

[[rebuilt]]
committed = "views/release_1_5/*.lib"
built = "build/galibier_wis_1_5/views/*.lib"

[[rebuilt]]
committed = "views/release_1_5/skew_schedule.csv"
built = "build/galibier_wis_1_5/views/skew_schedule.csv"

[[rebuilt]]
committed = "views/release_1_5/spares.csv"
built = "build/galibier_wis_1_5/views/spares.csv"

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
from = ["u_cdc.config_held_c2", "u_cdc.config_held_b1_insert", "u_cdc.config_held_j0_trace", "u_cdc.config_held_j1_trace"]
reason = "configuration held at hclk from the launch until the acknowledge returns, and for 39.2 ns or more after an hresetn, taken on the synchronised request"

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


# Ports, pins, their order and the outline stay those of the 1.0 layout, the chip's slot
[frozen]
start = "build/galibier_wis/eco.def"
keep = ["ports", "pins", "pin_order", "outline"]
