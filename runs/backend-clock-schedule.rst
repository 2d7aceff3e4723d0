Clock trees and skew schedule
=============================

These runs built the clock trees of the placed design (54,361 cells after synthesis, 14,341
registers, eight macros) and set the skew schedule of the plan. Each tree is built by the
tree builder from its test clock mux, which stays where placement put it. The macros' clock
pins are taken off the trees first. Each is then hung on a buffer chain of its own from the
mux, delayed with delay cells until it arrives at its planned offset. scan_clk gets plain
repeater chains from its south-centre pin to the pcs_clk and hclk muxes, with no balancing.

Tree builder settings
---------------------

A first tree with a buffer distance of 151 um (the least the tree builder takes) grew 22
levels deep on tx_clk, with 1.79 to 1.86 ns of latency on a small stand-in. Without it the
same tree had 7 levels and 1.40 to 1.43 ns, so the distance is not set. Listing the mux outputs
and the clock gate outputs as the nets to build left the gated hclk branches unbalanced
(0.88 ns of skew). Building from the clock ports balances them (0.17 ns), so the ports are the
sources and the muxes are locked in place.

The tree builder also built scan_clk whenever the shift mode was loaded, balanced to the far
hclk mux. The shift constraints are therefore read only after the trees are built.

Constraints in two modes
------------------------

The shift constraints measure the mean clock arrival of their own scenes. When they were read
before those scenes existed, every scan_clk input delay lost its reference pin, hold in shift
failed by up to 2.6 ns, and hold repair added 4,990 buffers on the stand-in. With the scenes
made first, the same repair added 665.

Register means and branch aim
-----------------------------

With the plan's register means (2.2, 2.2, 2.0 and 1.5 ns at slow) the shift insertion of
pcs_clk reached 2.635 ns against the limit of 2.7, and the domain means in capture spread
0.277 ns against 0.3. A pcs_clk mean of 1.9 ns left the far RX read branch 0.19 ns late, so
the first branch cell was made a buf_8 and scan_clk repeaters were spaced 600 um apart. The
routed trees then came out about 0.1 ns faster than placed, and the routed branches about
0.07 ns later against them, so the trees aim 0.1 ns above the plan and the branches 0.12 ns
early at slow.

====================================  ==================  ==================
Figure (slow, routed and extracted)   Plan means          Trees 0.1 ns above
====================================  ==================  ==================
Insertion, worst sink, shift          2.242 ns (pcs)      2.349 ns (tx)
Capture spread of domain means        0.113 ns            0.223 ns
Macro offsets, slow                   -0.954 to -0.785    -1.027 to -0.883
Macro offsets, fast                   -0.410 to -0.330    -0.454 to -0.382
====================================  ==================  ==================

Pads were rounded to whole buf_1 cells at first, which left branches up to 0.09 ns off their
aim. The pad now takes, cell by cell, whichever delay or buffer cell brings the pin nearest to
its aim. The figures of the flow as committed are those of the run table.

Not checked
-----------

The loop groups keep their plan of 0 / 0 ns, so they sit inside the balanced trees and were
not moved. Offsets at the two ends of the tolerance were not timed separately. Sign-off's own
clock check has not been run on these trees.
