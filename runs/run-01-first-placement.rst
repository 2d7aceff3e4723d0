Run 01: first placement of the full netlist
===========================================

The first netlist of the full RTL had 54,032 cells and 14,310 registers, against about 31,000
instances and 11,200 flops in the plan. The outline was recomputed from it (Galibier-WIS floorplan, Outline)
to a core of 3,990.72 x 997.92 um at 52.0%, and the flow ran through detailed placement in about
30 seconds.

Every clock met setup at placement with the pre-tree uncertainty. Hold before the tree failed
only at the macros' A_DIN and B_ADDR pins, which is the input hold that the planned clock offset
of -0.9 ns on the macro clock pins covers::

    u_tx_fifo...u_macro/A_DIN[30]   required 1.07  actual 0.34  slack -0.73 (VIOLATED)

The scan chains were shared out as 7, 7, 1 and 1 chains for tx_clk, rx_clk, pcs_clk and hclk.
The hclk domain has 2,194 flops, so its one chain was more than twice as long as the others.

==========  ==========  ==========
Clock       WNS (ns)    Hold (ns)
==========  ==========  ==========
tx_clk      1.744       0.769
rx_clk      2.104       0.808
pcs_clk     5.829       0.818
hclk        3.446       0.793
==========  ==========  ==========

The chains were then shared out by flop count (run 02).
