Run 27: release 1.5 with justifications taken after a new pointer, laid out again and signed off
================================================================================================

The 1.5 pointer interpreter held off an increment or decrement for three frames after a pointer taken from three
identical values, because ``steady_count`` restarted on ``accept_new`` as on an NDF, an increment or a decrement. A
transmitter may justify from the fourth frame after its NDF, so when the NDF frame is lost to a line error, or the
pointer is taken at start-up, after ``rx_rst_n`` or on leaving LOP, a legal justification one to three frames later
was read as a new value, and the payload was written one pointer step off until three identical values of the new
pointer came. ``release_1_5/rtl.patch`` now restarts ``steady_count`` only on an NDF taken, an increment or a
decrement (commit 71f325c). The change reaches the pointer interpreter's classification logic, which synthesis spreads
over many cells, so 1.5 was laid out again from its RTL by its own flow rather than changed in metal.

Test before and after the mend
------------------------------

``test=receiver_defects`` gained three parts (commit baeb033): a decrement one frame after 522 is taken following
``rx_rst_n``, an increment one frame after 459 is taken following an NDF whose value has bit 9 in error (read as 971,
an invalid pointer), and an increment three frames after 720 is taken on leaving LOP. Each justification must count,
move ``RX_PATH`` and leave B3 clean. No run was added. On the 1.5 RTL of commit 6d23d14, before the mend, each part
failed::

    BENCH FAIL: ... pointer at start-up: POINTER_DECREMENTS up by 0, pointer 522 and DEFECT_RAW 00000840 at the status of a decrement 1 frame after pointer 522 was taken from three identical values, expected up by 1 and NORM at 521 ...
    BENCH FAIL: ... pointer at start-up: 5 B3 errors from the frame after pointer 522 was taken to the frame after a decrement to 521, expected none with the SPE followed
    BENCH FAIL: ... lost NDF: POINTER_INCREMENTS up by 0, pointer 459 and DEFECT_RAW 00000800 at the status of an increment 1 frame after pointer 459 was taken from three identical values, expected up by 1 and NORM at 460 ...
    BENCH FAIL: ... lost NDF: 4 B3 errors from the frame after pointer 459 was taken to the frame after an increment to 460, expected none with the SPE followed
    BENCH FAIL: ... pointer after LOP: POINTER_INCREMENTS up by 0, pointer 720 and DEFECT_RAW 00000800 at the status of an increment 3 frames after pointer 720 was taken from three identical values, expected up by 1 and NORM at 721 ...
    BENCH FAIL: ... pointer after LOP: 8 B3 errors from the frame after pointer 720 was taken to the frame after an increment to 721, expected none with the SPE followed
    BENCH FAIL: 6 errors in receiver_defects

On the mended RTL the run passed, with "decrement to 521 taken, no B3 errors", "increment to 460 taken, no B3 errors"
and "increment to 721 taken, no B3 errors" in its log, and ``make r15-bench`` passed all twelve runs (242 s summed).
``make r15-tests-on-1-4`` still fails on the 1.4 RTL, as it must. The run's watchdog went from 12,000 to 13,500 us for
its 12 more frames.

Layout
------

``make r15-eco`` laid out the mended RTL from 01:08 to 01:13 at commit 71f325c, eight threads, with the 1.5 settings and
hooks unchanged. Synthesis gave 57,074 cells, 14,560 of them registers. The hclk tree came out at a placed mean of 2.257
ns at slow, within half of the smallest delay step (0.114 ns) of the hook's 2.3 ns, so the hook added no cell. Routing
reported 0 wiring faults and no antenna violation, after 26 diodes and 224 jumpers. ``make r15-checks`` passed from
01:25 to 01:32::

    capture slow domain means within 0.211 ns (at most 0.3) pass
    clock report: PASS
    hold area: 631 cells, 8557 um2 of 1523196 um2 standard-cell area, 0.56%
    loop paths: tx_gearbox    fast early end -0.15 ns: setup 5.151 hold 0.044 ns pass
    view check: PASS, 105 group figures, 3 of them explained, the rest within 10 ps, and no hold figure optimistic
    scan shift: PASS, 16 chains
    equivalence: PASS
    spare reach: 71103 standard cells, largest distance to a whole cluster 139.6 um at (135.6, 856.2), limit 150 um

========================================  ===========================  ===========================
Figure                                    Run 26 (2b1beb7)             Run 27 (71f325c)
========================================  ===========================  ===========================
Instances                                 74,495                       74,069
Hold buffers and delay cells              1,116 (0.71%)                631 (0.56%)
Capture spread, slow                      0.285 ns                     0.211 ns
Spare reach                               138.7 um                     139.6 um
Loop groups, worst hold                   +0.010 ns (TX gearbox)       +0.044 ns (TX gearbox)
========================================  ===========================  ===========================

Whole sign-off run
------------------

``make r15-signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran from 01:49 to 02:50 at commit 6bdaf24, 60.2 min, with a
peak of 19.01 GiB for the whole process tree, beside the density run and the extra DRC run. It wrote the 1.5 rows of
``runs/signoff.csv``. A first start a minute earlier had stopped at ``rebuilt``, since the committed 1.5 views were
still those of run 26; ``make r15-views-commit`` copied the new ones before the run that counts::

    PASS  bench        19 of 19 items passed, 1583 s
            note: the runs took 97 s in all; over 40 s makes gatesim and mutants slow
    PASS  ir           2 of 2 items passed, 2778 s
    PASS  drc          3 of 3 items passed, 3145 s
    PASS  mutants      2 of 2 items passed, 3587 s
    SIGNOFF PASS galibier_wis_1_5: 31 passed; not applicable: levels, faults, record

==========================================  ===============================  ===============================
Figure                                      Run 26 (2b1beb7)                 Run 27 (6bdaf24)
==========================================  ===============================  ===============================
Setup                                       +1.903 ns (func, slow)           +1.850 ns (func, slow)
Hold                                        +0.045 ns (shift, fast)          +0.096 ns (func and shift, fast)
IR drop, VDD and VSS                        0.076% and 0.070%                0.097% and 0.082%
Power, ``test=workload``                    110.4 mW                         110.7 mW
Parasitics, loaded nets partial             0 of 72,707                      0 of 72,304
Routing                                     0 violations, opens and shorts   0 violations, opens and shorts
Cells from synthesis                        57,032                           57,066
Coverage, lines and branches                99.374% and 98.052%              99.374% and 98.052%
Mutants, all and control                    26 of 30 and 20 of 20            26 of 30 and 20 of 20
Bench runs in sign-off                      85 s                             97 s
==========================================  ===============================  ===============================

The setup path runs from the read data of a TX FIFO macro (``B_DOUT``) to ``u_tx_fifo.captured_data``, and the hold
path is ``u_rx_b2.accumulator`` to ``u_rx_b2.result`` at the fast corner in both modes. The four surviving mutants are
survivors 10, 20, 22 and 24, as in run 26.

Density, fill estimate and extra DRC
------------------------------------

The density run (01:36 to 02:04, four jobs) left TM2.c open alone, the chip's layer::

    OPEN  drc          3 of 4 items passed, 1650 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

The fill reaches 41.4% to 48.6% on Metal1 to Metal5, 35.9% on TopMetal1 and 36.74% on Activ, with GatPoly at 22.40%.
The filled GDS has the SHA-256 ``59ab102038b6d483235a092f17210546d835963eca0399593a0e3674937fb8dc``.

``make r15-fill-estimate`` gives, as an estimate only::

    fill estimate: func   slow   setup      +1.827     +1.446   -0.381
    fill estimate: shift  fast   hold       +0.066     +0.087   +0.021

The kit's extra DRC rules ran on the new filled GDS from 01:25 to 03:34, 128.9 min with a peak of 14.92 GiB, beside
every other run of this record, with
``signoff run signoff/galibier_wis_1_5.extra_drc.toml --only drc --out build/signoff/extra_drc_1_5``. They found no
marker in 862 rules. The verdict line reads SIGNOFF PARTIAL because ``--only drc`` leaves every other check out::

    PASS  drc          3 of 3 items passed, 7728 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

CI
--

``.ci/run`` ran on a clean clone of commit cba5bb3 with an empty build folder and an empty HOME, from 02:53 to 03:11,
17 min 50 s, with the extra DRC run beside it. It exited 0, with the 1.5 flow through detailed placement and its
checks, the proof, the early sign-off run, and the function checks of the 1.5 RTL::

    PASS  mutants      2 of 2 items passed, 1062 s
    SIGNOFF PARTIAL galibier_wis_1_5 (not signed off): 5 passed; not run: gatesim, size, ...

Not checked
-----------

* No ``make release`` ran with 1.5, and 1.5 has no release commit.
* A justification after a pointer taken from three identical values is tested one frame after a lost NDF, one frame
  after ``rx_rst_n`` and three frames after LOP entered by NDFs, at bit offset 14 with 36 framer offsets. Two frames
  after the pointer, three frames after a lost NDF and LOP entered by invalid pointers are not tested.
* The resets of the held-configuration check meet the handshake with its request pending, taken or ending, and never
  idle just before a launch. This was so before this run too.
* The testbench runs took 97 s in sign-off, against the 40 s of the specification.
* The earlier open items of 1.5 stand as listed in the release notes.
