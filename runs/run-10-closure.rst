Run 10: closure under the frozen outline
========================================

The limits now hold the outline frozen with the RTL as a goal of at most 4,058,320 um2, and give tx_clk the period
7.2337 ns, no longer than the exact 7.233796 ns of 138.24 MHz. A review of the layout signed off in run 09 found six
faults, L1 to L6 in the Galibier-WIS design review. None of them moved the layout. They added checks, a testbench
check, a picture and figures to the documents.

* ``scan_en`` was held by case analysis in both modes and so timed nowhere. The capture timing check now releases it
  after the capture checks and times it as a scan_clk input to the 14,313 scan flops and 13 clock gates that it
  reaches, with the tester's window of one scan_clk period before and after each capture edge.
* The capture check loaded both corners in one session. The reference pin that the port budgets count from was then
  picked across both, which moved the fast hold of the ``line_tx_data`` outputs by 29 ps. The check now times each
  corner in a session of its own, as sign-off does.
* The transmit run asserts rx_rst_n while LOS and LOF are set and checks that the first receiver status after the
  release shows them clear. A copy of the RTL whose rx_rst_n leaves LOF set failed it
  (``LOF clear after rx_rst_n: register 084 stayed 00000c62 for 1.5 frames``), and passed the testbench of run 09.
* ``make loop-paths`` times both loops, ``make tx-read-latency`` holds the TX FIFO read latency with an assertion,
  ``make view-check`` compares every timing model with the block, and ``make unit-sizes`` and
  ``make instance-count`` give the planned size by unit and the layout's instances by step.

``make release`` ran on a fresh clone of commit b768a8f with an empty ``build/``. Its ``make signoff`` rebuilt every
stage, the views and the project's own checks, then ran the whole sign-off with ``--record``::

    PASS  bench        11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS galibier_wis: 30 passed; not applicable: frozen, levels, faults, record

The figures recorded in ``runs/signoff.csv`` did not change, and the abstract, the six timing models and the two
tables came out byte for byte equal to those in ``views/``.
``make release`` then ran the sign-off again with ``--release``. It gave ``SIGNOFF PASS galibier_wis: 31 passed``,
with the record check comparing all 19 figures to ``runs/signoff.csv``. The build and both sign-off runs took 54 minutes
on 8 cores.

===========================================  ==========================  ==========================
Figure                                       Run 09                      Run 10
===========================================  ==========================  ==========================
Setup slack, worst mode and corner           +1.854 ns                   +1.854 ns
Hold slack, worst mode and corner            +0.103 ns                   +0.103 ns
Die area                                     4,058,319 um2, not judged   4,058,319 um2, goal passes
Capture timing, worst hold at fast           +0.079 ns, both corners     +0.108 ns, one corner
``scan_en``, setup at slow / hold at fast    not timed                   +26.070 / +40.066 ns
Loop groups at the ends, worst hold (fast)   not timed                   +0.007 ns (TX gearbox)
Timing models against the block              not compared                within 2.9 ps per group
Testbench runs together                      39.1 s                      39.1 s
===========================================  ==========================  ==========================

The project's own checks all passed: the floorplan and scan check, the clock report, the hold cell area, the capture
and ``scan_en`` timing, the schedule margin, the loop paths, the instance count, the view check, the scan shift
through all 16 chains, the four-state simulation, the equivalence proof of the ECO's netlist and the TX FIFO read
latency. ``make selftests`` then ran on the same build, and every check refused its bad input.

The kit's extra DRC rules ran from ``signoff/galibier_wis.extra_drc.toml`` on the same GDS (built from commit
c6ac7e2, equal to this run's apart from the time stamps that the merge then wrote). All 862 rules of the main and extra rule sets passed with no
marker, in 85 minutes on 4 cores, and the GDS matched the database in every shape and cell::

    PASS  drc          3 of 3 items passed, 5131 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Not checked
-----------

Metal density was not checked, and the SRAM macros are black boxes in DRC and LVS. The IR drop holds only for the
feed points at a 100 um pitch that the integration notes assume, and glitch power is left out of the power figure.
The loop groups were moved to the ends of their tolerance as whole groups. A split of one group's registers to
opposite ends was not timed, and it would fail hold on the group's own scan connections at fast.
