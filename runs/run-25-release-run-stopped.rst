Run 25: first release run with 1.4, stopped before its end
==========================================================

``make release`` ran on a clean clone of commit ac9c55d, with an empty build folder (a link to a folder under
``/var/cache``) and the host otherwise idle, from 22:18:36. It was stopped at 00:46, before the session's end, with
the release bars of 1.4, 1.3, 1.1 and 1.2 run and those of 1.0 and the three density runs not run. It is not the
release of 1.4. This run takes the sign-off runs longest first (commit cce1671).

Layouts and project checks
--------------------------

``make layouts`` took 28 minutes (22:18:36 to 22:46:57). It rebuilt the five layouts and ran every project check,
the 1.4 checks with the proof of the 1.4 RTL against the routed 1.4 netlist included, the three fill estimates and
``make released-gds``::

    build/galibier_wis/eco.gds: OK
    build/galibier_wis_test_pattern/eco.gds: OK
    build/galibier_wis_1_2/filled.gds: OK
    build/galibier_wis_1_3/filled.gds: OK

The 1.4 filled GDS came out equal to that of runs 22 and 24
(``9c4de4ca2b70dd9015851bbb583c815c8b5cfcb280dd72566c70433390bcf862``).

Release bars
------------

=================  ========  ========  ================================================================
Run                Start     End       Verdict
=================  ========  ========  ================================================================
1.4 release bars   22:46:57  23:50:48  SIGNOFF PASS galibier_wis_1_4: 32 passed; not applicable: levels,
                                       faults
1.3 release bars   22:46:57  23:42:45  SIGNOFF PASS galibier_wis_1_3: 32 passed; not applicable: levels,
                                       faults
1.1 release bars   23:42:45  00:38:57  SIGNOFF PASS galibier_wis_test_pattern: 32 passed; not applicable:
                                       levels, faults
1.2 release bars   23:50:48  00:45:34  SIGNOFF PASS galibier_wis_1_2: 32 passed; not applicable: levels,
                                       faults
=================  ========  ========  ================================================================

The 1.4 run passed its record check (19 of 19 figures within 2% of ``runs/signoff.csv``, as run 24 recorded them):
setup +1.901 ns (func, slow), hold +0.081 ns (func, fast), 111.0 mW, 26 of 30 mutants. Its eleven testbench runs took
66 s, over the 40 s, and the four 1.3 runs 43 s.

The process tree peaked at 34.51 GiB, 52 minutes in (at 23:10, with both first runs at work), under the 40 GB planned.

Duration
--------

The 1.4 run took 64 minutes at five jobs beside the 1.3 run, against about 52 minutes for each run of run 21. With
28 minutes of layouts, a full ``make release`` is expected to take about 3 h 30 min on this host, under the four hours
for which a shorter list of releases would be allowed.

What was not run
----------------

The release bars of 1.0 and the density runs of 1.2, 1.3 and 1.4 did not run, and no release commit was made. A
whole ``make release`` remains to be run.
