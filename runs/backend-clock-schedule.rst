Clock trees and skew schedule
=============================

These runs built the clock trees of the placed design (64,210 instances, 14,313 registers,
eight macros) and set the skew schedule of the plan. Each tree is built by the tree builder
from its test clock mux, which stays where placement put it. The macros' clock pins are taken
off the trees first. Each domain's macro pins then hang on a driver of their own at the mux,
with a buffer chain to each pin, delayed with delay cells until the pin arrives near its
planned offset. scan_clk gets plain repeater chains from its south-centre pin to the pcs_clk
and hclk muxes, with no balancing.

Tree builder settings
---------------------

On a small stand-in, a first tree with a buffer distance of 151 um (the least the tree builder
takes) and the mux outputs and clock gate outputs listed as the nets to build grew 22 levels
deep on tx_clk, with 1.79 to 1.86 ns of latency, and left the gated hclk branches unbalanced
(0.88 ns of skew). With no distance and the clock ports as sources, the same trees had 7 levels,
1.40 to 1.43 ns and 0.17 ns of skew on hclk, so neither setting is used and the muxes are
locked in place.

The tree builder also built scan_clk whenever the shift mode was loaded, balanced to the far
hclk mux. The shift constraints are therefore read only after the trees are built.

Constraints in two modes
------------------------

The shift constraints measure the mean clock arrival of their own scenes. When they were read
before those scenes existed, every scan_clk input delay lost its reference pin, hold in shift
failed by up to 2.6 ns, and hold repair added 4,990 buffers on the stand-in. With the scenes
made first, the same repair added 665.

Register means and branches
---------------------------

Four effects moved the macro offsets away from their aim, and each was fixed in turn.

- The branches first started straight at the mux. Their loads raised every register mean by
  up to 0.23 ns after the trees had been delayed to the plan, so the capture spread of the
  domain means reached 0.362 ns against the limit of 0.3. A driver for each domain's branches
  now takes that load.
- Delay was added in whole buf_1 cells (0.18 ns at slow), which left branches up to 0.09 ns off
  their aim. Each step now takes whichever delay or buffer cell brings the pin nearest.
- The routed trees came out 0.1 to 0.15 ns faster than placed, and the branches did not. With
  the plan's pcs_clk mean of 2.0 ns, the far RX read branch ended at -0.736 ns, and with a
  branch aim of 0.08 ns the RX write pins ended at -0.723 ns. The pcs_clk tree now aims at
  2.15 ns, and every branch 0.15 ns early at slow.
- An ECO trim that put a buf_1 in front of the last buffer of a branch, timed at 0.12 ns on a
  light load, delayed the pin by about 0.24 ns in front of a buf_16, and four groups failed.
  The ECO now trims only pins more than 0.1 ns off their plan, in front of the branch's first
  buffer.

==================================  =================  ==================  =================
Figure (slow, routed, extracted)    Branches at mux    Branch aim 0.08 ns  Committed flow
==================================  =================  ==================  =================
Worst insertion, both modes         2.484 ns           2.426 ns            2.408 ns
Worst skew of a domain              0.142 ns           0.120 ns            0.131 ns
Capture spread of domain means      0.362 ns (fail)    0.254 ns            0.222 ns
Macro offsets, slow (plan -0.90)    -0.974 to -0.765   -0.931 to -0.723    -0.997 to -0.856
Macro offsets, fast (plan -0.45)    -0.420 to -0.330   -0.395 to -0.328    -0.424 to -0.359
Clock report                        FAIL               FAIL (RX write)     PASS
==================================  =================  ==================  =================

The first column ran on the placement before the last RTL change, the other two on the current
one. The committed flow gives, from ``make reports``::

    shift  slow   pcs_clk      890    1.385    2.382    2.408    0.046   pass
    capture slow domain means within 0.222 ns (at most 0.3) pass
    tx_fifo_write  pcs_clk  slow    -0.90   -0.997   -0.982   pass
    rx_fifo_read   pcs_clk  fast    -0.45   -0.417   -0.359   pass
    hold area: final, 1438 cells, 13860 um2 of 1430874 um2 standard-cell area, 0.97%

Not checked
-----------

The loop groups keep their plan of 0 / 0 ns, so they sit inside the balanced trees (within
0.036 ns) and were not moved. Offsets at the two ends of the tolerance were not timed
separately. All figures rest on the flow's own extraction. The fast offsets lie 0.03 to
0.09 ns late of their plan, because the branches slow down less than the trees from fast to
slow, and the slow ones up to 0.1 ns early, so the margin left is about 0.05 ns on both.
