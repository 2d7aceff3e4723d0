Run 19: release 1.3 built and checked in the working build
==========================================================

Release 1.3 was built from commits 1b2cdfc (RTL patch), 399d02d (testbench patch), 67d2310 to 6a4bd13 (ECO stage)
and 2f4ec69 to bc64b6e (views, checks and sign-off configuration) in the working build, on the routed 1.2 database
of run 16. Its whole sign-off run was started but did not finish, so 1.3 is not signed off.

Function
--------

The 1.2 testbench passed 11 of 11 on the 1.3 RTL before the testbench patch. With the patch, sign-off's function
checks on the 1.3 RTL (``--only bench,coverage,mutants``) gave:

=================  =========================================================
Check              Result
=================  =========================================================
bench              PASS, the four runs took 57 s on a loaded host
lines              99.154% (1,876 of 1,892)
branches           97.628% (741 of 759)
mutants            26 of 30 caught, 2 proved equivalent
control mutants    20 of 20 caught, 1 proved equivalent
=================  =========================================================

The four survivors are those of 1.2, in units that the change does not touch. No drawn mutant fell in the new logic,
so the new checks were seen to fail only on the 1.2 RTL and on copies of the testbench with injected faults (a
doubled B1 error, a B2 error on the looped line, C2 1Bh, a flipped pattern word, the pattern switched off, wrong
expected labels, hresetn skipped, a long or missing rx_rst_n). The testbench's own frame checker on
``line_tx_data`` counted B1 errors per frame of ``0 0 1 1 1 0 0`` around the insertion in ``test=workload``, the same
at the far end, with no B2 or B3 error. The project's equivalence proof holds the 1.3 RTL with bit 8 at 0 to the
routed 1.2 netlist with the PLM term left out; with the term the proof ran out of its 600 s.

Layout
------

The ECO stage used 16 spares in 7 clusters and changed 52 nets::

    spare cells used: nand2 4, nor2 3, mux2 3, o21ai 2, sdfrbpq 3, xor2 1, in clusters 24 27 30 31 34 41 48
    wire added: Metal1 1.9 um, Metal2 1,646.0 um, Metal3 3,203.4 um, Metal4 and Metal5 none
    changed nets: 52, at most 100 (41 with a new branch or wire, the others only cut)
    largest fanout of a changed net: 8, limit 8

A partial sign-off run of the same ECO (``--only frozen,routing,antenna,goals``) gave cells added, removed, resized
and moved 0 and nets rerouted 52, with 0 router violations, and failed only the clock tree item of the frozen check,
on the three used flops. With those three excepted, the frozen check passed whole in the run below.

Project checks
--------------

``make r13-checks`` and ``make r13-base-checks`` passed: the floorplan check (16 chains hold all 14,542 scan flops),
the clock report, hold-cell area (0.44%), capture timing (hold +0.097 ns at fast), ``scan_en`` timing (14,555 pins,
latest 2.518 ns at slow), schedule margin, loop paths, view check, instance count, scan shift through all 16
chains, four-state simulation, the equivalence proof of the finished netlist against the 1.3 RTL, the TX FIFO read
latency on the 1.3 RTL, the base report (``B_DOUT`` at most 12.32 fF, ``scan_en`` fanout at most 8), the abstract
check, and the GDS comparison::

    gds compare: Metal1.drawing 8/0    changed  added 0.471 um2 in 12 pieces, removed 0.000 um2 in 0 pieces
    gds compare: Metal2.drawing 10/0   changed  added 331.475 um2 in 116 pieces, removed 10.113 um2 in 55 pieces
    gds compare: Metal2.filler 10/22   changed  added 18.542 um2 in 10 pieces, removed 1089.219 um2 in 232 pieces
    gds compare: Metal3.drawing 30/0   changed  added 638.452 um2 in 74 pieces, removed 12.899 um2 in 7 pieces
    gds compare: Metal3.filler 30/22   changed  added 11.449 um2 in 4 pieces, removed 1676.953 um2 in 304 pieces
    gds compare: 41 layers and datatypes, 34 equal
    gds compare: PASS, only the changed masks differ

The covering abstract and the pin table came out byte for byte equal to those of 1.2, once the abstract's title
line no longer named its build folder (commit 2ca4f71). Chain 0 (tx_clk) has 871 flops and chain 15 (hclk) 1,129.
The router's own timing of 1.3 equals that of 1.2 at both corners (setup +1.851 ns at slow, hold +0.097 ns at fast,
both modes), with the worst hold through a changed net +0.124 ns at fast.

The spare reach per cell type names five places beyond 150 um of an unused spare of their type, all around the used
clusters in the west of the block:

======  ==================================  =====  ========  ===============
Type    Place (um)                          Cells  Worst um  Nearest unused
======  ==================================  =====  ========  ===============
mux2    (392.6, 455.5) to (606.5, 776.8)    758    210.5     cluster 34
nand2   (274.1, 568.9) to (475.2, 773.0)    555    209.6     cluster 31
nor2    (376.6, 568.9) to (481.2, 674.7)    194    205.4     cluster 24
o21ai   (385.0, 561.3) to (603.8, 776.8)    472    210.6     cluster 34
xor2    (1021.4, 561.3) to (1135.0, 667.2)  174    205.0     cluster 52
======  ==================================  =====  ========  ===============

``make r13-selftests`` passed: the GDS comparison refused a Metal4 wire moved by 0.48 um and an Activ fill square
shrunk by 0.1 um, the exclusion test held a spare named as used to the rules of a register, the reach test refused a
table naming a missing spare, and each of the seven guards of the ECO stage stopped it alone on its own fault.

Sign-off run
------------

``signoff run signoff/galibier_wis_1_3.toml -j 3 --record`` ran beside the third release attempt of run 17 from
23:12, with the highest out-of-memory score. At 23:44 the kernel stopped it for memory, as intended, after these
checks had passed::

    PASS  lock, rebuilt (9), design (14), size (2), structure (7), equiv (6), frozen (13), coverage (3), grid (7),
          antenna (1)

Its timing, electrical, clocks, DRC, LVS, IR, power, crossings, rtl, gate-level simulation and mutants did not run
then. Run 18 ran the whole sign-off run of 1.3 again.
