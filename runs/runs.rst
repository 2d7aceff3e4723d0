Runs
====

Placement runs are timed at the slow corner (1.08 V, 125 C), with scan flops, 5% derates and the pre-tree
uncertainty (setup 3% of the period plus 0.3 ns, hold 0.05 plus 0.1 ns). Clocks are ideal there, so hold figures
before the tree only show the macro input hold that the skew schedule covers. Routed runs give the sign-off command's
figures, worst over modes and corners, with its own extraction. A run that did not reach a stage says so.

.. list-table::
   :header-rows: 1
   :widths: 5 14 20 7 7 9 7 9 22

   * - Run
     - Stage
     - WNS tx / rx / pcs / hclk (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (utilisation)
   * - 01
     - Detailed placement
     - 1.744 / 2.104 / 5.829 / 3.446
     - 0.0
     - -0.75
     - not routed
     - not run
     - not recorded
     - 2,122,959 um2 (53%)
   * - 02
     - Detailed placement
     - 0.490 / 2.727 / 6.721 / 4.003
     - 0.0
     - -0.70
     - not routed
     - not run
     - 63,853
     - 2,131,018 um2 (54%)
   * - 03
     - Detailed placement
     - 0.468 / 2.155 / 6.338 / 3.812
     - 0.0
     - -0.69
     - not routed
     - not run
     - 62,929
     - 2,122,668 um2 (53%)
   * - 04
     - Synthesis, 36 offsets
     - not placed
     - -
     - -
     - not routed
     - not run
     - 53,812
     - 1,859,197 um2 (synthesis)
   * - 05
     - Routed, whole sign-off
     - 2.003 worst (func, slow)
     - 0.0
     - 0.081
     - 0
     - 0
     - 69,797
     - 1,436,206 um2 of cells (55.4%)
   * - 06
     - ECO for the schedule's tolerance
     - 1.841 worst (func, slow)
     - 0.0
     - 0.087
     - 0
     - not judged
     - not recorded
     - 1,438,627 um2 of cells
   * - 07
     - Whole sign-off from a clean checkout
     - 1.854 worst (func, slow)
     - 0.0
     - 0.103
     - 0
     - 0
     - 70,160
     - 1,438,627 um2 of cells (55.5%)
   * - 08
     - Whole sign-off, sharper bench checks
     - 1.854 worst (func, slow)
     - 0.0
     - 0.103
     - 0
     - 0
     - 70,160
     - 1,438,627 um2 of cells (55.5%)
   * - 09
     - Whole sign-off, LOF clear check
     - 1.854 worst (func, slow)
     - 0.0
     - 0.103
     - 0
     - 0
     - 70,160
     - 1,438,627 um2 of cells (55.5%)
   * - 10
     - Release run, new checks of the closure review
     - 1.854 worst (func, slow)
     - 0.0
     - 0.103
     - 0
     - 0
     - 70,160
     - 1,438,627 um2 of cells (55.5%)
   * - 11
     - Release 1.0, whole sign-off and release bars
     - 1.854 worst (func, slow)
     - 0.0
     - 0.103
     - 0
     - 0
     - 70,160
     - 1,438,627 um2 of cells (55.5%)
   * - 12
     - Release 1.0 again, and the release 1.1 ECO on its layout, whole sign-off runs
     - 1.0: 1.854; 1.1: +0.715 ns worst (func, slow)
     - 0.0
     - 1.0: 0.103; 1.1: +0.087 ns
     - 0
     - 0
     - 1.0: 70,160; 1.1: 72,050
     - 1.1: 1,471,751 um2 of cells (56.3%)
   * - 13
     - Release 1.0 and the release 1.1 ECO with its new flops held during repair, whole sign-off and release runs
     - 1.0: 1.854; 1.1: +0.550 ns worst (func, slow)
     - 0.0
     - 1.0: 0.103; 1.1: +0.087 ns
     - 0
     - 0
     - 1.0: 70,160; 1.1: 71,975
     - 1.1: 1,470,992 um2 of cells (56.3%)
   * - 14
     - Release 1.2 base layout in the working build: capture registers, ``scan_en`` tree, spares, loop scan delays,
       metal fill; sign-off run stopped after drc
     - 1.2 at the ECO stage: +1.852 ns worst (func, slow)
     - 0.0
     - +0.092 ns (fast)
     - 0
     - 0, density: AFil.g 34.19%, TM2.c 0%
     - 1.2: 73,881 beside fill (2,958 spares)
     - 1.2: 2,285,382 um2 with macros (57.4% routed, by the router)
   * - 15
     - Releases 1.0, 1.1 and 1.2 rebuilt side by side by ``make signoff`` on a clean clone of 9ccf268, whole sign-off
       runs; 1.0 and 1.1 GDS equal to the released ones
     - 1.0: 1.854; 1.1: 0.550; 1.2: +1.901 ns worst (func, slow)
     - 0.0
     - 1.2: +0.081 ns (func, fast)
     - 0
     - 0; 1.2 density: TM2.c open (tool row)
     - 1.2: 73,926
     - 1.2: 1,517,795 um2 of cells (57.5%)
   * - 16
     - Release 1.2 in the working build: density run (``--only drc``), the kit's extra DRC rules, fill estimate
     - estimated +1.204 ns with fill (func, slow)
     - 0.0
     - estimated +0.038 ns with fill
     - 0
     - 0; density: TM2.c only (listed); extra rules: 862, no marker
     - 1.2: 73,926
     - 1.2: as run 15
   * - 17
     - Three ``make release`` runs on clean clones (079377a, 67d2310, 73e74fc): the kernel's out-of-memory killer
       stopped a sign-off run in the first two, and the third was stopped to end within the working session
     - 1.0 and 1.1 as run 15
     - 0.0
     - 1.0 and 1.1 as run 15
     - 0
     - not reached for 1.2
     - as run 15
     - as run 15
   * - 18
     - Whole sign-off runs of 1.2 and 1.3 in the working build, and the density run of 1.3
     - 1.2: +1.901 ns; 1.3: +1.901 ns with four nets extracted in part
     - 0.0
     - 1.2: +0.081 ns; 1.3: +0.081 ns (func, fast)
     - 0
     - 0 for both; 1.2 SIGNOFF PASS, 1.3 SIGNOFF FAIL on parasitics
     - 1.2 and 1.3 as runs 15 and 19
     - 1.2 and 1.3 as runs 15 and 19
   * - 19
     - Release 1.3 metal-only ECO in the working build: 16 spares, 52 nets, project checks and self-tests; sign-off
       run stopped for memory after ten checks
     - 1.3: +1.851 ns by the project's timing
     - 0.0
     - 1.3: +0.097 ns (fast) by the project's timing
     - 0 router violations
     - not run
     - 1.3: 73,933 by the instance count, 16 spares in the logic
     - 1.3: as 1.2
   * - 20
     - Release 1.3 ECO with every branch joined at a node of its 1.2 wire; whole sign-off run with ``--record``,
       the 1.3 density run and fill estimate in the working build
     - 1.3: +1.901 ns
     - 0.0
     - 1.3: +0.081 ns (func, fast)
     - 0 router violations
     - 0; SIGNOFF PASS, every net extracted whole; density open on TM2.c alone
     - 1.3: as run 19
     - 1.3: as 1.2
   * - 21
     - ``make release`` on a clean clone of 034ec5c: the four layouts rebuilt with every project check, the release
       bars of 1.0, 1.1, 1.2 and 1.3 and the density runs of 1.2 and 1.3
     - 1.0: +1.854; 1.1: +0.550; 1.2 and 1.3: +1.901 ns
     - 0.0
     - 1.0: +0.103; 1.1: +0.087; 1.2 and 1.3: +0.081 ns
     - 0
     - 0; SIGNOFF PASS for all four with the release bars; density open on TM2.c alone
     - as runs 13, 15 and 19
     - as runs 13, 15 and 19
   * - 22
     - Release 1.4 metal-only ECO rebuilt on 1.3: 51 spares, 131 nets; ECO self-tests; the kit's extra DRC rules on
       the 1.3 and 1.4 filled GDS
     - 1.4: +1.851 ns by the project's timing
     - 0.0
     - 1.4: +0.097 ns (fast) by the project's timing
     - 0 router violations
     - 0 with the extra rules for 1.3 and 1.4; 1.4 sign-off not run
     - 1.4: 51 spares in the logic
     - 1.4: as 1.2
   * - 23
     - Release 1.4 testbench: ten runs on the 1.4 RTL, the six new ones also on the 1.3 RTL (five fail there)
     - not a layout run
     - not a layout run
     - not a layout run
     - not routed
     - not run
     - not a layout run
     - not a layout run
   * - 24
     - Release 1.4 rebuilt and signed off in the working build: ``make r14-checks``, two whole sign-off runs with
       ``--record`` (the first one mutant short, the second after ``test=trace_gap``), the 1.4 density run and fill
       estimate
     - 1.4: +1.901 ns
     - 0.0
     - 1.4: +0.081 ns (func, fast)
     - 0 router violations
     - 0; SIGNOFF PASS, every net extracted whole; density open on TM2.c alone
     - 1.4: as run 22
     - 1.4: as 1.2
   * - 25
     - ``make release`` on a clean clone of ac9c55d, stopped before its end: the five layouts with every project
       check, the release bars of 1.4, 1.3, 1.1 and 1.2
     - 1.4 and 1.3: +1.901 ns
     - 0.0
     - 1.4 and 1.3: +0.081 ns
     - 0
     - 0; SIGNOFF PASS with the release bars for the releases run
     - as runs 13, 15, 19 and 22
     - as runs 13, 15, 19 and 22
   * - 26
     - Release 1.5 laid out twice from its RTL with the 1.2 settings and hooks and ``make r15-checks`` on each (the
       first failed the capture spread and the view check), then the second's whole sign-off run with ``--record``,
       density run, fill estimate and extra DRC
     - 1.5: +1.903 ns
     - 0.0
     - 1.5: +0.045 ns (shift, fast)
     - 0 router violations
     - 0; SIGNOFF PASS, every net extracted whole; density open on TM2.c alone
     - 1.5: 74,495 instances, 2,958 of them spares
     - 1.5: 53.0% at the floorplan, 57.6% routed
   * - 27
     - Release 1.5 laid out again with the ``steady_count`` mend and the new ``test=receiver_defects`` parts,
       ``make r15-checks``, the whole sign-off run with ``--record``, density run, fill estimate and extra DRC
     - 1.5: +1.850 ns
     - 0.0
     - 1.5: +0.096 ns (func, fast)
     - 0 router violations
     - 0; SIGNOFF PASS, every net extracted whole; density open on TM2.c alone
     - 1.5: 74,069 instances, 2,958 of them spares
     - 1.5: 53.0% at the floorplan, 58.0% routed

Run 04 set FRAMER_OFFSETS from the first cell count. Runs 01 to 03 placed the 72-offset netlist, run 05 the 36-offset
one with port buffers. The clock tree and routing records give the stage figures of the back end before run 05.
