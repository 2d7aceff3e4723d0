Run 11: release 1.0
===================

``make release`` ran on a fresh clone of commit 8253081 with an empty ``build/``. The commit adds to run 10 a GDS
merge that writes no time stamps, and sign-off entries that hold the committed pin table and skew schedule to their
rebuilt copies. The layout is the same as in run 10.

The whole sign-off run with ``--record`` came first::

    PASS  rebuilt      9 of 9 items passed
    PASS  bench        11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  goals        9 of 9 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galibier_wis: 30 passed; not applicable: frozen, levels, faults, record

The release run followed, with the release bars, and compared the 19 recorded figures::

    PASS  rebuilt      9 of 9 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS galibier_wis: 31 passed; not applicable: frozen, levels, faults

The build, both sign-off runs and the own checks took 55 minutes on 8 cores.

The recorded figures equal those committed in ``runs/signoff.csv``. The abstract, the six timing models, the pin
table and the skew schedule came out byte for byte equal to ``views/``. The merged GDS had the same checksum as a
merge of the same DEF made outside the build, so it repeats as well.

The project's own checks passed on the same layout, and ``make selftests`` then saw each of them refuse its bad
input. The floorplan, scan shift, four-state, equivalence, clock report, hold area, capture, ``scan_en``,
schedule margin, loop paths, instance count, view check and read latency tests all refused their bad inputs.

==========================================  ================================================
Figure                                      Run 11
==========================================  ================================================
Setup slack, worst mode and corner          +1.854 ns (func, slow)
Hold slack, worst mode and corner           +0.103 ns (fast)
Capture timing, worst hold                  +0.108 ns (fast)
``scan_en``, setup at slow / hold at fast   +26.070 / +40.066 ns
Loop groups at the ends, worst hold         +0.007 ns (TX gearbox, fast)
Timing models against the block             within 2.9 ps per port group, resets explained
Instances beside fill                       70,160
Power, workload run                         112.0 mW (typical corner)
Static IR drop                              0.073% on VDD and VSS
Testbench runs together                     36.0 s
==========================================  ================================================

Not checked
-----------

As in run 10: metal density, the inside of the SRAM macros in DRC and LVS, glitch power, and IR drop for any feed
other than the assumed TopMetal2 straps at 100 um. The extra DRC rules are not part of this run, and their one run is
recorded with run 10.
