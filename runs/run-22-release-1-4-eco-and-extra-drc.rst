Run 22: release 1.4 ECO rebuilt, its project checks and the extra DRC of 1.3 and 1.4
====================================================================================

The working build was empty at the start of this run, so ``make r12-eco``, ``make r13-eco`` and ``make r14-eco``
rebuilt the 1.2 layout, the 1.3 ECO and the 1.4 ECO from committed files at commit 22147d6, in 22 minutes. The 1.3
filled GDS came out equal to the released one
(``4e571697711ddbe52be3a3b5560602cd811dc6cbd7e4baf4d3bb87e6945e28ae``). The 1.4 filled GDS has the SHA-256
``9c4de4ca2b70dd9015851bbb583c815c8b5cfcb280dd72566c70433390bcf862``.

ECO stage
---------

The 1.4 stage used 51 spares and changed 131 nets, of which 92 were routed as new branches. Every guard passed::

    eco: 51 spare cells used, at most 80; 131 nets changed, at most 200
    eco splice: 22 joins moved to a node of the wire, on 21 nets
    eco splice: 7 cell types, 131 changed nets, largest fanout 8

The project's timing of the routed database, with the router's parasitics, is the same as that of 1.3:

=======  ======  ===========  ===========  ===========
Release  Corner  Setup func   Hold func    Hold misses
=======  ======  ===========  ===========  ===========
1.3      slow    +1.851 ns    +0.259 ns    0
1.3      fast    +3.160 ns    +0.097 ns    0
1.4      slow    +1.851 ns    +0.259 ns    0
1.4      fast    +3.169 ns    +0.097 ns    0
=======  ======  ===========  ===========  ===========

The worst hold through the changed nets is +0.126 ns at fast and +0.367 ns at slow. These are the project's figures,
not sign-off's. The 1.4 sign-off run with ``--record`` has not been made in this run.

Self-tests of the 1.4 checks
----------------------------

``make r14-gds-compare-test`` passed the 1.3 GDS against itself and refused a moved Metal4 wire and a shrunk Activ
fill square, each on its own layer alone. ``make r14-guard-test`` stopped the stage once for each of the 8 guards on
its own fault::

    r14-gds-compare-test: PASS, the Metal4 and Activ fill faults were refused and the same GDS passed
    r14-guard-test: PASS, each of the 8 guards stopped the stage on its own fault

``make r14-count-cells`` found the committed cell table of the launch count equal to the 1.4 RTL in all 65,536
states, and ``make r14-count-cells-test`` refused the table with one gate swapped::

    launch count cells: the table equals the RTL in all 65536 states, 1 buf, 16 flop, 2 inv, 15 nand, 14 nor, 1 xor
    launch count cells: FAIL the table differs from the RTL in 32768 of 65536 states
    r14-count-cells-test: PASS, the swapped gate was refused

Extra DRC rules
---------------

The kit's extra rules ran for the first time, on the 1.3 and 1.4 filled GDS, with
``signoff run signoff/galibier_wis_1_3.extra_drc.toml --only drc`` and its 1.4 twin, side by side at one job each.
Both found no violation in 862 rules. Their verdict line reads SIGNOFF PARTIAL because ``--only drc`` leaves every
other check out::

    PASS  drc          3 of 3 items passed, 3800 s      (1.3)
    PASS  drc          3 of 3 items passed, 3790 s      (1.4)
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

=======  ===========  ==========  ============  ================================================================
Release  Rules        Violations  Time          Peak memory (run and its tools)
=======  ===========  ==========  ============  ================================================================
1.3      862          0           63.4 min      14.99 GiB
1.4      862          0           63.2 min      15.23 GiB
=======  ===========  ==========  ============  ================================================================

Density stays out of these runs, since the density configuration checks it on its own. The SRAM macros are black
boxes here, as in every DRC run of the project.

What was not run
----------------

The 1.4 testbench change does not exist yet, so the 1.4 bench, coverage and mutants, the whole 1.4 sign-off run with
``--record``, the 1.4 density run and the 1.4 fill estimate were not run. ``make r14-checks`` (the equivalence of the
1.4 RTL with the routed netlist among them) passed in an earlier working build that was lost with the host's cache
folder, and has not been run again on this build.
