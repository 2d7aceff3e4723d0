Run 02: chains balanced by flop count
=====================================

The chains were shared out as 6, 7, 1 and 2 for tx_clk, rx_clk, pcs_clk and hclk, so that every
chain holds 864 to 1,097 flops, and the functional constraints were changed to match. The RTL had
changed in the meantime (54,361 cells, 14,341 registers), so the whole flow ran again from
synthesis. The floorplan stayed at 52.0%.

The worst setup slack of tx_clk is now a recovery check from the reset synchroniser through a
31-cell buffer tree to the frame builder (slack 0.49 ns). The worst data paths are the TX FIFO
reads, from B_DOUT of the macro to the capture flops::

    u_tx_fifo.g_macro[3].u_sram.u_macro/B_DOUT[16] -> u_tx_fifo.captured_data[112]/D   arrival 5.674  slack 0.715

==========  ======  ======  =========  ==========
Clock       Before  After   Hold       Failing
==========  ======  ======  =========  ==========
tx_clk      1.744   0.490   0.914      0
rx_clk      2.104   2.727   0.870      0
pcs_clk     5.829   6.721   1.026      0
hclk        3.446   4.003   0.741      0
==========  ======  ======  =========  ==========

The placed design holds 63,853 cells, above the ceiling of 62,000 in the sign-off limits. The
database after the scan swap held 54,090 instances, so placement repair added about 9,800
buffers. This was not analysed further. All three constraint modes read cleanly on the placed design, with every endpoint
constrained, and the floorplan check passed.
