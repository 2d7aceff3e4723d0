Routing, fill and the timing ECO
================================

The routed layout comes from ``make cts route finish eco`` on the placement of 64,210
instances. Global routing used adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4
and Metal5. It left no overflow, only two gcell edges over their adjusted capacity with free
tracks beside them. Antenna repair added 44 diodes and 201 jumpers on the global routes. The
detailed router ended with no violation in 14 s on 8 threads, and neither check_antennas nor
check_wiring found anything. The layout holds 69,145 instances before fill.

Post-route hold
---------------

On the extracted wires, one scan path missed hold in shift by 0.043 ns at slow and 0.039 ns at
fast. A sign-off timing run of that layout failed hold in shift at fast by 0.021 ns
(``scan_in[13]`` to ``u_tx_fifo.macro_write_address[3]``, scan input). The routing stage now
mends hold on the extracted wires with a margin of 0.02 ns and routes the repairs, and sign-off
then passed.

==================================  =====================  =====================
Figure                              Before post-route      After post-route
                                    hold repair            hold repair
==================================  =====================  =====================
Flow, worst hold (shift, fast)      -0.039 ns              0.092 ns
Sign-off slack check                FAIL (-0.021 ns)       PASS (36 of 36)
Sign-off setup slack                1.903 ns               1.903 ns
Sign-off hold slack                 -0.021 ns              0.085 ns
Hold cells (share of cell area)     0.94%                  0.97%
==================================  =====================  =====================

ECO
---

The ECO first repaired hold with the margin of 0.1 ns that the tree and routing stages use for
the SRAM inputs. On a layout whose worst hold slack was already 0.018 ns, that put 1,325
buffers on 26 scan paths. It now mends only ends that miss 0.02 ns. Read with sign-off's
parasitics, only for the slow and fast scenes at first, the shift scenes had none and showed
293 false hold misses, so each file now serves both modes of its corner. With sign-off's
parasitics the ECO timed hold at 0.086 ns against sign-off's 0.085 ns, found eleven macro
clock pins 0.10 to 0.16 ns early, and delayed each by one buffer. The project's clock report
still passed on the result (slow offsets -0.952 to -0.807 ns, fast -0.403 to -0.347 ns).
On the flow's own extraction the ECO changes nothing on the committed layout.

Sign-off's placement, antenna, routing and clock checks passed on the same layout (19 of 19
clock items, 6 of 6 routing items).

Not checked
-----------

Sign-off's electrical check fails on 215 ports that reach logic with no buffer, which
placement leaves. Neither the kit's DRC deck nor LVS has been run on the merged GDS. The ECO
with sign-off's parasitics was run once outside the build, and its result was not timed by
sign-off again.
