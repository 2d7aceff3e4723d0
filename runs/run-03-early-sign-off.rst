Run 03: early sign-off on the placed layout
===========================================

The early sign-off run on the placed DEF of run 02 failed two groups. Four crossing exceptions
had only a label above them, which is too short to count as a reason, and the four exceptions
between pcs_clk and hclk matched no path, because those two domains share no crossing::

    fail reasons: 4 of 18 exceptions have no reason ... constraints/galibier_wis.func.sdc:123
    fail paths: 4 of 18 exceptions match no path in any mode ... constraints/galibier_wis.func.sdc:135

Each exception now has a sentence of its own, and the pcs_clk to hclk bounds were removed. The
functional constraints changed, so the flow ran again from synthesis on the current RTL.

===========  ==========  ==========
Group        Run 02      Run 03
===========  ==========  ==========
lock         PASS        PASS
constrained  PASS        PASS
exceptions   FAIL        PASS
sdc          FAIL        FAIL
===========  ==========  ==========

The sdc group still fails, because the sign-off limits give no budget for hresetn, for the scan
ports in func and for the functional ports in shift, while the constraints time all of them. The
constraints cannot drop those delays, since 822 endpoints are left unconstrained in shift without
them. The port entries belong in the sign-off configuration.
