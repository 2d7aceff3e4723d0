Run 24: release 1.4 signed off in the working build
===================================================

This run rebuilt the 1.2 layout and the 1.3 and 1.4 ECOs in an empty working build, ran ``make r14-checks``, and gave
1.4 its whole sign-off run with ``--record``. The first whole run missed the mutation limit by one mutant. A new
testbench run, ``test=trace_gap``, catches it, and the second whole run gave SIGNOFF PASS. The 1.4 density run and
fill estimate ran beside the first. The rebuilt filled GDS are byte for byte those of run 22 (1.4
``9c4de4ca2b70dd9015851bbb583c815c8b5cfcb280dd72566c70433390bcf862``, 1.3 the released
``4e571697711ddbe52be3a3b5560602cd811dc6cbd7e4baf4d3bb87e6945e28ae``).

Project checks
--------------

``make r14-checks`` passed from 19:29 to 19:41 at commit fa014b9, with the proof of the 1.4 RTL against the routed
1.4 netlist::

    equivalence: eqcheck exit 0 after 239 s
    equivalence: PASS
    gds compare: PASS, only the changed masks differ
    eco joins: PASS, every net with a wire joins its pins at nodes

First whole run: one mutant short
---------------------------------

The first run (19:41 to 20:26, seven jobs, at fa014b9) passed every check but one::

    FAIL  mutants      1 of 2 items passed, 2716 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 21 (all): .../rx_overhead.sv:101: u_rx_overhead.j1_valid stuck at 1
    SIGNOFF FAIL galibier_wis_1_4 (not signed off): 30 passed; failed: mutants

Survivors 10, 20, 22 and 24 are the four that no check written from the specification can catch (run 08). The
fifth holds ``j1_valid`` high, so every status marks its J1 byte as new. In 1.0 to 1.3 the status follows the
framer's frame, and a status without a new J1 byte comes only out of frame, where no run follows the trace. In 1.4
the launch runs free of the frame, and the mutant adds the previous J1 byte to the trace message whenever a status
interval holds no J1 byte.

``test=trace_gap`` (commit e5e7056) restarts the launch count with a short ``rx_rst_n``, sends frames at pointer 536
so that J1 arrives 112 words before each launch, and starts a 16-byte J1 message. Six positive justifications then
walk J1 to 16 words after the launch, so that exactly one status carries no J1 byte. ``RX_J1_ACCEPTED`` must read 0
just before the status with the last byte of the third message and hold the message at that status, and the run
ends with 6 increments taken in frame and in NORM. It simulates 51 frames. A scratch copy of the RTL with
``j1_valid`` held at 1 failed it::

    BENCH FAIL: 6379014693 J1 gap: RX_J1_ACCEPTED after three whole messages: register 070 reads 00000000, expected c0414243

It fails on the 1.3 RTL too, where every status carries one J1 byte and the message is accepted at the 1.3 frame
tick, before the check placed against the 1.4 launch. ``make r14-tests-on-1-3`` passed with it in the list::

    trace_gap: fail on 1.3, expected fail
        BENCH FAIL: 6377382693 J1 gap: RX_J1_ACCEPTED c0414243 before the status with the last byte of the third message
    r14-tests-on-1-3: PASS, 6 new runs fail on 1.3 and transmit_reset passes

While the run was written, a new pointer that moves J1 later was found to put two J1 bytes between two launches,
because the receiver takes J1 at the old and the new place in that frame. The status then carries only the later
byte. The Galibier-WIS interface, Receiver transfer cadence, now states both cases. No run tests the case of two
bytes.

Second whole run: SIGNOFF PASS
------------------------------

The second run (20:44 to 21:33, seven jobs, at commit f7983c9, with the CI dry run beside it)::

    PASS  parasitics   3 of 3 items passed, 553 s
    PASS  slack        36 of 36 items passed, 568 s
    PASS  bench        18 of 18 items passed, 1206 s
    PASS  lvs          10 of 10 items passed, 1837 s
    PASS  drc          3 of 3 items passed, 2129 s
    PASS  ir           2 of 2 items passed, 2500 s
    PASS  mutants      2 of 2 items passed, 2927 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS galibier_wis_1_4: 31 passed; not applicable: levels, faults, record

Each of the 72,223 loaded nets has whole parasitics at all three corners. The run wrote the 17 figures of 1.4 to
``runs/signoff.csv``.

=========================================  ============================================================
Figure                                     Release 1.4, run 24
=========================================  ============================================================
Setup slack                                +1.901 ns (func, slow, TX FIFO read data)
Hold slack                                 +0.081 ns (func, fast)
Clock slew                                 80.90 ps at typical (limit 150), at a spare flop of the count
Port skew                                  at most 0.107 ns (scan_clk, slow)
Static IR drop                             0.090% on VDD, 0.080% on VSS
Power                                      111.0 mW (test=workload, typical)
``B_DOUT`` load                            12.02 fF (limit 64)
ECO goals                                  cells added, removed, moved, resized 0; nets rerouted 131
Testbench                                  60 s for the eleven runs, with the CI dry run beside it
Lines and branches                         99.157% and 97.766%
Mutants                                    26 of 30 and 20 of 20 control (survivors 10, 20, 22, 24)
=========================================  ============================================================

The project's reports on the same layout (``make r14-checks``) give an insertion delay of at most 2.338 ns (shift,
slow, rx_clk), skew among unscheduled sinks of at most 0.116 ns (tx_clk, slow), scheduled sinks within 0.095 ns of
their plan (TX FIFO read, slow), loop groups with hold of at least +0.039 ns (TX gearbox, fast), capture hold of
+0.097 ns (fast), ``scan_en`` setup of +34.842 ns (slow) and 645 hold cells (0.44% of cell area). Sign-off's rtl
check rests the same 3 of 46,320 compare points on 20,000 random cycles as for 1.3.

The testbench took 60 s here, 54 s in the first run and 75 s alone on the idle host afterwards
(``--only lock,design,bench`` at four jobs, of which ``test=trace_gap`` 8.3 s), against 35.7 s in run 23. The same
runs vary this much between sessions on this host, and the 40 s of the specification is missed again.

Density and fill
----------------

The 1.4 density configuration ran the kit's density rules on the 1.4 filled GDS (19:33 to 20:10, two jobs,
8.27 GiB)::

    OPEN  drc          3 of 4 items passed, 2210 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2003.04, 506.52) in galibier_wis [open: TopMetal2 is the chip's layer ...]

Every density rule but TM2.c passed, the 800 um windows included. The verdict line reads SIGNOFF PARTIAL because
``--only drc`` leaves the other checks out.

``make r14-fill-estimate ESTIMATE_THREADS=1`` scaled the extraction rules by the 1.4 fill. It is an estimate, since
the fill stands in the GDS alone:

======  ======  =====  ============  =========  =======
Mode    Corner  Side   Without fill  With fill  Change
======  ======  =====  ============  =========  =======
func    slow    setup  +1.859        +0.539     −1.320
func    fast    hold   +0.095        +0.099     +0.004
shift   slow    setup  +24.487       +23.358    −1.129
shift   fast    hold   +0.094        +0.051     −0.043
======  ======  =====  ============  =========  =======

With the fill the worst setup path ends at ``spare_91_flop0/D``, a flop of the launch count, whose inputs come over
the ECO's long Metal2 and Metal3 branches. In 1.3 the fill took 0.696 ns from the worst setup path. Both sides stay
positive.

Memory
------

``scripts/peak_memory.py`` sampled each run's whole process tree every 2 s:

============================================  =====  ==========  ==========
Run                                           Jobs   Tree peak   Duration
============================================  =====  ==========  ==========
1.4 whole run, first (with the density run)   7      17.84 GiB   45.7 min
1.4 whole run, second (with the CI dry run)   7      20.38 GiB   49.2 min
1.4 density                                   2      8.27 GiB    36.9 min
============================================  =====  ==========  ==========

CI dry run
----------

``.ci/run`` on a clean clone of f7983c9 with an empty HOME, with ``make ci`` now running the 1.4 bench, coverage and
mutants, exited 0 in 17 min 30 s at low priority beside the second whole run. Its mutation check caught 26 of 30. On the
otherwise idle host a dry run of a8e88fa took 20 min 30 s, because the mutants ran on at eight jobs for 16 minutes
after the layout part had ended. With twelve jobs for the function checks (ac9c55d) the dry run took 11 min 41 s::

    PASS  bench        18 of 18 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  mutants      2 of 2 items passed, 697 s

What was not run or checked
---------------------------

* ``make release`` has not run with 1.4. The release bars of 1.4 and the release commit are open.
* No run puts two J1 bytes between two launches, and the report's latency and in-flight report are not checked
  cycle by cycle (run 23).
