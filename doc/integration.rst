Galibier-WIS integration notes
==============================

Galibier-WIS is a flat hard block, ``galibier_wis``, placed as a 4:1 strip between the PCS on its north side and the
line-side serializer interface on its south side. Its core is about 3,600 x 900 um (estimate until the first
synthesis, fixed at RTL freeze). It holds eight two-port SRAM macros and uses Metal1 to Metal5 for signals and
TopMetal1 for its supply pins. TopMetal2 is yours. What the block does at its ports and registers is specified in the
Galibier-WIS interface, and how it is built in the Galibier-WIS plan.

Ports
-----

Every port is registered at its edge. The budgets count from the mean clock arrival at the block's registers. An input
budget is the latest arrival of the data after that clock edge, and an output budget is the time your side needs
before the next edge. Minimum delays are 0. The delivered Liberty views give the same port timing relative to the clock
pins, with the block's insertion delay included.

.. list-table::
   :header-rows: 1
   :widths: 14 44 12 30

   * - Edge
     - Ports
     - Clock
     - Budget (ns)
   * - North, centre
     - ``pcs_tx_data[131:0]``, ``pcs_tx_valid`` in
     - pcs_clk
     - 5.8 input delay
   * - North, centre
     - ``pcs_tx_ready``, ``pcs_rx_data[127:0]``, ``pcs_rx_valid`` out
     - pcs_clk
     - 5.1 output delay
   * - South, centre
     - ``line_tx_data[71:0]`` out
     - tx_clk
     - 3.3 output delay
   * - South, centre
     - ``line_rx_data[71:0]`` in
     - rx_clk
     - 2.9 input delay
   * - West
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``, ``hresetn`` in
     - hclk
     - 8.8 input delay
   * - West
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]`` out
     - hclk
     - 8.8 output delay
   * - West
     - ``scan_in[15:0]`` in
     - scan_clk
     - 10.0 input delay
   * - West
     - ``scan_out[15:0]`` out
     - scan_clk
     - 10.0 output delay
   * - West
     - ``scan_en``, ``test_mode`` in
     - static
     - Held while a pattern shifts or captures
   * - North and south, centre
     - ``pcs_rst_n``, ``tx_rst_n``, ``rx_rst_n`` in
     - asynchronous
     - None

The 265 PCS pins sit in the 600 um gap between the TX FIFO macros at the north centre, and the 149 line, clock and
reset pins in the matching gap at the south centre. The 122 AHB and scan pins are on the west edge. North and south
pins are on Metal4, west pins on Metal3. The pin order file delivered with the block is the reference for positions.
No path runs from an AHB input to an AHB output.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 54

   * - Clock
     - Frequency
     - Entry
     - Notes
   * - tx_clk
     - 138.24 MHz
     - South centre
     - Transmit PLL, brought in by the south neighbour
   * - rx_clk
     - 138.24 MHz ±20 ppm
     - South centre
     - Line CDR clock, asynchronous to tx_clk
   * - pcs_clk
     - 78.125 MHz
     - North centre
     - From the PCS, asynchronous to the others
   * - hclk
     - 62.5 MHz
     - West
     - Fabric clock, asynchronous to the others
   * - scan_clk
     - 25 MHz
     - South centre
     - Tester clock, used only while ``test_mode`` is high

The planned mean insertion at the registers at slow is 2.2 ns for tx_clk and rx_clk, 2.0 ns for pcs_clk and 1.5 ns for
hclk, and no sink exceeds 2.7 ns in either mode. The delivered Liberty views hold the measured figures. The block
contains a useful-skew schedule on its macro clock pins and two loop register groups. It is delivered with planned and
measured offsets and is internal, so you need not act on it.

Resets
------

``tx_rst_n``, ``rx_rst_n`` and ``pcs_rst_n`` are asserted asynchronously and released through synchronisers inside the
block, so you can drive them from any source. A pulse of any length takes effect. ``hresetn`` must be asserted
asynchronously and released synchronously to hclk, as AHB-Lite requires, because it resets the hclk registers
directly. It is timed as an hclk input for recovery and removal. Each reset acts on its own domain only, with the
effects given in the Galibier-WIS interface, Resets. ``test_mode`` holds all four resets inactive.

Supply
------

The supply pins are the TopMetal1 vertical straps, 4 um wide, one VDD and one VSS in every 75.6 um along the strip. The macros'
array supply is connected to VDD inside the block. Connect the straps from your TopMetal2 grid.

The static IR-drop figures of the block assume your TopMetal2 straps cross its TopMetal1 straps every 100 um, with a
via at every crossing of like nets. Those crossings are the feed points of the analysis. The block meets a drop of
3% per rail from those feed points, and the drop of your own grid up to them comes on top. A coarser TopMetal2 pitch
invalidates the block's figures.

Test
----

The block has full scan with 16 muxed-D chains. Each chain stays within one clock domain and holds 860 to 1,097 flops
(the delivered scan report gives the exact lengths). To shift, hold ``test_mode`` and ``scan_en`` at 1 and clock
``scan_clk``. To capture, hold ``test_mode`` at 1, drop ``scan_en`` to 0 for one scan_clk edge and raise it again.
``scan_en`` must be stable for one scan_clk period around every capture edge. While ``test_mode`` is high the
functional ports are driven and strobed on scan_clk with the same 10.0 ns budgets as the scan ports. In functional mode
hold ``test_mode`` and ``scan_en`` at 0. ``scan_out`` then follows the last flop of each chain and carries no
meaning. Capture timing, including the paths between the four functional domains, is closed inside the block.

Hand-off views
--------------

============================  ========================================================================================
View                          Contents
============================  ========================================================================================
GDS                           Full layout, macros merged
LEF                           Abstract with pins, obstructions and the TopMetal1 supply straps
Liberty                       Timing model for ``func`` and ``shift``, each at slow, typical and fast
Netlist                       Routed netlist with scan and clock trees
SPEF                          Parasitics of the routed block, slow, typical and fast
SDC                           Constraints of ``func`` and ``shift``
Pin order                     Every pin with its edge, layer and position
Skew schedule                 Every macro clock pin group and loop register group, planned and measured offset at
                              both corners
============================  ========================================================================================

The fast views combine the standard cells at −40 °C with the macros' fast library, which the PDK only has at −55 °C.
No view models the capture mode.

What is not covered
-------------------

The eight macros are not covered by scan, and the flops that capture their outputs take unknown values in test
patterns.
Their BIST ports are tied off inside the block and are not at the ports, so the macros cannot be tested by BIST from
the chip. Their ``A_DLY`` and ``B_DLY`` inputs are tied to 1, as the macro's datasheet requires.
