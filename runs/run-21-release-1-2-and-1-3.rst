Run 21: release of 1.2 and 1.3
==============================

``make release`` ran on a clean clone of commit 034ec5c, with an empty build folder (a link to a folder under
``/var/cache``) and the host otherwise idle, from 03:24:50 to 06:00:54 (2 h 36 min). It rebuilt the four layouts with
every project check, then ran the release bars of each configuration once, against the figures that runs 13, 18 and
20 had recorded in ``runs/signoff.csv``, and the density runs of 1.2 and 1.3, two sign-off runs at a time at five
jobs each.

Layouts and project checks
--------------------------

``make layouts`` took 21 minutes (03:24:50 to 03:46). It rebuilt 1.0 to GDS, the 1.1 ECO, 1.2 and the 1.3 ECO, and
ran the project's checks on each, the 1.3 joins, GDS comparison and ECO guards included. The two fill estimates gave
the figures of runs 16 and 20, and ``make r13-equiv`` proved the 1.3 RTL with bit 8 held at 0 equal to the routed 1.2
netlist and refused the copy with bit 8 free. ``make released-gds`` found the rebuilt 1.0 and 1.1 GDS equal to the
released ones::

    build/galibier_wis/eco.gds: OK
    build/galibier_wis_test_pattern/eco.gds: OK

The filled GDS of 1.2 and 1.3 came out byte for byte equal to those of the working build that runs 16, 18 and 20
judged:

=======  ====================================================================  ================
Release  SHA-256 of ``filled.gds``                                             Also in
=======  ====================================================================  ================
1.2      ``73857d0a610fc67ed3543851d6cf28762124c445dcf9b563efb747e19a7e4b3f``  runs 16 and 18
1.3      ``4e571697711ddbe52be3a3b5560602cd811dc6cbd7e4baf4d3bb87e6945e28ae``  run 20
=======  ====================================================================  ================

Release bars and density runs
-----------------------------

=========================  ===============  ===============  ======================================================
Run                        Start            End              Verdict
=========================  ===============  ===============  ======================================================
1.0 release bars           03:46:04         04:26:27         SIGNOFF PASS galibier_wis: 31 passed; not applicable:
                                                             frozen, levels, faults
1.1 release bars           03:46:04         04:38:21         SIGNOFF PASS galibier_wis_test_pattern: 32 passed; not
                                                             applicable: levels, faults
1.2 release bars           04:26:39         05:17:06         SIGNOFF PASS galibier_wis_1_2: 32 passed; not
                                                             applicable: levels, faults
1.3 release bars           04:38:32         05:30:24         SIGNOFF PASS galibier_wis_1_3: 32 passed; not
                                                             applicable: levels, faults
1.2 density                05:17:18         05:43:14         drc OPEN on TM2.c alone (SIGNOFF PARTIAL)
1.3 density                05:30:36         06:00:49         drc OPEN on TM2.c alone (SIGNOFF PARTIAL)
=========================  ===============  ===============  ======================================================

Each release run passed its record check (19 of 19 figures within 2% of ``runs/signoff.csv``) and had no pending
item. The figures equal those recorded: setup +1.854 ns and hold +0.103 ns for 1.0, +0.550 ns and +0.087 ns for 1.1,
+1.901 ns and +0.081 ns for both 1.2 and 1.3, with 110.59 mW for 1.2 and 1.3. 1.3's parasitics check passed on all
three corners with every net whole, and its frozen check held the 1.2 layout and the layers Metal4 to TopMetal1. The
four testbench runs took 52 s (1.0), 45 s (1.1), 65 s (1.2) and 63 s (1.3), over the 40 s again.

The density runs ran the kit's density rules on the filled GDS of 1.2 and 1.3. Every rule passed but TM2.c, which
stands in ``signoff/pending`` as the chip's layer. Their verdict line reads SIGNOFF PARTIAL, because ``--only drc``
leaves every other check out, and their one group, drc, is OPEN on TM2.c alone (1.3's, 1810 s)::

    OPEN  drc          3 of 4 items passed, 1810 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2003.04, 506.52) in galibier_wis [open: TopMetal2 is the chip's layer ...]

Memory and time
---------------

``scripts/peak_memory.py`` sampled the whole ``make release`` process tree every 5 s. It peaked at 31.65 GiB, 97
minutes in, while the 1.2 and 1.3 release runs shared the host, under the 36 GiB planned from run 20 and the 40 GB
allowed. The release took 2 h 36 min in all: 21 minutes of layouts and checks, 2 h 15 min of sign-off runs.
``make signoff`` has the same structure with plain sign-off runs, so it is expected to take about as long.

Release commit
--------------

Commit 034ec5c releases 1.2 and 1.3. The SHA-256 of their filled GDS went into ``runs/released_gds.sha256``, so
``make released-gds`` now holds every rebuild of all four releases to the released GDS. B12 and M1 in the design
review are closed.

After the release commit, ``.ci/run`` on a clean clone of beca61c with an empty HOME exited 0 in 14 min 20 s, and
``make r13-selftests``, ``make r12-fill-estimate-test`` and ``make released-gds-test`` passed in the working build
with the four released SHA-256 in place.

What was not checked
--------------------

* The kit's extra DRC rules were not run on the 1.3 GDS. They ran on 1.0, 1.1 and 1.2 (runs 10, 13 and 16).
* The testbench runs exceed 40 s in every release.
* ``make signoff`` was not run as restructured; its time is the expected one.
