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

Ends of the tolerance
---------------------

On the ECO layout of run 10 every scheduled group was timed with its clock pins moved to
each end of its ±0.15 ns tolerance. ``make schedule-margin`` does this for the four macro
groups, with both corners loaded in one session, and moves each group by the distance of
its farthest pin. ``make loop-paths`` does it for the two loop groups, one corner a session
as sign-off reads them, and moves each register by its own distance to the end. Both apply
the move to the slack of the paths into and out of the group, and the loop check also to
the paths inside it. Before these checks no end of the tolerance had been timed.

===================  ======  ========================  =======================
Group                Corner  Least setup at an end     Least hold at an end
===================  ======  ========================  =======================
TX FIFO read         slow    1.644 ns                  0.135 ns
TX FIFO read         fast    5.056 ns                  0.020 ns
TX FIFO write        slow    9.353 ns                  0.112 ns
TX FIFO write        fast    10.936 ns                 0.033 ns
RX FIFO write        slow    4.071 ns                  0.062 ns
RX FIFO write        fast    5.556 ns                  0.021 ns
RX FIFO read         slow    5.862 ns                  0.127 ns
RX FIFO read         fast    9.981 ns                  0.030 ns
RX compaction loop   slow    3.057 ns                  0.336 ns
RX compaction loop   fast    5.275 ns                  0.019 ns
TX gearbox loop      slow    2.787 ns                  0.326 ns
TX gearbox loop      fast    4.626 ns                  0.007 ns
===================  ======  ========================  =======================

Every group passes at both ends and both corners. Hold at fast is what the tolerance uses
up. Into the macros it is hold on address and data at the late end, and at the loop groups
it is a scan connection across the group's edge (Q to the SCD pin of the next register in
the chain), which ``func`` times with ``scan_en`` at 0. The loops' functional paths across
the edge keep at least 0.051 ns, from a copy of the script limited to D pins, run on the
same layout outside the build. The loop report gives::

    loop paths: tx_gearbox    fast tx_clk mean 0.980 ns, group offsets -0.013 to +0.004 ns, plan +0.00
    loop paths: tx_gearbox    fast early end -0.15 ns: setup 4.926 hold 0.007 ns pass
    loop paths: tx_gearbox    fast early end hold from u_tx_spe_gearbox.slot[508]$_DFFE_PP0P_/Q to u_tx_frame_builder.u_b2.result[312]$_DFF_PP0_/SCD
    loop paths: rx_compaction fast late  end +0.15 ns: setup 5.469 hold 0.019 ns pass
    loop paths: rx_compaction fast late  end hold from u_rx_fifo.macro_write_data[67]$_DFF_PP0_/Q to u_rx_payload.compaction_buffer[151]$_DFFE_PP0P_/SCD

The loops' own worst paths keep 3.264 ns (RX) and 3.223 ns (TX) of setup at slow and
0.211 ns and 0.257 ns of hold at fast, so the loop groups stay at 0 / 0 ns. The plan gives
the loop paths and the figures at each end. ``make loop-paths-test`` runs the loop check
with a tolerance of 1 ns, which it refuses with hold at fast down to -0.843 ns.

Not checked
-----------

The loop groups keep their plan of 0 / 0 ns, so they sit inside the balanced trees (within
0.051 ns in run 10) and were not moved. A split of one loop group's registers to opposite
ends of the tolerance was not timed. It would take up to 0.3 ns from hold inside the group,
where the group's scan connections have 0.139 ns (RX) and 0.148 ns (TX) at fast. The moves
at the ends are arithmetic on the slack, so the 5% derate on a real delay, up to 0.008 ns,
is left out. All figures rest on the flow's own extraction. The fast offsets lie 0.03 to
0.09 ns late of their plan, because the branches slow down less than the trees from fast to
slow, and the slow ones up to 0.1 ns early, so the margin left is about 0.05 ns on both.
