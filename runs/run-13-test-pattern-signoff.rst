Run 13: release 1.1 signed off
==============================

``make release`` ran on a fresh clone of commit 96e51e4 with an empty ``build/``, from 09:38 to 11:32 on a
15-core host. It rebuilt release 1.0 to GDS, ran the 1.0 checks and sign-off run beside the line test pattern ECO on
the 1.0 layout with the ECO's views, its own checks and its own sign-off run, and then both release runs. Every
sign-off run gave SIGNOFF PASS::

    SIGNOFF PASS galibier_wis: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS galibier_wis_test_pattern: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS galibier_wis: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS galibier_wis_test_pattern: 32 passed; not applicable: levels, faults

Excerpts of the ECO's sign-off run::

    PASS  frozen       5 of 5 items passed, 648 s
    PASS  goals        12 of 12 items passed, 0 s
       pass cells_moved | 0 (at most 0)
       pass cells_added | 1823 (at most 2000)
       pass nets_rerouted | 2066 (at most 2400)
    PASS  clocks       19 of 19 items passed, 1764 s
       pass slew/func/typ_1p20V_25C | 105.13 ps (at most 150), u_rx_pattern.word_errors[1]$_DFF_PP0_/CLK; 0 of 14539 pins over
    PASS  electrical   19 of 19 items passed, 505 s
       pass capacitance/func/slow_1p08V_125C | 0 pins over; worst u_rx_fifo.g_macro[0].u_sram.u_macro/B_DOUT[10] 63.69 fF (at most 64)
    PASS  slack        36 of 36 items passed, 526 s
    PASS  lvs          10 of 10 items passed, 1712 s
    PASS  drc          3 of 3 items passed, 2466 s

The 1.0 layout, its views and its figures equal those of runs 11 and 12, and the ECO's GDS is byte for byte that of
the working build of commit e4b3610 (SHA-256 a330c4c3...). The project's own checks passed on both layouts.

What changed since run 12
-------------------------

Run 12's ECO missed the clock slew limit at the typical corner on 7 pins (182.53 ps) and put 66.02 fF on RX FIFO
``B_DOUT[10]`` against the macro's 64 fF. The cause was in the stage's order: the clock leaves of the new flops are
built for the flops' first places, and timing repair then moved flops on its own, up to 700 um (``count[26]`` of
the pattern registers went from (335, 455) to (964, 357) um). ``u_pattern_regs.clock_leaf_2`` then drove 8 flops
spread over 1.4 mm, and the moved flops drew new wires beside ``B_DOUT[10]``.

Commit e4b3610 holds the new flops in place and at their size while repair runs, so that repair buffers their
outputs instead of moving them. Repair-added and sized-up cells are then legalised with the fill taken out within
20 um of them, and the stage lists every new cell that this legalisation moves by more than 20 um. Tried and left
out: repair's own option to skip placement (no effect on the moves), fill taken out within 60 um before repair
(repair still moved flops 265 um), every new cell held (no sizing, setup -0.177 ns), and legalising with the flops
held (40 flop pins without router access).

Figures
-------

==========================================  ======================  ======================  ======================
Figure                                      1.0 (run 13)            1.1, run 12 (393c727)   1.1, run 13 (96e51e4)
==========================================  ======================  ======================  ======================
Sign-off verdict                            PASS                    FAIL (clocks,           PASS
                                                                    electrical)
Setup slack, worst mode and corner          +1.854 ns               +0.715 ns               +0.550 ns (func, slow)
Hold slack, worst mode and corner           +0.103 ns               +0.087 ns               +0.087 ns (shift, fast)
Clock slew at typical, worst pin            55.8 ps                 182.53 ps               105.13 ps
RX FIFO ``B_DOUT[10]`` load, slow           62.56 fF                66.02 fF                63.69 fF (limit 64)
Capture timing, worst hold                  +0.108 ns (fast)        +0.104 ns (fast)        +0.101 ns (fast)
``scan_en``, setup at slow / hold at fast   +26.070 / +40.066 ns    +26.027 / +40.065 ns    +26.019 / +40.064 ns
Loop groups at the ends, worst hold         +0.007 ns               +0.009 ns               +0.008 ns (TX gearbox)
Insertion, worst sink                       2.405 ns                2.472 ns                2.458 ns (shift, rx_clk)
Skew, worst domain                          0.096 ns                0.205 ns                0.200 ns (rx_clk, slow)
Scheduled sinks against the plan            0.095 ns                0.094 ns                0.094 ns (RX FIFO read)
Hold cells                                  0.57% (658 cells)       0.56%                   0.56% (658 cells)
Cells added by the ECO                      -                       1,890                   1,823 (plan: 2,000)
1.0 cells removed, moved, resized           -                       0, 0, 0                 0, 0, 0
Nets routed again (sign-off's count)        -                       2,133                   2,066 (plan: 2,400)
Placed instances beside fill                70,160                  72,050                  71,975
Longest scan chain                          1,097                   1,157                   1,157
Power, workload run                         111.97 mW               110.4 mW                110.35 mW
Static IR drop                              0.073%                  0.099%                  0.103% VDD, 0.075% VSS
Lines and branches covered                  99.3% and 97.5%         99.2% and 97.5%         99.2% and 97.5%
Mutants caught, all and control             86.7% and 100%          86.7% and 100%          86.7% and 100%
==========================================  ======================  ======================  ======================

The ECO's own log counts 1,823 cells: 1,396 of the three units and 104 glue cells from the patched synthesis, 50
clock leaves, 66 reset and scan enable buffers, 78 tap buffers and 129 cells of timing repair. It counts 2,071 nets
routed again: 1,823 new, 243 1.0 nets that gained or lost a pin, and 5 1.0 nets whose wire record changed although
their pins did not (``_031158_``, ``net8808``, ``clknet_leaf_15__000570_``, ``clknet_leaf_266__000576_`` and
``clknet_leaf_369__000576_``). A comparison of their routing in the 1.0 and ECO DEF files shows no shape removed or
moved: each holds one or two more copies of a via patch rectangle that it already had. Sign-off does not count them.

Testbench time
--------------

The 40 s that sign-off allows the four runs together was not met on this host, by either release.

==========================================  ==========  ==========
Bench runs together                         1.0         1.1
==========================================  ==========  ==========
Sign-off run of ``make release``            59.1 s      69.3 s
Release run of ``make release``             60.5 s      69.7 s
``--only bench`` alone on the idle host     47.5 s      55.6 s
Run 12, on an earlier host                  29.7 s      37.9 s
==========================================  ==========  ==========

The 1.0 runs are unchanged since run 11 and take 1.6 times as long alone here as in run 12, so the host is slower;
the two sign-off runs of ``make release`` also share its 15 cores. Alone, the 1.1 runs took 7.1 s (workload),
18.1 s (receive), 14.6 s (resets) and 15.8 s (transmit). The ECO lengthens them by 8.1 s (17%): the patched runs
simulate 2 ms more of receive and 1 ms more of workload, and the patched RTL costs more a cycle. No check was
shortened to fit, and sign-off's bench check passes with the note that over 40 s makes gatesim and mutants slow.

Saturation proofs
-----------------

Commit 8a44f64 adds ``make test-pattern-saturation``, which proves by induction on the patched RTL that the 32-bit
``PATTERN_ERRORS`` counter and the 22-bit sum of the checker lose no count below saturation, stop at their maximum
and keep the increment of the clearing or launching edge. Both proofs pass in under a second, and ``make
test-pattern-saturation-test`` shows each failing on a copy with one of four faults (a wrapping counter, an increment
lost at the clear, a wrapping sum, a dropped carry). They ran in the working build, not in this release run.

Not checked and weaknesses
--------------------------

* The bench time above: 55.6 s alone and 69.3 s in sign-off against 40 s.
* The abstract of 1.1 is not that of 1.0: ``make test-pattern-abstract`` fails on the obstructions of Metal2 to
  Metal5, as in run 12. The pin table and every pin section are equal.
* ``B_DOUT[10]`` of RX FIFO macro 0 is 0.31 fF under the macro's 64 fF at the slow corner.
* The clock leaves of the new flops are built before timing repair. Repair no longer moves those flops, but the
  legalisation after it moved 110 new cells more than 20 um, flops among them (``captured_errors[10]`` of the
  pattern registers by 247 um), and the leaves were not rebuilt for those places. The clock report and sign-off's
  clock checks on the finished layout pass.
* The rtl check of the ECO rests 2 of its 46,263 compare points (``u_rx_pattern.word_errors[4]`` and ``[5]``) on
  20,000 random cycles, not on a proof; the project's equivalence proof of the ECO netlist ended EQUIVALENT.
* Four mutants of the patched design survive (10, 19, 21 and 23), with the reasoning of run 12.
* The ECO stage's guards against a moved 1.0 cell and a changed port net were not seen to fail on a bad input.
  ``make test-pattern-guard-test``, run after this release run on a copy of its 1.0 layout with one register of
  ``u_rx_framer.line_word`` half a site off the grid, fails: the register stayed where it was, since the stage locks
  every 1.0 cell, and the stage stopped at its final placement check, not at the guard.
* As for 1.0: metal density, the inside of the SRAM macros in DRC and LVS, glitch power, and IR drop for any feed
  other than the assumed straps at 100 um.

The kit's extra DRC rules
-------------------------

After the release run, ``signoff run signoff/galibier_wis_test_pattern.extra_drc.toml --only drc`` ran with 4 jobs
on the ECO's GDS of this run (SHA-256 a330c4c3...), from 11:36 to 14:19, alone but for a continuous integration run
and the project's self-tests in its first half hour. All 862 rules of the main and extra rule sets passed with no
marker, and the GDS matched the database::

    PASS  drc          3 of 3 items passed, 9592 s
       pass gds/wires | 0 shapes of the database are missing from the GDS
       pass gds/cells | 0 cells differ between the GDS and the database
       pass deck | ran 862 KLayout rules; markers in build/signoff/extra_drc_test_pattern/drc
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
