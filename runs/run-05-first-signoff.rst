Run 05: first whole sign-off
============================

The first whole sign-off ran on the routed layout of commit 540503e (layout stages built from 4a73a0d, with data port
buffers), in both modes at the slow, typical and fast corners. Every layout, timing and deck check passed. Four
checks failed.

::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    FAIL  sdc          22 of 24 items passed
            fail input_delay/func: scan_in[0], ... : [1, 1] ns against the mean clock arrival (min at most 0, max at least 1)
    FAIL  gatesim      4 of 8 items passed
            fail synth/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL: M1 is 255 with 100 B2 errors in every frame
            fail synth/test=receive: ... R8: far-end REI-L total differs from the B2 errors
    FAIL  mutants      0 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
            fail control: 65 % (at least 70), 13 of 20 caught
    ERROR record       runs/signoff.csv has no row for galibier_wis
    SIGNOFF FAIL galibier_wis (not signed off): 26 passed; failed: mutants, gatesim, sdc, record

=====================================  =====================
Figure                                 Run 05
=====================================  =====================
Setup slack, worst mode and corner     +2.003 ns (func, slow)
Hold slack, worst mode and corner      +0.081 ns (shift, fast)
Synthesized cells                      55,492
Placed cells                           69,797
Utilisation                            55.4%
Power, workload run                    112.0 mW
Static IR drop                         0.08% (0.96 mV)
Router and DRC violations              0 and 0
Lines and branches covered             99.3% and 96.8%
=====================================  =====================

The scan ports in func had one delay for both minimum and maximum, and the sign-off wants the minimum at most 0, so
the constraints now give -min 0.0. The gate-level failures are deterministic on both netlists while the RTL passes,
so they point at a difference that the RTL simulation hides, on the path of the REI counts from the receiver to M1.
The mutant survivors are listed in the mutant report and are answered by sharper bench checks. The record file is
written by the next run with --record.

The IR drop is small because the feed points sit on every TopMetal1 strap at a 100 um pitch, as the integration notes
assume. The figure holds only for that feed pattern.
