Run 16: density run, extra DRC rules and the fill estimate of release 1.2
=========================================================================

Run 15 left release 1.2 open on one density rule, TM2.c, which the block can never pass because TopMetal2 is the
chip's layer. From commit fd1baa4 the 1.2 sign-off configuration leaves the kit's density rules out, as those of 1.0
and 1.1 do, and a configuration of its own, ``signoff/galibier_wis_1_2.density.toml``, runs them on the same filled
GDS. This run made the three checks that the 1.2 release still lacked, in the working build, on the 1.2 layout that
``make r12-eco`` left unchanged from run 15's commit. The filled GDS was drawn again by ``release_1_2/metal_fill.py``
before the runs (SHA-256 73857d0a...).

Density run
-----------

``make r12-density`` ran ``signoff run signoff/galibier_wis_1_2.density.toml --only drc`` with four jobs, 19:49 to
20:23::

    OPEN  drc          3 of 4 items passed, 2036 s
       pass deck | ran 590 KLayout rules, density; markers in build/signoff/density_1_2/drc
       open rule/TM2.c | 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2003.04, 506.52)

The density deck ran its 37 rules (the minimum and maximum of each layer, the 800 um window rules AFil.g2, AFil.g3
and MFil.h and MFil.k of Metal1 to Metal5, and the slot rules). All passed but TM2.c, which is the one row of this
configuration in ``signoff/pending``. The densities that the deck reported:

=========  ========  ================
Layer      Density   Kit's range
=========  ========  ================
Activ      36.74%    35% to 55%
GatPoly    22.42%    at least 15%
Metal1     43.55%    35% to 60%
Metal2     41.75%    35% to 60%
Metal3     41.28%    35% to 60%
Metal4     49.23%    35% to 60%
Metal5     41.28%    35% to 60%
TopMetal1  35.95%    25% to 70%
TopMetal2  0.00%     25% to 70%
=========  ========  ================

The fill script's own 800 um windows ranged from 36.0% (Metal3) to 53.4% (Metal4) on the metals and from 35.7% to
37.2% on Activ.

Fill estimate
-------------

The fill is in the GDS alone, so the extracted parasitics do not see it. ``make r12-fill-estimate`` bounds its effect
on timing. It treats the fill as grounded metal and derives two factors for each filled layer from the kit's own
extraction patterns (the rules that sign-off extracts with):

* Ground capacitance. A wire side meets fill with the chance that the fill takes of its layer's free area, *p* =
  (density after − density before) / (1 − density before). There the fill stands at its clearance (0.5 um on
  Metal1 to Metal5, 3.5 um on TopMetal1), and the wire gains the pattern's capacitance at that spacing less that of
  a lone wire. A wire also meets fill below and above with the chance *p* of the layer below and above, and gains
  the difference between the patterns over and under a plane and the pattern over the substrate, with both planes
  taken together where both occur. Each gain is divided by a lone wire's ground capacitance. A real wire already
  has neighbours, so the factor is an upper bound.
* Coupling between signal wires at the least spacing. Fill stands only where a wire has room, so it can only screen
  it from above and below, which the patterns give as a factor of 0.936 to 1.009. A factor below 1 is taken as 1.

================  ===========  ======  ========
Layer             Fill share   Ground  Coupling
================  ===========  ======  ========
Metal1            21.9%        1.254   1.000
Metal2            32.9%        1.500   1.000
Metal3            29.4%        1.581   1.000
Metal4            41.1%        1.672   1.000
Metal5            32.9%        1.548   1.009
TopMetal1         28.5%        1.803   1.000
================  ===========  ======  ========

The routed database was extracted twice, with the kit's rules and with the scaled rules, the capacitance spread
to the slow (×1.12) and fast (×0.88) corners as sign-off spreads it, and each mode timed at each corner in a session
of its own with the project's constraints. The worst slack over every path group, without and with fill:

======  ======  ======  ============  =========  =======
Mode    Corner  Check   Without fill  With fill  Change
======  ======  ======  ============  =========  =======
func    slow    setup   +1.859        +1.162     −0.697
func    slow    hold    +0.290        +0.292     +0.002
func    fast    setup   +3.170        +3.154     −0.016
func    fast    hold    +0.095        +0.099     +0.004
shift   slow    setup   +24.487       +23.359    −1.128
shift   slow    hold    +0.290        +0.280     −0.010
shift   fast    setup   +27.306       +27.028    −0.278
shift   fast    hold    +0.094        +0.051     −0.043
======  ======  ======  ============  =========  =======

Without fill the project's timing comes within 0.04 ns of sign-off's (run 15: setup +1.901 ns at the same RX
FIFO read path, hold +0.081 ns). The project's constraints leave out sign-off's port budgets, so the worst hold in
shift sits at an output port here. Each check's largest change, taken against run 15's worst sign-off figure, gives
an estimated setup slack of +1.901 − 0.697 = +1.204 ns and hold slack of +0.081 − 0.043 = +0.038 ns with fill. Both
stay positive, so the fill was left as it is. These are estimates, not sign-off figures. ``make r12-fill-estimate-test`` shows the
estimate refusing a fill log without Metal3 and a negative slack with fill.

Extra DRC rules
---------------

``signoff run signoff/galibier_wis_1_2.extra_drc.toml --only drc`` ran with eight jobs on the same GDS from 19:43.
It ended at 22:16 after 2 h 34 min, with a peak of 5.1 GB::

    PASS  drc          3 of 3 items passed, 9208 s
       pass deck | ran 862 KLayout rules; markers in build/signoff/extra_drc_1_2/drc

All 862 rules passed with no marker, the width and space rules of the fill's shapes included, as on the 1.0 and 1.1
GDS. The macros were black boxes. The run shared the host with the density run, the fill estimate and, from 20:30,
two release runs, so its time says little about the rules' own cost.

What failed or was not checked
------------------------------

The density run and the extra rules judged the working build's GDS, not one built from a clean checkout. The clean
checkouts of runs 17 and 18 built a GDS with the same SHA-256. The fill estimate treats the fill as grounded and uses a
lone wire as the reference of each factor, so it overstates the effect. It leaves out the Activ and GatPoly fill
under Metal1 and the chip's TopMetal2 over the block.
