Run 14: release 1.2 base layout in the working build
====================================================

These runs built release 1.2 in the working build, from commit 1bd9f52 to 9ccf268, on a 15-core host with other
work beside them. The 1.0 stage scripts ran on the patched RTL from ``build/galibier_wis_1_2/run`` with the settings
and hooks of ``release_1_2/settings.tcl``. Each pass from the netlist to GDS took about 3 minutes. Five faults were
found and fixed in turn, and a sign-off run on the filled GDS then found only the two density rules below.

Capture registers
-----------------

The first hook followed each ``B_DOUT`` pin through at most four cells to a flop and stopped. Its chain was
``sg13g2_a22oi_1`` (the hold multiplexer), ``sg13g2_inv_1`` and the flop, but the test named plain flops only, and
the flops are scan flops by then. With the search taken to six cells and any ``sg13g2_*df*`` cell as its end, it
placed 687 cells beside the 256 pins. The worst ``B_DOUT`` load at slow then fell from 62.56 fF in 1.0 to 12.32 fF.

``scan_en`` tree
----------------

The tree hook first found 2 pins on ``scan_en``: timing-driven global placement had already strung 2,496 buffers and
inverter pairs on it. The hook now walks through both, checks that no pin sees ``scan_en`` inverted, takes them off
and builds its own tree: 1,819 leaves, 228 and 29 buffers above them, 4 top buffers and a trunk of 9. Detailed
placement, the clock tree stage and routing then rebuilt parts of it again: the base report found pins 0 to 20
buffers deep behind 25 inverters of timing repair. With the tree's nets and buffers set dont_touch, every pin is 6
to 13 buffers deep, and the latest arrival is 2.496 ns after the port at slow.

Spare clusters
--------------

=====================================================  ========  =====  ==========  =================
Grid                                                   Clusters  Cells  Area (um2)  Largest distance
=====================================================  ========  =====  ==========  =================
10 x 18 over the core, points pushed out of keep-outs  177       3,009  46,888      149.8 um
The same, closer points dropped, cells covered         185       3,145  49,007      149.4 to 158.6 um
7 x 20 over the band, cells projected out of halos     159       2,703  42,119      151.3 to 152.2 um
The same, clusters FIRM, area sampled every 10 um      174       2,958  46,093      138.8 um
=====================================================  ========  =====  ==========  =================

A grid over the whole core put rows inside the macro rows, and the keep-outs pushed them onto the halo edges two
deep. Covering cells at their global placement then failed twice: global placement leaves cells inside the halos,
which detailed placement moves out, and legalisation moved whole clusters where the logic was dense, so that a
cell ended up to 158.6 um from the nearest cluster. The committed grid covers the logic band between the halos, the
clusters are placed FIRM on their rows so that legalisation moves the logic around them, and the centre gaps and
the ends beyond the macro rows are covered by sampling their standard-cell area instead of their cells.

Loop groups
-----------

``make loop-paths`` failed at fast: with the RX compaction group at the early end of its tolerance, the scan
connection from ``compaction_buffer[0]`` to ``u_rx_aligner.coarse_word[58]`` held -0.001 ns. The paths that the
loop check finds worst at the ends are scan connections across a group's edge, as in 1.0, and the 1.2 chains cross
the edges elsewhere. A clock tree hook now puts a delay cell in front of each of the 119 scan inputs whose flop lies
on the other side of a loop group's edge. The worst hold at the ends is then +0.038 ns (TX gearbox, fast).

Sign-off on the filled GDS
--------------------------

With the project's checks passing, ``make r12-signoff`` ran the whole sign-off run. It was stopped once DRC had
reported, to leave the host to run 15; lvs, gatesim, mutants, power, ir, clocks, rtl and record had not reported.
Every check that reported passed but these::

    FAIL  rebuilt      1 of 3 items passed, 0 s
    FAIL  drc          3 of 5 items passed, 2788 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (2003.04, 506.52)
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2003.04, 506.52)

``rebuilt`` failed because the 1.2 views were not yet committed (commit d376253). The main and well rules gave no
marker with the metal fill. The kit's density deck measured:

===========  =========  ================
Layer        Density    Kit's bounds
===========  =========  ================
Activ        34.19%     35% to 55%
GatPoly      22.42%     at least 15%
Metal1       43.55%     35% to 60%
Metal2       41.75%     35% to 60%
Metal3       41.28%     35% to 60%
Metal4       49.23%     35% to 60%
Metal5       41.28%     35% to 60%
TopMetal1    35.95%     25% to 70%
TopMetal2    0.00%      25% to 70%
===========  =========  ================

Activ fill in the kit's pattern, outside every placed cell (the pin-side halos, the slots between paired macros and
the ring outside the core), takes Activ to 36.74% by the kit's density deck on the same layout, with no marker from
the main deck's Activ and GatPoly fill tables or from the extra deck's fill rules (commit 9ccf268). TopMetal2
belongs to the chip, which routes and fills it over the block, so TM2.c is listed in ``signoff/pending`` as a
tool row.

Not run here
------------

The kit's extra DRC rules on the whole 1.2 GDS, which take hours and must not run beside a sign-off run. The full
main deck on the GDS with the Activ fill ran in run 15.
