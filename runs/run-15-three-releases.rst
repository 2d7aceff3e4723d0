Run 15: releases 1.0, 1.1 and 1.2 rebuilt side by side
======================================================

``make signoff`` ran on a fresh clone of commit 9ccf268 with an empty ``build/``, from 17:12 to 18:42 (1 h 30 min)
on a 15-core host. It rebuilt release 1.0 to GDS, then ran the 1.0 views, checks and sign-off run beside the release
1.1 ECO and the release 1.2 base layout, each with its own views, checks and sign-off run at five jobs, and then held
the rebuilt 1.0 and 1.1 GDS to the released ones::

    SIGNOFF PASS galibier_wis: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS galibier_wis_test_pattern: 31 passed; not applicable: levels, faults, record
    SIGNOFF OPEN galibier_wis_1_2 (not signed off): 30 passed; open: drc; not applicable: levels, faults, record
    build/galibier_wis/eco.gds: OK
    build/galibier_wis_test_pattern/eco.gds: OK

The largest process took 10.1 GB. The release bars were not run: 1.0 and 1.1 passed theirs in run 13 with the same
GDS, and that of 1.2 cannot pass with an item open.

Releases 1.0 and 1.1
--------------------

The GDS of both came out byte for byte equal to those of run 13 (SHA-256 931313c0... and a330c4c3..., in
``runs/released_gds.sha256``), and every committed view of both equalled the rebuilt one. Their sign-off figures are
those of run 13, and every project check passed on both layouts.

Release 1.2
-----------

Every project check passed on the 1.2 layout, and the committed 1.2 views (covering abstract, six timing models,
skew schedule, spare table) equalled the rebuilt ones. Excerpts of its sign-off run::

    PASS  frozen       4 of 4 items passed, 939 s
    PASS  slack        36 of 36 items passed
    PASS  clocks       19 of 19 items passed
       pass slew/func/typ_1p20V_25C | 54.328 ps (at most 150); 0 of 14539 pins over
    PASS  electrical   19 of 19 items passed
       pass capacitance/func/slow_1p08V_125C | 0 pins over; worst u_rx_fifo.g_macro[2].u_sram.u_macro/B_DOUT[18] 12.02 fF (at most 64)
       pass fanout/func/slow_1p08V_125C | 0 pins over; worst _043045_/Y 8 (at most 8)
    PASS  lvs          10 of 10 items passed
       pass top/galibier_wis | compared 214551 instances, 74691 nets and 538 ports
    OPEN  drc          3 of 4 items passed, 3494 s
       fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2003.04, 506.52) [open: tool: ...]
    PASS  rtl          7 of 7 items passed
       note: not a full proof: 2 of 46263 compare points rest on 20000 random cycles
    PASS  bench        11 of 11 items passed
       note: the runs took 65 s in all; over 40 s makes gatesim and mutants slow

The kit's density deck in the drc check measured Activ 36.74%, GatPoly 22.42%, Metal1 43.55%, Metal2 41.75%, Metal3
41.28%, Metal4 49.23%, Metal5 41.28%, TopMetal1 35.95% and TopMetal2 0.00%. Only TM2.c failed, and it stands in
``signoff/pending`` as a tool row: TopMetal2 belongs to the chip.

==========================================  ======================  ======================  ======================
Figure                                      1.0 (run 13)            1.1 (run 13)            1.2 (run 15)
==========================================  ======================  ======================  ======================
Sign-off verdict                            PASS                    PASS                    OPEN (drc, TM2.c)
Setup slack, worst mode and corner          +1.854 ns               +0.550 ns               +1.901 ns (func, slow)
Hold slack, worst mode and corner           +0.103 ns               +0.087 ns               +0.081 ns (func, fast)
Clock slew at typical, worst pin            55.8 ps                 105.13 ps               54.33 ps
Worst ``B_DOUT`` load, slow (sign-off)      62.56 fF                63.69 fF                12.02 fF
Capture timing, worst hold                  +0.108 ns (fast)        +0.101 ns (fast)        +0.097 ns (fast)
``scan_en`` latest arrival, slow            11.7 ns                 about 11.7 ns           2.496 ns
Loop groups at the ends, worst hold         +0.007 ns               +0.008 ns               +0.038 ns
Insertion, worst sink                       2.405 ns                2.458 ns                2.337 ns (shift, rx_clk)
Skew, worst domain                          0.096 ns                0.200 ns                0.116 ns (tx_clk, slow)
Scheduled sinks against the plan            0.095 ns                0.094 ns                0.094 ns (TX FIFO read)
Hold cells                                  0.57% (658 cells)       0.56% (658 cells)       0.44% (645 cells)
Placed instances beside fill                70,160                  71,975                  73,926
Utilisation, routed (sign-off)              55.5%                   56.3%                   57.5%
Power, workload run                         111.97 mW               110.35 mW               110.59 mW
Static IR drop                              0.073%                  0.103% VDD              0.090% VDD, 0.080% VSS
Lines and branches covered                  99.3% and 97.5%         99.2% and 97.5%         99.2% and 97.5%
Mutants caught, all and control             86.7% and 100%          86.7% and 100%          86.7% and 100%
Testbench runs in the sign-off run          59.1 s                  69.3 s                  65 s
==========================================  ======================  ======================  ======================

Not checked and weaknesses
--------------------------

* TM2.c, above, and the kit's extra DRC rules on the 1.2 GDS, which were not run.
* The bench time: 65 s in this sign-off run against 40 s, with three sign-off runs sharing the host.
* Sign-off's rtl check of 1.2 rests 2 of 46,263 compare points on random cycles, as for 1.1; the project's
  equivalence proof of the 1.2 netlist is complete.
* The fill is in the GDS only, so the extracted parasitics do not see it.

``make selftests`` ran on the same clone after this run and passed (exit 0), each of its 19 self-tests refusing its
bad input, the three new ones among them::

    released-gds-test: PASS, the changed GDS was refused
    r12-exclusion-test: PASS, every exclusion refused a register outside the spares
    r12-abstract-test: PASS, the 1.0 abstract and the blocked pin were refused

A dry run of ``.ci/run`` on a clean clone of 8388ace, with an empty HOME, passed (exit 0) in 16 min 47 s, while the
self-tests above ran beside it for its first minutes. CI now runs the testbench, coverage and mutants once, on the
1.2 configuration, with the 1.2 flow through detailed placement, its checks, the equivalence proof, the early
sign-off run and the saturation proofs.
