Run 06: macro hold at the ends of the schedule's tolerance
==========================================================

The plan asks that hold and setup pass with every scheduled offset at either end of its ±0.15 ns tolerance. The
schedule margin script moves each macro clock pin group to the ends of its tolerance, in func at the slow and fast
corners on extracted wires, and compares the slack that the move takes away with the slack that is there. On the
routed layout of e9fd7b8 two group corners failed::

    group          corner  offset   early    late in_setup  in_hold out_setup out_hold result
    rx_fifo_write  slow    -0.823   0.283   0.073    4.359    0.061        -        - FAIL hold into the macro
    rx_fifo_write  fast    -0.369   0.256   0.069    5.814    0.049        -        - FAIL hold into the macro

The RX FIFO write pins sat late of their plan, so a further move to the late end would take more hold from the
A_DIN and A_ADDR inputs than they had. Those inputs have over 4 ns of setup slack, so the ECO now puts a delay cell in
front of every macro input whose hold is short of the late move plus 0.02 ns. It placed 41 cells, and the same ECO
pulled the TX FIFO read pins and the rx_clk tree nearer their plan.

=====================  =================  =================
Figure                 Routed (final)     ECO (eco)
=====================  =================  =================
RX write hold, slow    0.061 ns (FAIL)    0.236 ns
RX write hold, fast    0.049 ns (FAIL)    0.132 ns
Worst hold, any mode   0.081 ns           0.079 ns
Capture means spread   0.198 ns           0.125 ns
Hold cells             0.53%              0.57%
=====================  =================  =================

The ECO's layout is the one that is signed off and handed over. Setup of the paths into and out of the macros was not
short at either end of the tolerance on either layout.
