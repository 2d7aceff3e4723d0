Run 26: release 1.5, the receiver mends laid out again and signed off
=====================================================================

Release 1.5 mends five faults of the 1.4 RTL: LOS that a framer in frame never cleared, the N bits of H1 matched
exactly instead of by majority, a justification missed after a pointer word with a bit error, NDFs that took the
pointer out of LOP at once, and a held transmit configuration that reloaded during ``hresetn`` while the transmitter
could still take it. The mends are ``release_1_5/rtl.patch`` on the 1.4 RTL, and one new testbench run,
``test=receiver_defects``, checks each of them. This run laid the 1.5 RTL out twice in the working build, ran
``make r15-checks`` on each layout, and gave the second one its whole sign-off run with ``--record``, its density run,
its fill estimate and the kit's extra DRC rules.

Tests on the 1.4 and 1.5 RTL
----------------------------

``make r15-tests-on-1-4`` runs ``test=receiver_defects`` on the 1.4 RTL with the 1.5 testbench. It fails there, with
a first failure in each of its six checks (commit c7d7be4)::

    BENCH FAIL: ... NDF majority: pointer 522, NDF_EVENTS 0 and DEFECT_RAW 00000840 at the status after the NDF with N = 1101 to 190, expected pointer 190 and NDF_EVENTS 1 in NORM at once ...
    BENCH FAIL: ... N bits: DEFECT_RAW 00000820 and pointer 522 at the status of frame 8 of 8 with N = 0010 at the active pointer, expected NORM at 522 ...
    BENCH FAIL: ... bit error before a justification: POINTER_DECREMENTS 0, pointer 523 and 6 B3 errors after a decrement 3 frames after a pointer word of 522 for 523, expected 1, 522 and none ...
    BENCH FAIL: ... NDF in LOP: DEFECT_RAW 00000800 and pointer 650 at the status of NDF 9, expected LOP-P from the eighth NDF until three frames carry one normal pointer
    BENCH FAIL: ... LOS in frame: DEFECT_RAW 00000041 at the status of frame 7, after the second framing pattern since the dropout, expected LOS clear in frame ...
    BENCH FAIL: ... held configuration: the copy changed to C2 1a, bit 8 0, J0 0..., J1 0... with hresetn asserted while the transmitter's synchronised request was high ...
    BENCH FAIL: 22 errors in receiver_defects
    r15-tests-on-1-4: PASS, 1 new runs fail on 1.4

``make r15-bench`` passed all twelve runs on the 1.5 RTL, with the held-configuration checker bound into every run.
The wall times below were taken while a layout ran beside them.

====================  ======  =========
Run                   Result  Wall time
====================  ======  =========
workload              PASS    39.5 s
receive               PASS    73.7 s
resets                PASS    40.4 s
transmit              PASS    53.7 s
reset_in_flight       PASS    1.3 s
reset_bounds          PASS    9.9 s
dead_line             PASS    1.5 s
report_gap            PASS    7.4 s
rephase               PASS    4.1 s
transmit_reset        PASS    0.9 s
trace_gap             PASS    21.2 s
receiver_defects      PASS    26.8 s
====================  ======  =========

Three 1.4 runs (``receive``, ``resets`` and ``trace_gap``) opened with NDF frames to take a pointer at once after a
reset, which only the LOP fault allowed. On the 1.5 RTL they failed, and they now wait for three normal frames.

First layout
------------

The first layout (commit 89bc82c, one ``config_ready`` flop) came out of the ECO stage with setup +1.826 ns and hold
+0.094 ns. Two project checks failed on it:

* The clock report failed capture: the domain means in shift were 0.436 ns apart (hclk 1.935 ns, pcs_clk 2.371 ns),
  against 0.3 ns. The hclk tree was the shortest of the four. ``release_1_5/hclk_tree_delay.tcl`` now delays it at the
  clock tree stage to a placed mean of 2.3 ns, which gave 0.200 ns.
* The view check found the model of ``rx_rst_n`` setup 17.9 ps off. The two flops of ``u_rx_reset_sync`` have 22 ps
  of latency and 4.5 ps of recovery between them, and the check took one flop's latency out of the other's figure.
  ``scripts/view_check.tcl`` now counts each endpoint's own latency (commit 1f4b6c3), and ``view-check-test`` still
  refuses its optimistic model.

A whole sign-off run on the layout with the hook, stopped before the mutants, failed two checks and passed every other one it
reached, from ``drc`` and ``lvs`` to ``ir``, ``power`` and ``gatesim``::

    FAIL  design       13 of 14 items passed, 23 s
            fail bench/runs: 13 runs (at most 12)
    FAIL  crossings    12 of 13 items passed, 566 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cdc.config_held_b1_insert (hclk) to u_cdc.tx_b1_insert (tx_clk)

The two new runs became one, ``test=receiver_defects``, and the configuration lists ``config_held_b1_insert`` with the
held copy, which 1.3 and 1.4 took from a spare under another name.

While the testbench was written, the hold of the configuration copy was found to be shorter than derived. The
derivation had assumed a reset synchroniser on ``hresetn``, but ``hresetn`` reaches the hclk registers directly, and
the bus may release it up to 8.8 ns after an hclk edge. With one flop the copy could reload 23.2 ns after the
assertion, 1.5 ns beyond the 21.7 ns in which the transmitter can take it. ``config_ready`` became two flops (commit
f2e0b49), which holds the copy for 39.2 ns or more.

Second layout
-------------

The second layout (commit 2b1beb7) routed with no violation. Its hclk tree came out at a placed mean of 2.616 ns, above
the hook's 2.3 ns, so the hook added no cell. ``make r15-checks`` passed from 20:43 to 20:57::

    capture slow domain means within 0.285 ns (at most 0.3) pass
    clock report: PASS
    hold area: 1116 cells, 10801 um2 of 1522641 um2 standard-cell area, 0.71%
    loop paths: tx_gearbox    fast early end -0.15 ns: setup 5.171 hold 0.010 ns pass
    view check: PASS, 105 group figures, 3 of them explained, the rest within 10 ps, and no hold figure optimistic
    scan shift: PASS, 16 chains
    equivalence: PASS
    spare reach: 71529 standard cells, largest distance to a whole cluster 138.7 um at (132.7, 852.4), limit 150 um

The 1.0 layout was rebuilt for the sign-off's frozen check, and its GDS passed ``sha256sum --check`` against the
released SHA-256.

Whole sign-off run
------------------

``make r15-signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran from 21:08 to 22:06 at commit 2b1beb7, 58.2 min, with a
peak of 21.40 GiB for the whole process tree. It wrote the 1.5 rows of ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 1208 s
    PASS  parasitics   3 of 3 items passed, 1202 s
    PASS  ir           2 of 2 items passed, 2929 s
    PASS  mutants      2 of 2 items passed, 3470 s
    SIGNOFF PASS galibier_wis_1_5: 31 passed; not applicable: levels, faults, record

==========================================  =========================================================
Figure                                      1.5
==========================================  =========================================================
Setup                                       +1.903 ns (func, slow)
Hold                                        +0.045 ns (shift, fast), +0.098 ns (func, fast)
IR drop                                     0.076% on VDD, 0.070% on VSS
Power, ``test=workload``                    110.4 mW
Parasitics                                  0 of 72,707 loaded nets partial at any corner
Routing                                     0 violations, 0 opens, 0 shorts
Coverage, lines and branches                99.374% and 98.052%
Mutants, all and control                    26 of 30 (86.7%) and 20 of 20
Bench runs                                  85 s in all, over the 40 s
==========================================  =========================================================

The four surviving mutants are survivors 10, 20, 22 and 24, which no check written from the specification can catch
(run 08).

Density, fill estimate and extra DRC
------------------------------------

The density run (21:02 to 21:36, four jobs, beside the first minutes of the whole run) left TM2.c open alone, the
chip's layer::

    OPEN  drc          3 of 4 items passed, 2046 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

The fill reaches 41.3% to 49.5% on Metal1 to Metal5, 35.9% on TopMetal1 and 36.74% on Activ, with GatPoly at 22.40%.
The filled GDS has the SHA-256 ``4bbf7407655ed2a31d99b4e80140fbc674086c6d4d1ac2ec031fa189f90dae2e``.

``make r15-fill-estimate`` gives, as an estimate only::

    fill estimate: func   slow   setup      +1.882     +1.524   -0.358
    fill estimate: shift  fast   hold       +0.040     +0.068   +0.028

The kit's extra DRC rules started on the 1.5 filled GDS at 21:37, with two jobs. The front and back deck parts had
ended by 22:22, but the extra rules part had written nothing at 23:47, after 2 h 10 min, when the work was landed and
the run was stopped with it. Their result on 1.5 is open. On 1.3 and 1.4 the same rules took 63 min at one job each
(run 22).

CI
--

``.ci/run`` ran on a clean clone of commit 2b1beb7 with an empty build folder and an empty HOME, from 22:08 to 22:26,
17 min 31 s, while the extra DRC run took two jobs beside it. It exited 0, with the 1.5 flow through detailed
placement and its checks, the proof, the early sign-off run, and the function checks of the 1.5 RTL::

    PASS  mutants      2 of 2 items passed, 1043 s
    SIGNOFF PARTIAL galibier_wis_1_5 (not signed off): 5 passed; not run: gatesim, size, ...

Not checked
-----------

* No ``make release`` ran with 1.5, and 1.5 has no release commit.
* Every ``hresetn`` of the testbench lasts about 2.6 hclk cycles. A pulse shorter than a cycle, or a release late in the 8.8 ns that the bus may take, is not simulated, and the 39.2 ns hold
  of the configuration copy rests on the derivation in the plan.
* A bit error two frames before a justification is not tested (one and three are). Three of the six invalid N codes
  are tested, and none of them to LOP. Leaving LOP through AIS and leaving AIS on one NDF are not tested. Payload
  continuity across a justification is judged from B3, not read at ``pcs_rx_data``. B1, B2 and B3 counts during a
  dropout are not checked.
* The capture spread of 0.285 ns leaves 15 ps to the limit of 0.3 ns. The hclk tree hook is a floor, and it did
  nothing on this layout.
