Run 20: 1.3 branches joined at nodes, and 1.3 signed off in the working build
=============================================================================

Run 18 failed 1.3's parasitics check on four nets that gained a branch. This run found the cause, fixed the ECO stage
(commit b0006e8), rebuilt 1.3 in the working build and gave its whole sign-off run SIGNOFF PASS with ``--record``.
It also ran the 1.3 density configuration and the 1.3 fill estimate, and measured the memory of a whole sign-off run
for ``make release`` (commit 2af5851).

Cause
-----

Sign-off's extraction reads the DEF and builds each net's resistor network from its wire paths. In run 18 the four
nets came out in two pieces, the driver apart from the new branch. For ``_023190_`` (slow corner)::

    *CONN
    *I *268895:A I *D sg13g2_nand2_1
    *I *232342:Y O *D sg13g2_nor2_1
    *RES
    1 *232342:Y *20377:4 20
    2 *268895:A *20377:16 43.6608
    3 *20377:16 *20377:22 44.4264
    4 *20377:22 *20377:30 48.3206

Node 4 holds only the driver, and the chain from the new load (``spare_24_nand1``) through nodes 16, 22 and 30 never
reaches it. ``clknet_leaf_67__000593_`` lost ``spare_34_flop0/CLK`` the same way, ``net3459`` the held copy's
``spare_27_mux0/A1`` and ``scan_enable_level2_6_net`` the held copy's ``SCE``.

``release_1_3/eco_joins.tcl`` reads each net of a routed database as that extraction does, joining paths only at a
shared node (a path's point on its layer, or a via's point on both of its layers), and lists where each branch meets
the 1.2 wire that it joins. On the run-18 layout, of the 25 nets whose branch joins a 1.2 wire:

=====================================  ====  ====================================================================
Where the branch meets its 1.2 wire    Nets  Sign-off extraction in run 18
=====================================  ====  ====================================================================
At nodes only (a via's point or a      17    whole, for example ``u_tx_frame_builder.u_bip.b1[0]`` (Metal3 at
segment's end)                               1072.320, 580.020, on a Via2) and ``clknet_leaf_63__000591_``
Inside a segment, off its nodes        4     whole: ``_008787_`` (Metal2 at 536.160, 594.720), ``u_regs.c2_accepted[1]``,
                                             ``u_regs.c2_accepted[4]``, ``u_regs...word_value[5]``
Inside a patch, off its nodes          4     open: ``_023190_``, ``clknet_leaf_67__000593_``, ``net3459``,
                                             ``scan_enable_level2_6_net``
=====================================  ====  ====================================================================

The other 16 routed nets are new and have no 1.2 wire. The four open nets are exactly those whose branch starts inside a patch. Three patches are the
1.2 router's own (for ``net3459``, ``Metal2 ( 323040 504420 ) RECT ( -100 45 100 565 )``, drawn from a Via1 point,
with the branch's Via2 at 323.040, 504.840 inside it). The fourth is the stage's own area patch on ``_023190_``,
drawn from its own centre (254.895, 739.680) rather than from the Via1 it extends (at 740.040), with the branch's
Via2 at 739.620 inside it. The route stage offers the router a 1.2 shape as a pin to land on, and the router may end
the branch anywhere on that shape. The branch ``_008787_``, which meets a segment off its nodes, extracted whole::

    1 *219899:X *7935:6 20.2992
    2 *7935:6 *233973:B1 22.3056
    3 *7935:6 *7935:17 0.572

The router's own extraction of the same DEF joined all eight nets, so neither the router nor LVS, which extracts the
GDS, could see the fault.

Fix
---

The splice now joins every branch at a node of the wire that it meets. A branch node inside a segment splits that
segment there into two paths that draw the same metal. A branch node inside a patch or a via pad gets a connector
from it to the node that the patch or via is drawn from, which must lie inside metal already drawn. A same-metal
check refuses the splice if a split or a connector changes the drawn area on any layer, and the wire guard counts
the split shapes in place of the segment. Area patches of the cut are now drawn from a node of the piece that they
extend. The splice mended 8 joins::

    eco splice: _008787_ splits a segment of the wire at Metal2 536160 594720
    eco splice: net3459 draws a connector inside its metal from Metal2 323040 504840 to the node at 323040 504420
    eco splice: _023190_ draws a connector inside its metal from Metal2 254895 739620 to the node at 254895 740040
    eco splice: 8 joins moved to a node of the wire, on 8 nets

A new guard, ``branches off a node``, stops the stage on a branch that meets its wire off a node with no shared node
elsewhere, or on a changed net whose pins its nodes leave in pieces. ``make r13-guard-test`` shows it failing alone,
with the splice made to leave the first patch join as it was::

    eco fault: the branch of net3459 is left to meet its wire off a node
    eco guard: FAIL branches off a node: 2, net3459 meets its wire at Metal2 323040 504840 inside a patch, off a node; net3459 leaves its pins in 2 pieces
    r13-guard-test: PASS, each of the 8 guards stopped the stage on its own fault

``make r13-joins`` runs ``eco_joins.tcl`` on the whole 1.3 layout as a project check. It failed on the run-18 layout
(``eco joins: FAIL 8 nets leave their pins in pieces where paths meet off a node``) and passes on the new one, with
72,180 nets and none open by nodes. The ECO is otherwise unchanged: the same 16 spares, 52 changed nets and 0 cells
added, removed, moved or resized. The connectors add 1.7 um of Metal2 path inside existing metal, so the report now
gives 1,647.7 um of Metal2. ``make r13-gds-compare`` gives the same added and removed areas as in run 19 on every
changed layer, and passes. The covering abstract and the pin table still equal 1.2's byte for byte. The timing
models in ``views/release_1_3`` moved by at most 0.02 ps.

Sign-off of 1.3
---------------

``make r13-checks`` passed on the new layout, then the whole sign-off run with ``--record``, at seven jobs, beside
the 1.3 density run and the fill estimate (01:52 to 02:31)::

    PASS  parasitics   3 of 3 items passed, 1086 s
    PASS  electrical   19 of 19 items passed, 1086 s
    PASS  slack        36 of 36 items passed, 1090 s
    PASS  lvs          10 of 10 items passed, 1427 s
    PASS  drc          3 of 3 items passed, 1931 s
    PASS  rtl          7 of 7 items passed, 2192 s
    PASS  mutants      2 of 2 items passed, 2310 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS galibier_wis_1_3: 31 passed; not applicable: levels, faults, record

Every one of the 72,180 loaded nets has whole parasitics at all three corners.

=========================================  ============================================================
Figure                                     Release 1.3, run 20
=========================================  ============================================================
Setup slack                                +1.901 ns (func, slow, TX FIFO read data)
Hold slack                                 +0.081 ns (func, fast)
Clock slew                                 66.41 ps at typical (limit 150)
Port skew                                  at most 0.106 ns (scan_clk, slow)
Static IR drop                             0.090% on VDD, 0.080% on VSS
Power                                      110.6 mW (test=workload, typical)
``B_DOUT`` load                            12.02 fF (limit 64)
ECO goals                                  cells added, removed, moved, resized 0; nets rerouted 52
Testbench                                  54 s for the four runs
Lines and branches                         99.154% and 97.628%
Mutants                                    26 of 30 and 20 of 20 control (survivors 10, 19, 21, 23)
=========================================  ============================================================

The project's reports on the same layout give an insertion delay of at most 2.337 ns (shift, slow, rx_clk), skew
among unscheduled sinks of at most 0.116 ns (tx_clk, slow), scheduled sinks within 0.095 ns of their plan (TX FIFO
read, slow), loop groups with hold of at least +0.039 ns (TX gearbox, fast) and 645 hold cells (0.44% of cell area).
Sign-off's rtl check now rests 3 of 46,272 compare points on 20,000 random cycles (``word_errors[3]`` to ``[5]`` of
the pattern checker), one more than in 1.2.

Density and fill
----------------

The 1.3 density configuration ran the kit's density rules on 1.3's filled GDS (``--only drc``, 1578 s)::

    OPEN  drc          3 of 4 items passed, 1578 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2003.04, 506.52) in galibier_wis [open: TopMetal2 is the chip's layer ...]
    SIGNOFF PARTIAL galibier_wis_1_3-density (not signed off): 0 passed; open: drc; not run: lock, design, ...

Every density rule passed but TM2.c, the 800 um windows included, and TM2.c stands in ``signoff/pending`` as the
chip's layer. The verdict line reads SIGNOFF PARTIAL, not OPEN, because ``--only drc`` leaves the other checks out;
its one group is open on TM2.c alone, as in 1.2's density run (run 16).

``make r13-fill-estimate`` scaled the extraction rules by the 1.3 fill as for 1.2. It is an estimate, since the fill
stands in the GDS alone:

======  ======  =====  ============  =========  =======
Mode    Corner  Side   Without fill  With fill  Change
======  ======  =====  ============  =========  =======
func    slow    setup  +1.859        +1.163     −0.696
func    fast    hold   +0.095        +0.099     +0.004
shift   slow    setup  +24.488       +23.360    −1.128
shift   fast    hold   +0.094        +0.051     −0.043
======  ======  =====  ============  =========  =======

Both stay positive, so the fill was left as it is.

Memory of a sign-off run
------------------------

``scripts/peak_memory.py`` sampled the resident memory of the sign-off run's whole process tree every 2 s, and
``/usr/bin/time -v`` gave the largest single process:

==============================  =========  ===========  ===============  ==========
Run                             Jobs       Tree peak    Largest process  Duration
==============================  =========  ===========  ===============  ==========
1.3, ``--record`` (above)       7          21.54 GiB    9.67 GiB         38.8 min
1.2, ``--record``               5          17.90 GiB    10.18 GiB        53.1 min
==============================  =========  ===========  ===============  ==========

The 1.3 run peaked 21.6 minutes in, while LVS ran beside the routing and DRC checks, and the 1.2 run 30.7 minutes
in. Two runs at seven jobs would plan for 43 GiB, over the 40 GB that ``make release`` may take, so ``make signoff``
and ``make release`` run two at five jobs each (``SIGNOFF_PAIR_JOBS``), which plans for 36 GiB. Both runs shared the
host with other work, so their durations are upper figures.

The 1.2 run, at commit 2af5851, gave SIGNOFF PASS (31 passed) and wrote the same 17 figures as run 18, so 1.2's rows
in ``runs/signoff.csv`` are unchanged. A CI dry run of ``.ci/run`` on a clean clone of 2af5851 with an empty HOME
exited 0 in 13 min 17 s beside it. ``make r13-checks`` and ``make r13-equiv`` passed on a clean clone with an empty
1.3 build folder in 21 minutes (commit 5b43bf3 makes ``r13-checks`` build the 1.3 synthesis that they need), and
gave an ECO DEF and a filled GDS byte for byte equal to the working build's
(``4e571697711ddbe52be3a3b5560602cd811dc6cbd7e4baf4d3bb87e6945e28ae``).

What was not checked
--------------------

* The release bars of 1.2 and 1.3 and one ``make release`` on a clean clone have not run yet.
* The kit's extra DRC rules were not run on the 1.3 GDS.
* The four segment joins extracted whole in run 18 as well; they were mended so that the guard can hold every join to
  a node, not because they failed.
