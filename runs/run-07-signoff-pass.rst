Run 07: whole sign-off from a clean checkout
============================================

``make signoff`` ran on a fresh clone of commit ed9bea5 with an empty ``build/``. It synthesised the RTL, built every
layout stage through the ECO, wrote the views, ran the project's own checks on the ECO's layout and then the whole
sign-off run with ``--record``. The run took 27 minutes on 8 cores. The layout, the abstract, the six timing models and
the two tables came out byte for byte equal to those committed in ``views/``, so the build repeats exactly.

The sign-off command passed every check in both modes at the slow, typical and fast corners::

    PASS  slack        36 of 36 items passed
    PASS  sdc          24 of 24 items passed
    PASS  crossings    11 of 11 items passed
    PASS  gatesim      8 of 8 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galibier_wis: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks passed on the same layout: the floorplan and scan check, the clock report, the hold cell
area, the capture timing, the schedule margin, the scan shift through all 16 chains, the four-state simulation and
the equivalence proof of the ECO's netlist.

=====================================  ===========================================
Figure                                 Run 07
=====================================  ===========================================
Setup slack, worst mode and corner     +1.854 ns (func, slow, TX FIFO read data)
Hold slack, worst mode and corner      +0.103 ns (func and shift, fast)
Cells, buffers and ties aside          50,044 (synthesised netlist 55,492)
Standard-cell area                     1,438,627 um2
Power, workload run                    112.0 mW (typical corner)
Static IR drop                         0.073% on VDD, 0.073% on VSS
Router and DRC violations              0 and 0
Lines and branches covered             99.3% and 97.3%
Mutants caught                         26 of 30 and 17 of 20 (control)
Largest insertion delay                2.405 ns (shift, slow, pcs_clk)
Skew among unscheduled sinks           0.096 ns (tx_clk, slow)
Scheduled offset, furthest from plan   0.095 ns (rx_fifo_read, fast)
Hold cells                             0.57% of standard-cell area
Capture timing, worst hold             +0.079 ns (fast)
=====================================  ===========================================

Seven mutants survived: 6, 15, 17, 19, 92, 103 and 107 of the draw. The mutation check passes, but each survivor
still calls for a sharper testbench check.

Not checked
-----------

The kit's extra DRC rules were not run, since the configuration leaves them off for a design of over 10,000 cells,
and metal density was not checked at this level. The SRAM macros are black boxes in DRC and LVS. The IR drop holds
only for the feed points at a 100 um pitch on the TopMetal1 straps that the integration notes assume. Power comes
from a run without cell delays, so glitch power is left out.
