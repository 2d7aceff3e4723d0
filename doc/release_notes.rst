Galibier-WIS release notes
==========================

Galibier-WIS has four releases on the 1.0 outline, pins and pin order. Release 1.0 is the first layout. Release 1.1
adds the line test pattern to it as a functional ECO. Release 1.2 lays out the 1.1 function again, with spare cells,
as the base layout of the chip's next tape-out, and release 1.3 makes the chip team's second change request from
those spares in metal alone. Release 1.4, signed off but never released, changed the receiver's transfer cadence as a
second metal-only ECO on 1.3. Release 1.5, signed off but not yet released, mends five faults of the 1.4 RTL against
GR-253 and the handshake rule and lays the whole function out again as a new base layout. The figures of all six
against the specification's targets are in the README, under Targets and results, with the runs behind them. The review rows named below are rows of the Galibier-WIS design
review.

Release 1.0
-----------

Release 1.0 is the block at commit 8253081, with the RTL frozen at commit fb4f13a. Run 11 built it with
``make release`` on a fresh clone of that commit. The whole sign-off run gave SIGNOFF PASS in both modes (30 passed,
none pending), the release run with the release bars gave SIGNOFF PASS (31 passed, the record of 19 figures
included), and every one of the project's own checks passed on the same layout. Its worst setup slack is +1.854 ns
(func, slow, TX FIFO read data) and its worst hold slack +0.103 ns (fast). Runs 12 and 13 rebuilt it with the same
figures, and the GDS rebuilt in run 15 equals the released one byte for byte (SHA-256 in
``runs/released_gds.sha256``).

Closed review rows
~~~~~~~~~~~~~~~~~~

R1 to R11 and S1 to S4 in the design review were fixed in the plan before design work started. L1 to L6 in the
design review, from the review of the signed-off layout, were closed in run 10. ``scan_en`` is timed as a scan_clk
input to every pin that it reaches, the testbench again checks that rx_rst_n clears a set LOF, and the two loops are
timed with their groups at either end of the schedule's tolerance. The size is stated from a synthesis that keeps
every unit, the kit's extra DRC rules ran on the GDS with no marker in any of their 862 rules, and the picture in the
README shows the units without the power grid.

Open or not checked
~~~~~~~~~~~~~~~~~~~

* Four mutants of the draw survive (6, 15, 17 and 19). Three of them cannot change what the ports show, and the
  fourth only moves a report crossing by up to two tx_clk cycles, which the specification leaves free.
* The design is larger than the first estimate of 31,000 instances. Synthesis gives 50,044 cells without buffers and
  ties, within the 93,000 that sign-off allows, and the layout holds 70,160 instances beside fill.
* The testbench runs took 36.0 s together in run 11, within the 40 s of sign-off's bench check, but 47.5 s alone on
  the host of run 13.
* Metal density was not checked, because the layout has filler cells but no metal fill. The chip fills its area.
* The SRAMs are black boxes in DRC and LVS.
* The IR drop holds only for feed points at a 100 um pitch on the TopMetal1 straps. Sign-off holds the block to the
  full 3% per rail, not to the 1% share that the integration notes give it.
* Capture mode is timed but not simulated, no test patterns are produced, and the macros have no test access.

Release 1.1
-----------

Release 1.1 adds the PRBS31 line test pattern of the Galibier-WIS interface, Line test pattern, as a functional ECO on
the signed-off 1.0 layout. The 1.0 RTL stays frozen, and the change stands in ``eco/`` as patches and scripts. The ECO
removed, moved and resized no 1.0 cell. Of the nets that it routed again, 1,823 are new and 243 are 1.0 nets that
gained or lost a pin, and every other 1.0 wire is held while the ECO routes. The new flops lengthen one scan chain in
each of three domains, the longest to 1,157 flops. ``runs/layout_test_pattern.png`` shows the new cells over the 1.0
layout.

Release 1.1 was released at commit 96e51e4. Run 13 ran ``make release`` on a clean checkout of that commit, rebuilt 1.0
and the ECO, and gave SIGNOFF PASS in all four sign-off runs, none with an item pending: 1.0 with 30 checks passed in
its whole run and 31 in its release run, and the ECO with 31 and 32. The ECO's worst setup slack is +0.550 ns (func,
slow) and its worst hold slack +0.087 ns (shift, fast). The kit's extra DRC rules ran on the ECO's GDS after the release
run, and all 862 rules passed with no marker.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Goal
     - Limit
     - 1.1 (run 13)
   * - ECO cells added, removed, moved
     - at most 2,000, 0, 0 (plan)
     - 1,823, 0, 0
   * - ECO nets routed again
     - at most 2,400 (plan)
     - 2,066

Closed review rows
~~~~~~~~~~~~~~~~~~

E1 to E5 in the design review come from the review of the change request, and P1 to P15 in the design review from
the review of its plan. The design review gives the test or run behind each of them. The stalled handshake of P9 is
not simulated and is listed below. The rows of the change request closed as follows.

* E1. Constant ones and constant zeros never lock and count 72 a word, also from a locked checker
  (``test=receive``).
* E2. The testbench compares ``line_tx_data`` word for word with its own O.150 reference after tx_rst_n, including
  the three first words of the specification, and locks the checker on the reference at offsets 3, 32 and 61
  (``test=workload`` and ``test=receive``).
* E3. 100 inverted words count exactly 7,200, and the count travels in a 22-bit field of its own
  (``test=receive``). ``make test-pattern-saturation`` proves that the field and the 32-bit counter saturate and
  lose nothing below.
* E4. With rx_clk stopped while locked, LOCK falls with LOS 1.96 frames later and LOSS_OF_LOCK is set
  (``test=receive``).
* E5. The new checks ride in the four runs, reset checks and the stopped rx_clk come at the end of a run, and no 1.0
  check was shortened. The 40 s is not met on the host of run 13, which is listed below.

Open or not checked
~~~~~~~~~~~~~~~~~~~

* The testbench runs exceed 40 s on the host of run 13. They took 55.6 s alone and 69.3 s in the ECO's sign-off
  run, against 47.5 s alone for the unchanged 1.0 runs, and 37.9 s and 29.7 s on the host of run 12. The ECO adds
  17%. Sign-off's bench check passes with a note.
* The ECO's abstract is not the 1.0 abstract. Its pins, pin table and antenna figures equal those of 1.0, but its new
  wires run where the 1.0 abstract left the chip room, which adds 38,000 to 85,000 um2 of obstruction on each of
  Metal2 to Metal5, so ``make test-pattern-abstract`` fails. An ECO that kept its wires inside the 1.0 obstructions
  did not route. If you take release 1.1, you must take its own abstract.
* RX FIFO ``B_DOUT[10]`` carries 63.69 fF at the slow corner against the macro's 64 fF, a margin of 0.31 fF.
* The clock leaves of the new flops are built before timing repair, and the legalisation after repair moved 110 new
  cells more than 20 um, which the leaves do not follow. The finished layout passes the project's clock report and
  sign-off's clock checks.
* Sign-off's rtl check of the ECO rests 2 of 46,263 compare points on random cycles rather than a proof. The
  project's equivalence proof of the ECO netlist is complete.
* Four mutants of the patched design's draw survive (10, 19, 21 and 23). The reasoning in the run 12 record finds
  that none of them changes an output. The four survivors of the 1.0 draw stand as for release 1.0.
* A handshake stalled for over three frames is not simulated.
* The ECO stage's guards against a moved 1.0 cell or a changed port net were not seen to fail. Sign-off's frozen check
  and the abstract check also look for both. ``make test-pattern-guard-test``, which starts the stage from a 1.0 layout
  with one register off the grid, fails, because the stage locks every 1.0 cell. The register is not moved, and the
  stage stops at its final placement check rather than at the guard.
* As for 1.0, metal density was not checked, the SRAMs are black boxes in DRC and LVS, the IR drop holds only for
  feed points at a 100 um pitch on the TopMetal1 straps, capture mode is timed but not simulated, no test patterns
  are produced, and the macros have no test access.

Release 1.2
-----------

Release 1.2 is the 1.1 function laid out whole by the 1.0 flow on the 1.0 outline and pins, with spare cells, a
``scan_en`` tree, capture registers beside the macros, a covering abstract and its own metal fill.
``runs/layout_1_2.png`` shows the layout with its spare clusters. The layout and GDS are unchanged since run 15, and
the title line of the abstract no longer names a build folder.

Run 15 rebuilt 1.0, 1.1 and 1.2 side by side with ``make signoff`` on a clean clone. The 1.2 sign-off run stayed open
on one density rule, TM2.c, which the block cannot pass because TopMetal2 is the chip's layer. Its configuration now
leaves the kit's density rules to a density run of its own on the same filled GDS, in which only TM2.c stands open
(run 16). In the working build the whole sign-off run with that configuration gave SIGNOFF PASS with 31 checks passed
(run 18), with setup slack +1.901 ns (func, slow) and hold slack +0.081 ns (func, fast) as in run 15.

Release 1.2 was released at commit 034ec5c. Run 21 ran ``make release`` on a clean clone of that commit with an
empty build folder. It rebuilt the 1.2 GDS byte for byte (SHA-256 in ``runs/released_gds.sha256``), passed every
project check, and gave SIGNOFF PASS with the release bars (32 passed, the record included), while the density run
stayed open on TM2.c alone. Three earlier ``make release`` runs did not finish (run 17): the kernel stopped a sign-off
run for memory in the first two, and the third was stopped by hand. ``make release`` now runs each sign-off once, two
at a time at five jobs each.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 18 34

   * - Goal
     - Limit
     - 1.0 (runs 11 to 13)
     - 1.1 (run 13)
     - 1.2 (runs 15, 16, 18 and 21)
   * - Spare cells within reach of every standard cell
     - at most 150 um (Manhattan)
     - no spares
     - no spares
     - 138.8 um, 174 clusters, 2,958 cells
   * - Load on each ``B_DOUT`` pin, slow
     - at most 32 fF
     - 62.56 fF
     - 63.69 fF
     - 12.32 fF
   * - ``scan_en`` tree
     - fanout 8, at most 4 ns at slow
     - a chain of repair buffers, 11.7 ns
     - as 1.0
     - fanout 8, 6 to 13 buffers deep, 2.496 ns
   * - Abstract and pin table
     - equal to 1.0's
     - the 1.0 views
     - pin table and every pin equal, obstructions differ (``make test-pattern-abstract`` fails)
     - pin table equal to 1.0's; obstructs 100% of the core on Metal1 to Metal5, 80.71% on TopMetal1
   * - Metal density
     - the kit's density rules
     - not checked, no fill
     - not checked, no fill
     - density run: every rule but TM2.c passes, the 800 um windows included. Metal1 to Metal5 41.3% to 49.2%, TopMetal1 36.0%, Activ 36.7%, GatPoly 22.4%; TopMetal2 0% (the chip's)
   * - Slack with the fill's capacitance, an estimate
     - setup and hold at least 0
     - no fill
     - no fill
     - estimated setup +1.204 ns, hold +0.038 ns (run 16)

Closed review rows
~~~~~~~~~~~~~~~~~~

B1 to B11 in the design review come from the review of the 1.2 plan, and B12 and M1 in the design review from the
review of the 1.2 sign-off.

* B1. ``rtl/`` and the 1.0 stage scripts are as released. 1.2 is synthesized from the 1.1 patched copy into
  ``build/galibier_wis_1_2`` and built by the 1.0 stage scripts from a folder of links in which
  ``flow/settings.tcl`` is ``release_1_2/settings.tcl``, with hooks that only that file names. The project's
  placement check (``flow/ci_checks.tcl``) gained the spare exclusion below, which matches nothing in 1.0.
* B2. 174 spare clusters (348 spare flops) are added after the stitch, and the flops are held only once the clock
  trees stand. The unclocked-register check, the floorplan check, the capture timing's ``scan_en`` reach and the
  instance count pass over them by name and pass on the 1.2 layout, and ``make r12-exclusion-test`` shows each of
  them refusing a register tied the same way but named otherwise.
* B3 and B4. A cluster holds 17 cells and 249.8 um2, with two tie cells of each kind because Liberty allows a tie
  cell eight loads. The clusters hold 2,958 spare cells and 46,093 um2, and every standard cell lies within 138.8 um
  (Manhattan) of a whole cluster, centre gaps and ends included.
* B5. ``scan_en`` reaches its 14,552 pins through 1,819 leaves in four levels below a trunk of nine buffers, 6 to 13
  buffers deep, with at most eight loads a net, at latest 2.496 ns after the port at slow.
* B6. Each of the 256 ``B_DOUT`` pins drives one cell, and the worst carries 12.32 fF at slow by the project's report
  and 12.02 fF by sign-off's.
* B7 and M1. The block fills Metal1 to Metal5, TopMetal1 and Activ in its GDS.
  ``signoff/galibier_wis_1_2.density.toml`` runs the kit's density rules on the filled GDS, and ``make signoff`` runs
  it. In run 16 all 37 density rules passed
  but TM2.c, the 800 um window rules (AFil.g2, AFil.g3, MFil.h and MFil.k of Metal1 to Metal5) included.
* B8. The covering abstract obstructs the whole core on Metal1 to Metal5 and 80.71% of it on TopMetal1, where the
  rest is the 111 supply straps with their spacing, and every pin is reachable. The integration notes correct the
  1.0 and 1.1 statements on the abstract and the antenna figures.
* B9 to B11. The testbench time stays a listed miss. The plan makes no spare-cycle claim for the TX read latency, and
  gives 269.7 um at each end of a macro row.
* B12. The sign-off configuration leaves the kit's density rules out, as those of 1.0 and 1.1 do, because they judge
  TopMetal2 too, which the chip fills. Run 18 passed with it in the working build, and ``make release`` on a clean
  clone gave SIGNOFF PASS with the release bars (run 21).

Beside the review rows, the kit's 862 extra DRC rules ran once on the filled GDS (run 16, 2 h 34 min) and gave no
marker. The skew schedule was derived again from the placed timing of 1.2 (``release_1_2/schedule_window.tcl``) and
stays at −0.9 / −0.45 ns for the macros and 0 / 0 ns for the loops. Each scan connection across the edge of a loop
group carries a delay cell, 119 in all, so that the groups keep hold at the ends of their tolerance.

Open or not checked
~~~~~~~~~~~~~~~~~~~

* The fill's effect on timing is an estimate only (run 16, ``make r12-fill-estimate``), because the extracted
  parasitics do not see the fill, which is in the GDS alone. Extracted again with each filled layer's ground
  capacitance raised by 1.25 to 1.80 times, the worst setup slack falls by 0.697 ns and the worst hold slack by
  0.043 ns against sign-off's +1.901 ns and +0.081 ns. The factors are upper bounds.
* The spares are about a quarter over the plan's estimate (135 to 150 clusters, 2,000 to 2,300 cells), because of
  the second pair of tie cells and a greedy cover of the macro rows that takes 37 clusters where about 20 might do.
* Placed utilisation is 55.6% against the floorplan check's ceiling of 56%.
* The testbench runs exceed 40 s, as for 1.1 (run 18).
* Sign-off's rtl check rests 2 of 46,263 compare points on random cycles, as for 1.1. The project's equivalence proof
  of the 1.2 netlist is complete.
* The extra DRC rules judged the GDS of the working build (run 16), which has the SHA-256 of the released one.
* As for 1.0 and 1.1, the SRAMs are black boxes in DRC and LVS, the IR drop holds only for feed points at a 100 um
  pitch on the TopMetal1 straps, capture is timed but not simulated, no test patterns are produced, and the macros
  have no test access.

Release 1.3
-----------

Release 1.3 adds the chip team's second change request to the 1.2 layout (Galibier-WIS interface, B1 error insertion
and the equipped label). Bit 8 of ``TX_C2`` inverts bit 0 of every B1 byte sent, and an accepted C2 of 01h raises no
PLM_P. The change is made from 1.2 spare cells and changes only the Metal1, Via1, Metal2, Via2 and Metal3 masks.
The picture shows the used spares and the new wires over the 1.2 layout.

.. image:: ../runs/layout_1_3.png
   :width: 800

Release 1.3 was released at commit 034ec5c. Run 21 ran ``make release`` on a clean clone of that commit with an
empty build folder, rebuilt the 1.3 GDS byte for byte (SHA-256 in ``runs/released_gds.sha256``), passed every
project check, and gave SIGNOFF PASS with the release bars (32 passed, the record of run 20 included), while the
density run stayed open on TM2.c alone. Its first sign-off run failed one check, the parasitics (run 18): four nets that
gained a branch (``_023190_``, ``clknet_leaf_67__000593_``, ``net3459`` and ``scan_enable_level2_6_net``) were
extracted open, although LVS found every connection and the router no violation. Each of those branches started
inside a patch of the net's 1.2 wire, off the nodes of its wire graph, and sign-off's extraction joins paths only at
nodes (run 20 record). The ECO stage now joins every branch at a node of the wire that it meets, by splitting a
segment or by a connector inside the metal already drawn, and a further guard stops the stage on a branch that meets
its wire off a node.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Goal
     - Limit
     - 1.3 (runs 19 to 21)
   * - ECO cells added, removed, moved
     - goal of the 1.3 ECO
     - 0, 0, 0 and none resized (goal 0)
   * - ECO nets routed again
     - goal of the 1.3 ECO
     - 52 (goal at most 100)
   * - Abstract and pin table
     - equal to 1.2's
     - equal to 1.2's, byte for byte
   * - Spare cells within reach of every standard cell
     - at most 150 um (Manhattan)
     - per type to an unused spare: five places over 150 um, up to 210.6 um
   * - Load on each ``B_DOUT`` pin, slow
     - at most 32 fF
     - 12.32 fF
   * - ``scan_en`` tree
     - fanout 8, at most 4 ns at slow
     - fanout 8, 1 to 13 buffers deep, 2.518 ns
   * - Metal density
     - the kit's density rules
     - fill redrawn; Metal1 to Metal3 41.3% to 43.5%, the rest as 1.2; density run: every rule but TM2.c passes,
       the 800 um windows included (run 20)
   * - Slack with the fill's capacitance, an estimate
     - setup and hold at least 0
     - setup +1.859 to about +1.163 ns (func, slow), hold +0.094 to about +0.051 ns (shift, fast), run 20

Build and checks
~~~~~~~~~~~~~~~~

* The Galibier-WIS interface states the change (the register, the B1 and label rules, when a write takes effect and
  each reset alone), and ``release_1_3/rtl.patch`` and ``release_1_3/tb.patch`` apply it to copies of the 1.2 RTL and
  testbench. On the 1.3 RTL the testbench passes with the new checks in its four runs, lines and branches are covered
  to 99.2% and 97.6%, and 26 of 30 mutants (20 of 20 control) are caught. The testbench's own frame checker saw B1
  errors of ``0 0 1 1 1 0 0`` per frame around the insertion, and no B2 or B3 error. CI runs the function checks on
  the 1.3 RTL.
* The ECO uses 16 spares in 7 clusters (three flops, four NAND2, three NOR2, three MUX2, two OAI21 and one XOR2),
  listed in ``release_1_3/spares_used.csv``. It adds 1.9 um of Metal1, 1,647.7 um of Metal2 (1.7 um of it connectors
  inside metal already drawn) and 3,203 um of Metal3, and nothing above.
* ``make r13-gds-compare`` finds 34 of 41 GDS layers and datatypes, fill included, equal to those of 1.2. Only
  Metal1, Via1, Metal2 (with its fill), Via2 and Metal3 (with its fill) differ.
* The tx_clk and hclk chains that take the new flops hold 871 and 1,129 flops.
* The whole sign-off run (run 20) gave SIGNOFF PASS with 31 checks passed: setup +1.901 ns (func, slow), hold
  +0.081 ns (func, fast), clock slew 66.41 ps, IR drop 0.090% on VDD and 0.080% on VSS, 110.6 mW, every one of the
  72,180 loaded nets extracted whole at all three corners, the frozen check of the held layers, equiv, crossings,
  LVS and the main DRC rules. Every project check and every 1.3 self-test passed, the equivalence proof against the
  1.3 RTL, ``make r13-joins`` and the eight ECO guards included. The used spares are held to the rules of a
  functional register.

Closed review rows
~~~~~~~~~~~~~~~~~~

M2 to M4 in the design review come from the review of the plan for 1.3, and B12 and M1 hold for 1.3 as for 1.2.

* B12 and M1. The 1.3 configuration leaves the density rules to a density run of its own on the filled GDS, in which
  every rule but TM2.c passed (runs 20 and 21), and ``make release`` gave SIGNOFF PASS with the release bars (run
  21).

* M2. ``scan_en`` comes from a second-level net and the trunk, and the clocks from leaves with room. Every changed
  net has at most eight loads.
* M3. Every 1.2 shape of a changed net is kept, and only the new branches are routed.
* M4. The frozen layers of sign-off's frozen check are Metal4 to TopMetal1.

Open or not checked
~~~~~~~~~~~~~~~~~~~

* The fill's effect on timing is an estimate only (run 20), since the fill is in the GDS alone.
* The kit's extra DRC rules were not run before the 1.3 release. Run 22 ran them later on the released 1.3 GDS,
  and all 862 rules passed.
* Sign-off's rtl check rests 3 of 46,272 compare points on 20,000 random cycles (``word_errors[3]`` to ``[5]`` of
  the pattern checker), one more than for 1.2 (run 20).
* The spare reach per type exceeds 150 um in five places around the used clusters (NAND2, NOR2, MUX2, OAI21 and
  XOR2, up to 210.6 um), listed in the run 19 record.
* The held copy of bit 8 takes ``scan_en`` straight from the trunk over about 153 um. Its cluster's buffer lies under
  Metal2 that the router could not pass, and no other buffer lies within 100 um.
* No drawn mutant fell in the new logic, so the new checks were seen to fail only on the 1.2 RTL and on faulty copies
  of the testbench.
* The project's proof of the 1.3 RTL against the 1.2 netlist, with bit 8 held at 0, leaves the PLM term out, because
  the proof ran out of its 600 s with it.
* After a short ``rx_rst_n`` the first receiver status arrives about two frame times after the last one before the
  reset, right at the two-frame LOS rule. The existing runs escape it only by when their resets fall. This weakness
  was found while the testbench was written.
* As for 1.2, the testbench runs exceed 40 s (54 s in run 20), the SRAMs are black boxes in DRC and LVS, the IR drop holds
  only for feed points at a 100 um pitch on the TopMetal1 straps, capture is timed but not simulated, no test
  patterns are produced, and the macros have no test access.

Release 1.4 (signed off, not released)
--------------------------------------

Release 1.4 was not released. Its function is part of release 1.5, which is laid out again, so the 1.4 ECO stage,
its checks and its configuration left the build. They run at commit fcc1b6c.

Release 1.4 launches the receiver's status to the hclk side and its report to the transmitter from one free-running
count of 17,280 rx_clk cycles, which neither the framer's window nor its rephases move. The first transfers come 512
rx_clk cycles after the internal release of ``rx_rst_n``, so a short reset no longer leaves a frame time without a
status or a report. The Galibier-WIS interface, Receiver transfer cadence, states the cadence, the bounds around
``rx_rst_n`` and the transmitter's line after ``tx_rst_n``. It is a second metal-only ECO, on the 1.3 layout, and it
changes only the Metal1, Via1, Metal2, Via2 and Metal3 masks. The picture shows the used spares and the new wires over
the 1.3 layout.

.. image:: ../runs/layout_1_4.png
   :width: 800

Release 1.4 gave SIGNOFF PASS in the working build (run 24, commit f7983c9), and SIGNOFF PASS with its release bars
in a ``make release`` that was stopped before its end (run 25, commit ac9c55d). It has no release commit yet.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Goal
     - Limit
     - 1.4 (runs 22 and 24)
   * - ECO cells added, removed, moved
     - goal of the 1.4 ECO
     - 0, 0, 0 and none resized (goal 0)
   * - ECO nets routed again
     - goal of the 1.4 ECO
     - 131 (goal at most 200), 92 of them with new branches
   * - ECO spares
     - at most 80
     - 51, unused 1.2 spares only
   * - Abstract and pin table
     - equal to 1.3's
     - equal to 1.3's, byte for byte
   * - Spare cells within reach of every standard cell
     - at most 150 um (Manhattan)
     - per type to an unused spare: 13 places over 150 um, up to 317.6 um (OAI21)
   * - Load on each ``B_DOUT`` pin, slow
     - at most 32 fF
     - 12.02 fF
   * - Metal density
     - the kit's density rules
     - density run: every rule but TM2.c passes, the 800 um windows included (run 24)
   * - Slack with the fill's capacitance, an estimate
     - setup and hold at least 0
     - setup +1.859 to about +0.539 ns (func, slow), hold +0.094 to about +0.051 ns (shift, fast), run 24

Build and checks
~~~~~~~~~~~~~~~~

* ``release_1_4/rtl.patch`` adds the count, a 15-bit LFSR with XNOR feedback whose even bits are stored inverted, so
  the spares' reset value of 0 is a legal state. ``make r14-count-cells`` proves the ECO's cell table equal to the
  RTL in all 65,536 states.
* ``release_1_4/tb.patch`` adds seven runs to the 1.3 testbench, placed against the bench's own copy of the launch
  count, and moves a check of ``test=receive`` to the 1.4 cadence. Six of the seven fail on the 1.3 RTL, and
  ``test=transmit_reset`` passes there because the transmitter is unchanged (runs 23 and 24). On the 1.4 RTL the
  testbench passes, lines and branches are covered to 99.2% and 97.8%, and 26 of 30 mutants (20 of 20 control) are
  caught. CI runs the function checks on the 1.4 RTL.
* The ECO stage uses 51 spares, listed with the 16 of 1.3 in ``release_1_4/spares_used.csv``, and changes 131 nets on
  Metal1 to Metal3 and Via1 to Via2 only. Every guard passes (run 22).
* ``make r14-gds-compare`` finds 34 of 41 GDS layers and datatypes, fill included, equal to those of 1.3. Only
  Metal1, Via1, Metal2 (with its fill), Via2 and Metal3 (with its fill) differ.
* The whole sign-off run (run 24) gave SIGNOFF PASS with 31 checks passed: setup +1.901 ns (func, slow), hold
  +0.081 ns (func, fast), clock slew 80.90 ps, IR drop 0.090% on VDD and 0.080% on VSS, 111.0 mW, every one of the
  72,223 loaded nets extracted whole at all three corners, the frozen check of the held layers, equiv, crossings,
  LVS and the main DRC rules. ``make r14-checks`` passed, with the proof of the 1.4 RTL against the routed 1.4
  netlist, and the 1.4 self-tests passed (runs 22 and 24).
* The kit's extra DRC rules found no marker on the 1.4 filled GDS (run 22).

Closed review rows
~~~~~~~~~~~~~~~~~~

N1 to N9 in the design review come from the review of the plan for 1.4. N4 and N5 are stated in the interface and
have no test. The others have the tests or runs that the review table names.

Open or not checked
~~~~~~~~~~~~~~~~~~~

* No ``make release`` with 1.4 ran to its end, and 1.4 has no release commit. Run 25 passed the release bars of 1.4
  but was stopped before the 1.0 bars and the density runs. Release 1.5 takes its place.
* The spare reach exceeds 150 um at 13 places after 1.4, up to 317.6 um (OAI21), listed by ``make r14-spare-reach``.
* The two spare buffers that drive ``scan_en`` to the count's flops stand about 290 and 480 um from the mean place
  of their flops.
* With the fill's capacitance the worst setup path ends at a flop of the count and loses 1.320 ns, against 0.696 ns
  in 1.3, an estimate only.
* No proof of the 1.4 RTL against the 1.3 netlist was made. Only the proof against the routed 1.4 netlist is part of
  the 1.4 checks.
* The plan says that a reset of two frame times always raises both LOS and RDI-L. On the 1.4 RTL it always raises
  LOS, but the transmitter's no-report state only from 51,329 cycles and RDI-L in K2 at every phase only from
  59,050. The interface states the RTL's behaviour.
* A pointer change that puts two J1 bytes between two launches drops the earlier byte. The interface states it, and
  no run tests it.
* The testbench leaves the report's latency and the report in flight at ``rx_rst_n`` unchecked cycle by cycle, does
  not judge RDI-L after 16,800 and 34,050 cycles, and cannot release a reset close to a clock edge (run 23).
* The testbench runs take 60 s in sign-off (run 24), over the 40 s.

Release 1.5 (signed off, not released)
--------------------------------------

Release 1.5 mends five faults of the 1.4 RTL. LOS now clears in frame at the second framing pattern after a zero run,
the N bits of H1 are taken by majority, a justification is no longer held off by a pointer word with a bit error or by a
new pointer taken from three identical values, NDF enables hold LOP once it is entered, and the held transmit
configuration stands for 39.2 ns or more after an ``hresetn``, beyond the 21.7 ns in which the transmitter can still
take it. The Galibier-WIS interface, Framing, Pointer and Transmit configuration, gives the rules as built, and the
plan, Release 1.5, derives the hold. The mends change logic across three units and add three registers, so 1.5 is a new
base layout, built by the 1.0 stages with the settings, hooks and spares of 1.2, on the 1.0 outline, pins and pin order.

.. image:: ../runs/layout_1_5.png
   :width: 800

Release 1.5 gave SIGNOFF PASS in the working build (run 27, commit 6bdaf24). It has no release commit.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Goal
     - Limit
     - 1.5 (run 27)
   * - Pin table
     - equal to 1.0's
     - equal to 1.0's, byte for byte
   * - Spare cells within reach of every standard cell
     - at most 150 um (Manhattan)
     - 139.6 um to a whole cluster, 174 clusters, 2,958 cells
   * - Load on each ``B_DOUT`` pin, slow
     - at most 32 fF
     - 11.9 fF by sign-off, its worst load on any pin
   * - Metal density
     - the kit's density rules
     - Metal1 to Metal5 41.4% to 48.6%, TopMetal1 35.9%, Activ 36.74%; density run: every rule but TM2.c passes
   * - Slack with the fill's capacitance, an estimate
     - setup and hold at least 0
     - setup +1.827 to about +1.446 ns (func, slow), hold +0.066 to about +0.087 ns (shift, fast)

Build and checks
~~~~~~~~~~~~~~~~

* ``release_1_5/rtl.patch`` holds the mends on the 1.4 RTL. ``release_1_5/tb.patch`` adds ``test=receiver_defects``
  and the held-configuration checker, which binds into ``wis_cdc`` in ``make r15-bench`` and
  ``make r15-tests-on-1-4``. The run fails on the 1.4 RTL with a first failure in each of its six checks and passes on
  1.5 with the eleven 1.4 runs. Its three checks of a justification soon after a pointer taken from three identical
  values failed on the 1.5 RTL before ``steady_count`` was mended (run 27). Lines and branches are covered to 99.4% and 98.1%, and 26 of 30 mutants (20 of 20
  control) are caught. CI runs the function checks on the 1.5 RTL and the 1.5 flow through detailed placement.
* ``release_1_5/hclk_tree_delay.tcl`` delays the hclk tree to a placed mean of at least 2.3 ns, because the tree
  came out 0.436 ns apart from pcs_clk in shift on the first layout. On the signed-off layout the tree stood at
  2.257 ns, within half the smallest delay step of the target, and the hook added no cell. The capture spread is
  0.211 ns against 0.3 ns.
* ``make r15-checks`` passed, with the proof of the 1.5 RTL against the placed 1.5 netlist, and the whole sign-off run
  gave SIGNOFF PASS with 31 checks passed: setup +1.850 ns (func, slow), hold +0.096 ns (func, fast), IR drop
  0.097% on VDD and 0.082% on VSS, 110.7 mW, and every one of the 72,304 loaded nets extracted whole at all three
  corners (run 27).
* The kit's extra DRC rules found no marker in 862 rules on the filled 1.5 GDS (run 27).

Open or not checked
~~~~~~~~~~~~~~~~~~~

* No ``make release`` has run with 1.5.
* Every ``hresetn`` of the testbench lasts about 2.6 hclk cycles. Shorter pulses and a release late in the bus's
  8.8 ns are not simulated, so the 39.2 ns hold of the configuration copy rests on the plan's derivation. The
  resets of that check meet the handshake with its request pending, taken or ending, and never idle just before a
  launch.
* A bit error two frames before a justification, the other three invalid N codes, LOP entered by invalid N codes,
  LOP left through AIS and AIS left on one NDF are not tested. A justification after a pointer taken from three
  identical values is tested one frame after a lost NDF, one frame after ``rx_rst_n`` and three frames after LOP
  entered by NDFs, at one bit offset. Two frames, and LOP entered by invalid pointers, are not tested. Payload continuity across a justification is judged
  from B3, and the B1, B2 and B3 counts during a dropout are not checked.
* When ``tx_rst_n`` is released while ``hresetn`` is held or hclk is stopped, the transmitter takes the next transfer
  as soon as it arrives, which can be in mid-frame. Found by reading the RTL, and not simulated.
* ``pcs_tx_ready`` falls one pcs_clk cycle after a TX FIFO flush begins, and a transfer taken in that cycle is dropped.
  The interface states it.
* As for 1.2, the testbench runs exceed 40 s (97 s in run 27), the SRAMs are black boxes in DRC and LVS, the IR drop
  holds only for feed points at a 100 um pitch on the TopMetal1 straps, capture is timed but not simulated, no test
  patterns are produced, and the macros have no test access.
