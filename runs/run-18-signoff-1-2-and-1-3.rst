Run 18: sign-off runs of 1.2 and 1.3 in the working build
=========================================================

With no ``make release`` able to end within the working session (run 17), the whole sign-off runs of 1.2 and 1.3
ran side by side in the working build from 23:48, at four jobs each, on commit 3c917b0's configurations. The 1.2
layout and GDS are those of runs 15 and 16. A CI dry run of ``.ci/run`` on a clean clone of 3c917b0 with an empty
HOME ran beside them and exited 0 in 15 min 58 s, with the function checks on the 1.3 RTL.

Release 1.2
-----------

The configuration leaves the density rules to the density run (run 16), so its drc runs the kit's main rules alone::

    PASS  drc          3 of 3 items passed, 2901 s
    PASS  lvs          10 of 10 items passed, 1726 s
    PASS  slack        36 of 36 items passed, 983 s
    PASS  mutants      2 of 2 items passed, 4496 s
    SIGNOFF PASS galibier_wis_1_2: 31 passed; not applicable: levels, faults, record

Its figures equal those of run 15: setup +1.901 ns (func, slow), hold +0.081 ns (func, fast), clock slew 54.33 ps,
IR drop 0.090%, 110.59 mW. The testbench took 63 s. This is a run in the working build, not the release run that
the sign-off of 1.2 needs, which has not finished (run 17).

Release 1.3
-----------

::

    PASS  equiv        6 of 6 items passed, 286 s
    PASS  crossings    13 of 13 items passed, 524 s
    PASS  frozen       13 of 13 items passed, 927 s
    FAIL  parasitics   0 of 3 items passed, 1731 s
    PASS  electrical   19 of 19 items passed, 1732 s
    PASS  slack        36 of 36 items passed, 1736 s
    PASS  drc          3 of 3 items passed, 3184 s
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF FAIL galibier_wis_1_3 (not signed off): 30 passed; failed: parasitics; not applicable: levels, faults, record

Every other check passed: cells added, removed, moved and resized 0, nets rerouted 52, the frozen check with the
held layers Metal4 to TopMetal1, the crossings with the held copy under its spare name, LVS and the main DRC rules.
Sign-off gives setup +1.901 ns and hold +0.081 ns, IR drop 0.090% and 110.59 mW, and a clock slew of 66.41 ps. The
testbench took 68 s. The density run of 1.3 was to follow the sign-off run only if that passed, so it did not run.

The parasitics check fails on four nets that gained a new branch: ``_023190_`` (the read data term's new input),
``clknet_leaf_67__000593_`` (the held copy's clock), ``net3459`` (a copy of hresetn) and ``scan_enable_level2_6_net``.
Sign-off's extraction found their wires open or only partly extracted at every corner, while LVS, which extracts the
GDS, found every connection, and the router found no violation. The other 37 nets with a new branch were extracted
whole. The likely cause, not yet confirmed, is where a branch joins its net: extraction follows the database's wire
graph from node to node, and a branch appended to the net's wire that starts on a point of a 1.2 segment that is not
one of its nodes hangs apart from the rest of the graph, though the drawn shapes touch. The timing of the four nets'
sinks then lacks the branches' resistance and part of their capacitance, so the 1.3 slack figures are not sign-off
figures. The ECO stage must join each branch at a node of the 1.2 wire, and the runs must be repeated.
