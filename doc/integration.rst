Galibier-WIS integration notes
==============================

Galibier-WIS is a flat hard block, ``galibier_wis``, placed as a 4:1 strip between the PCS on its north side and the
line-side serializer interface on its south side. Its outline is 4,006.08 x 1,013.04 um, with a core of
3,990.72 x 997.92 um. It holds eight two-port SRAM macros and uses Metal1 to Metal5 for signals and
TopMetal1 for its supply pins. TopMetal2 is yours. What the block does at its ports and registers is specified in the
Galibier-WIS interface, and how it is built in the Galibier-WIS plan.

Ports
-----

Every port is registered at its edge. The budgets count from the mean clock arrival at the block's registers. An input
budget is the latest arrival of the data after that clock edge, and an output budget is the time your side needs
before the next edge. Minimum delays are 0. The delivered Liberty views give the same port timing relative to the
clock pins, with the block's insertion delay included.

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
     - ``scan_en`` in
     - scan_clk
     - Stable from 40 ns before to 40 ns after each capture edge (see Test)
   * - West
     - ``test_mode`` in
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

Balance your clock trees to the insertion delays below, which run from the clock port to the register clock pins of
the routed block with its extracted parasitics. They come from the clock report of run 10. No sink exceeds 2.7 ns in
either mode. In ``shift`` every domain is clocked by scan_clk through its own clock mux, so
scan_clk reaches each domain with that domain's delay plus the feed from the scan_clk pin. The delivered Liberty views
hold the same latencies.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 17 17 17 17

   * - Domain
     - Mode
     - Sinks
     - Slow mean (ns)
     - Slow range (ns)
     - Fast mean (ns)
     - Fast range (ns)
   * - tx_clk
     - func
     - 5,189
     - 2.263
     - 1.317 to 2.304
     - 0.981
     - 0.562 to 1.000
   * - rx_clk
     - func
     - 6,056
     - 2.247
     - 1.323 to 2.289
     - 0.976
     - 0.565 to 0.995
   * - pcs_clk
     - func
     - 890
     - 2.097
     - 1.107 to 2.123
     - 0.896
     - 0.475 to 0.914
   * - hclk
     - func
     - 2,194
     - 1.802
     - 1.757 to 1.834
     - 0.772
     - 0.749 to 0.783
   * - scan_clk at tx_clk
     - shift
     - 5,189
     - 2.305
     - 1.359 to 2.346
     - 1.000
     - 0.581 to 1.020
   * - scan_clk at rx_clk
     - shift
     - 6,056
     - 2.289
     - 1.365 to 2.331
     - 0.995
     - 0.585 to 1.014
   * - scan_clk at pcs_clk
     - shift
     - 890
     - 2.379
     - 1.389 to 2.405
     - 1.021
     - 0.599 to 1.038
   * - scan_clk at hclk
     - shift
     - 2,194
     - 2.254
     - 2.209 to 2.286
     - 0.967
     - 0.944 to 0.978

The sinks include the SRAM clock pins, which the skew schedule clocks about 0.9 ns (slow) and 0.45 ns (fast) ahead
of the other sinks of tx_clk, rx_clk and pcs_clk, so they set the low end of those ranges. The means leave them out.
The schedule, with its planned and measured offsets, is delivered with the block and is internal, so you need not act
on it.

Resets
------

``tx_rst_n``, ``rx_rst_n`` and ``pcs_rst_n`` are asserted asynchronously and released through synchronisers inside the
block, so you can drive them from any source. A pulse of any length takes effect. ``hresetn`` must be asserted
asynchronously and released synchronously to hclk, as AHB-Lite requires, because it resets the hclk registers
directly. It is timed as an hclk input for recovery and removal. Each reset acts on its own domain only, as the table
shows. The Galibier-WIS interface, Resets, gives the full behaviour. ``test_mode`` holds all four resets inactive.

.. list-table::
   :header-rows: 1
   :widths: 13 11 38 38

   * - Reset
     - Domain
     - What it does alone
     - What the other domains see
   * - ``tx_rst_n``
     - tx_clk
     - Restarts the frame at row 0 with payload fill, flushes the read side of the TX FIFO and clears the REI sums
     - ``pcs_tx_ready`` low until the flush ends, TX_INACTIVE at the AHB side after two frame times
   * - ``rx_rst_n``
     - rx_clk
     - Puts the framer out of frame with LOF and LOS clear and the pointer in LOP, and flushes the RX FIFO write side
     - ``pcs_rx_valid`` low until the flush ends, and LOS at the AHB side and RDI-L on the line once held long
       enough. From release 1.4 a reset of up to 16,757 rx_clk cycles raises neither, 34,050 always raise LOS, 51,329
       always raise the transmitter's no-report state and 59,050 always send RDI-L in K2 (Galibier-WIS interface,
       Reset bounds)
   * - ``pcs_rst_n``
     - pcs_clk
     - Empties the PCS gearbox and flushes the TX FIFO write side and the RX FIFO read side
     - Underflow and a restart of the transmitted payload by its start rule
   * - ``hresetn``
     - hclk
     - Returns every register to its reset value, clears counters and sticky bits
     - The reset configuration is sent to the transmitter and receiver

Supply
------

The supply pins are the TopMetal1 vertical straps, 4 um wide, one VDD and one VSS in every 75.6 um along the strip.
The macros' array supply is connected to VDD inside the block. Connect the straps from your TopMetal2 grid.

The static IR-drop figures of the block assume your TopMetal2 straps cross its TopMetal1 straps every 100 um, with a
via at every crossing of like nets. Those crossings are the feed points of the analysis. The block meets a drop of
3% per rail from those feed points, and the drop of your own grid up to them comes on top. A coarser TopMetal2 pitch
invalidates the block's figures.

Because the drops of the two levels add, the 3% per rail is shared. The block takes 1% of it and leaves 2% to your
grid up to the feed points. Its own drop is 0.073% on VDD and on VSS in run 10, with the power of the sustained
workload (112 mW at typical). The block's sign-off limit is the full 3%, so the 1% share is a plan figure that the
block meets with margin, not a bar that its sign-off holds.

Layers
------

The block's signals and its power grid below TopMetal1 use Metal1 to Metal5, and its supply straps use TopMetal1.
TopMetal2 is free over the whole block for your grid and your routing. The signal pins sit on Metal4 at the north and
south edges and on Metal3 at the west edge.

The 1.0 and 1.1 abstracts do not obstruct the whole core. Their obstructions are the block's own shapes, merged, so
they leave the core free in many small pieces: 0.49 mm2 on Metal2, 0.50 mm2 on Metal3, 0.75 mm2 on Metal4 and
0.78 mm2 on Metal5 in the 1.0 abstract, as ``release_1_2/abstract_check.py`` measures it. These pieces are not free
for your wires, because the block's layout is dense around them. Route only TopMetal2 over the block, and keep any
chip wire out of Metal1 to TopMetal1 inside the outline. The same obstructions also overlap the ends of 531 of the
536 signal pin shapes (by 0.2 to 0.4 um at the edge end) and every TopMetal1 supply shape, so reach each signal pin
from outside the edge on its own layer and each supply strap from TopMetal2 above.

Test
----

The block has full scan with 16 muxed-D chains. Each chain stays within one clock domain and holds 860 to 1,097 flops
(the delivered scan report gives the exact lengths). To shift, hold ``test_mode`` and ``scan_en`` at 1 and clock
``scan_clk``. To capture, hold ``test_mode`` at 1, drop ``scan_en`` to 0 for one scan_clk edge and raise it again.
While ``test_mode`` is high the functional ports are driven and strobed on scan_clk with the same 10.0 ns budgets as
the scan ports. In functional mode hold ``test_mode`` and ``scan_en`` at 0. ``scan_out`` then follows the last flop of
each chain and carries no meaning. Capture timing, including the paths between the four functional domains, is closed
inside the block.

``scan_en`` drives the scan enable of every scan flop and the test enable of every clock gate. Change it no later
than one scan_clk period (40 ns) before a capture edge and no earlier than one period after it. Like the port budgets,
both times count from the mean clock arrival at the block's registers. ``make capture-timing`` times
``scan_en`` as a scan_clk input to each of the 14,326 pins that it reaches (14,313 scan flops and 13 clock gates)
against that window. The margins below are from the ECO layout of the current build in run 10.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 30 22

   * - Corner
     - Setup slack (ns)
     - Hold slack (ns)
     - Latest settling after the port (ns)
     - Worst slew at the pins (ns)
   * - Slow
     - 26.071
     - 40.218
     - 11.711
     - 0.892
   * - Fast
     - 33.669
     - 40.066
     - 4.793
     - 0.388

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
To time the netlist with your own tools, read the SDC of the views and not the constraints in the repository, which
need the sign-off command's SDC helper.

Timing model accuracy
---------------------

Each timing model is written from the finished layout in a session that loads only its own corner, so the fast model
holds the fast clock-to-output delays. That session reads the mode's constraints without their input driving cells,
so no driver delay is counted into the arcs from the clock pins. The setup and hold values count from the edge at the
block's clock pin and already hold the block's 5% on-chip variation derate. The clock-to-output arcs hold underated
delays, so your timer must derate them by 0.95 early and 1.05 late, as the block's constraints do, and must not derate
the setup and hold checks (``-cell_check``).

``make view-check`` compares every model with the layout that it came from. For each mode and corner it runs two
timing sessions with only that corner loaded. One reads the routed block with the SPEF of the views, and the other
reads the model as the only instance of a wrapper netlist. Both read the constraints that the model was written from,
so every input switches with zero slew and every port carries 15 fF. For each port the check takes the setup and hold
needed at the port against the edge at the clock port, and the longest and shortest clock-to-output delay, each the
worst over every register that the port reaches. Input delays and clock uncertainty drop out of these figures. The
check fails when a port figure differs by more than 10 ps, or when the model needs less hold or gives a longer
shortest clock-to-output than the block by more than 0.5 ps, a margin for the rounding of the model's tables. It also
fails when a port or a port group is missing on either side. ``make view-check-test`` lowers the hold of
``line_rx_data[0]`` by 20 ps in a copy of the fast ``func`` model and must see the check fail.

The table gives the worst figure of each port group in run 10 in ns, and the difference of model and block in ps. A
positive difference is pessimistic for setup, hold and the longest clock-to-output, and a negative one for the
shortest clock-to-output. The typical corner was compared too, and no group differs there by more than 0.6 ps. Over
the 6,231 port figures of all three corners, no model figure is more than 4.5 ps pessimistic or more than 0.1 ps
optimistic, apart from the line and PCS resets.

====================  =====  ===================  ==========  ==========  ==========  ==========  ==========  ==========
Port group            Mode   Quantity             Slow        Slow        Slow        Fast        Fast        Fast
                                                  model       block       diff.       model       block       diff.
====================  =====  ===================  ==========  ==========  ==========  ==========  ==========  ==========
pcs_tx in             func   setup                -0.250      -0.250      0.0         -0.116      -0.116      0.0
pcs_tx in             func   hold                 1.467       1.467       0.0         0.601       0.601       0.0
pcs_rx and ready out  func   clock-to-output max  4.166       4.163       +2.8        1.583       1.582       +0.7
pcs_rx and ready out  func   clock-to-output min  2.732       2.732       0.0         1.087       1.087       0.0
line_tx out           func   clock-to-output max  3.236       3.233       +2.8        1.308       1.308       +0.3
line_tx out           func   clock-to-output min  2.712       2.712       0.0         1.114       1.114       0.0
line_rx in            func   setup                -1.152      -1.152      0.0         -0.476      -0.476      0.0
line_rx in            func   hold                 1.638       1.638       0.0         0.658       0.658       0.0
AHB in                func   setup                0.240       0.240       0.0         0.039       0.039       0.0
AHB in                func   hold                 1.238       1.238       0.0         0.502       0.502       0.0
AHB out               func   clock-to-output max  3.376       3.376       0.0         1.288       1.287       +0.2
AHB out               func   clock-to-output min  2.670       2.670       0.0         1.038       1.038       0.0
AHB reset             func   setup                0.947       0.947       0.0         0.349       0.349       0.0
AHB reset             func   hold                 1.046       1.046       0.0         0.433       0.433       0.0
line and PCS resets   func   setup                -0.819      1.333       -2152.8     -0.396      0.497       -893.2
scan in               func   setup                0.161       0.161       0.0         -0.081      -0.081      0.0
scan in               func   hold                 1.725       1.725       0.0         0.726       0.726       0.0
scan out              func   clock-to-output max  5.596       5.593       +2.3        2.075       2.075       0.0
scan out              func   clock-to-output min  2.689       2.689       0.0         1.058       1.058       0.0
pcs_tx in             shift  setup                -0.571      -0.571      0.0         -0.249      -0.249      0.0
pcs_tx in             shift  hold                 1.821       1.821       0.0         0.749       0.749       0.0
pcs_rx and ready out  shift  clock-to-output max  4.518       4.518       +0.3        1.730       1.730       +0.3
pcs_rx and ready out  shift  clock-to-output min  3.053       3.053       0.0         1.220       1.220       0.0
line_tx out           shift  clock-to-output max  3.236       3.233       +2.9        1.309       1.309       +0.4
line_tx out           shift  clock-to-output min  2.712       2.712       0.0         1.115       1.115       0.0
line_rx in            shift  setup                -1.152      -1.152      0.0         -0.477      -0.477      0.0
line_rx in            shift  hold                 1.638       1.638       0.0         0.659       0.659       0.0
AHB in                shift  setup                -0.183      -0.183      0.0         -0.138      -0.138      0.0
AHB in                shift  hold                 1.705       1.705       0.0         0.698       0.698       0.0
AHB out               shift  clock-to-output max  3.843       3.843       0.0         1.483       1.483       +0.1
AHB out               shift  clock-to-output min  3.093       3.093       0.0         1.215       1.215       0.0
scan in               shift  setup                0.161       0.161       0.0         -0.082      -0.082      0.0
scan in               shift  hold                 1.726       1.726       0.0         0.727       0.727       0.0
scan out              shift  clock-to-output max  5.596       5.593       +2.4        2.075       2.075       0.0
scan out              shift  clock-to-output min  2.977       2.977       0.0         1.214       1.214       0.0
====================  =====  ===================  ==========  ==========  ==========  ==========  ==========  ==========

The constraints bound ``tx_rst_n``, ``rx_rst_n`` and ``pcs_rst_n`` to one tx_clk period up to their reset
synchronisers, without clock latency. The model turns that bound into a setup check against the clock pin of the
reset's own domain, which counts the clock latency to the synchroniser. Its setup values are therefore smaller than
the block's by exactly that latency (0.78 to 2.15 ns), and the check accepts the difference only where it equals the
latency within 10 ps. To keep the bound at the top, allow for the block's own delay from the pin (the block column,
1.333 ns at slow) and not for the model's setup value.

Timed again with the sign-off constraints on both sides, which drive every input through an ``sg13g2_buf_4``, the
models stayed within 6.6 ps of the block on the layout of run 10, in a session outside ``make view-check``. The
shortest clock-to-output was then up to 3.2 ps longer in the model and the hold at the rx_clk inputs up to 0.8 ps
lower, because your timer sees the model's clock pins as lumped capacitances while the block's clock nets are
resistive. Keep at least 5 ps of hold margin on paths to and from the block's ports when you time with the models.

The SDC of the views serves flat timing of the routed netlist. It reads in a plain OpenROAD or OpenSTA session with
the netlist, the SPEF of the corner and the standard-cell and SRAM Liberty of the corner, and OpenROAD also needs the
technology, standard-cell and SRAM LEF. It needs no project script and no variable, because the clocks are already
propagated and every port delay names its reference register clock pin. On the views of the layout of run 10, read in
a session of their own, both SDCs gave no message in OpenROAD 26Q2 and OpenSTA 3.1.0 at slow and fast. ``check_setup``
listed only the resets without an input delay, which carry a maximum delay or are held by ``test_mode``, and the clock
ports that the mode leaves unused. In ``func`` at slow the worst setup and hold slack were 1.858 ns and 0.316 ns, the
same as with the repository's constraints read through the helper. The reference pins were picked at the slow corner
and lie up to 10 ps from the mean clock arrival at fast (scan_clk), so the port budgets at fast can differ from the
block's sign-off by that much. Because the SDC names pins inside the block, it cannot be read with the timing models
alone.

The views and the block's sign-off use the standard-cell Liberty of the ihp-sg13g2 platform of the OpenROAD flow
scripts (revision 0.1.3). The PDK's own copy in ``libs.ref`` is revision 0.1.4, with different tables. With it the
block's worst hold slack at fast, timed with the SDC and SPEF of the views, is 20 ps lower in ``func`` (0.076 ns
against 0.096 ns) and 37 ps lower in ``shift`` (0.057 ns against 0.094 ns). Read the platform's files to reproduce the
block's figures.

Release 1.1: line test pattern
------------------------------

Release 1.1 adds the PRBS31 line test pattern of the Galibier-WIS interface, Line test pattern, for the bring-up of
your line serializer. It was made as an ECO on the signed-off 1.0 layout, which no cell of 1.0 left or moved. The
ports, the pin shapes and the pin table are those of 1.0. The abstract (LEF) is not: the ECO's new wires run over
areas of Metal2 to Metal5 that the 1.0 abstract left free, so its obstructions grow there. All 538 pin sections of
the two abstracts are equal, antenna figures included. Take the 1.1 abstract into the chip's floorplan and check
that no chip wire crosses the new obstructions. The timing models, the netlist, the GDS
and the scan chains differ too, and the 1.1 views in ``views/test_pattern`` replace those of 1.0.

Registers
~~~~~~~~~

=======  ===================  ========  =========================================================================
Offset   Name                 Access    Use
=======  ===================  ========  =========================================================================
0D0h     ``PATTERN_CONTROL``  RW        Bit 0 sends the pattern on ``line_tx_data``, bit 1 checks
                                        ``line_rx_data`` against it
0D4h     ``PATTERN_STATUS``   RO, W1C   Bit 0 lock, bit 1 sticky loss of lock
0D8h     ``PATTERN_ERRORS``   WC        Mismatches, 32 bits, saturating
=======  ===================  ========  =========================================================================

To check your serializer in loopback, set ``TX_ENABLE``, then ``RX_ENABLE``, clear ``PATTERN_ERRORS`` and
``LOSS_OF_LOCK``, and read both after each receiver status (once a frame, 125 us). One bit in error on the line
counts three. A line of the wrong polarity counts 72 a word and never locks. While the pattern runs for four frames
or more, the receiver reports OOF and then LOF, and the transmitter sends no frame, so the far end loses the frame
too. Clear both enables to return to traffic.

Crossings
~~~~~~~~~

The two enables reach tx_clk and rx_clk through two-stage synchronisers, and the count, lock and loss of lock reach
hclk with the receiver status, on the 1.0 handshake. All three lie inside the block, under the 1.0 clock-to-clock
bounds, and need nothing from you.

Scan
~~~~

The 226 new flops are scan flops on three of the 1.0 chains, one a domain, so ``scan_in`` and ``scan_out`` keep
their 16 ports. The longest chain grows from 1,097 to 1,157 flops, so a shift takes 1,157 scan_clk cycles.

=======  =========  ============  ============
Chain    Clock      1.0 flops     1.1 flops
=======  =========  ============  ============
4        tx_clk     865           898
6        rx_clk     865           998
15       hclk       1,097         1,157
Others   all        860 to 1,097  unchanged
=======  =========  ============  ============

Release 1.2: next base layout
-----------------------------

Release 1.2 was released at commit 034ec5c (run 21), together with release 1.3. It is the base layout for the
chip's next tape-out. Its function is that of release 1.1, and it keeps the
1.0 outline, ports, pin shapes, pin order, macro places, power grid and clock plan, so ``views/pins.csv`` holds for
it too. Everything else is new, and the 1.2 views in ``views/release_1_2`` replace those of 1.0 and 1.1: the
abstract, the six timing models, the netlist, the GDS, the scan chains and the skew schedule.

The 1.2 abstract obstructs the whole block on Metal1 to Metal5 and TopMetal1, cut only where a pin is reached: each
signal pin from outside the edge on its own layer, and each TopMetal1 supply strap from TopMetal2 above, with the
layer's spacing around both. Route only TopMetal2 over the block. Any chip wire that you placed in the gaps of the
1.0 or 1.1 abstract must move to TopMetal2. The block fills its own Metal1 to Metal5, TopMetal1 and Activ in its GDS,
so keep chip fill out of those layers over the block, and fill TopMetal2 over it with the rest of the chip. Run the
kit's density rules at the chip after TopMetal2 is filled: its TopMetal2 rule (TM2.c, at least 25%) can only be met
there, because the block draws no TopMetal2.

The block meets every other density rule of the kit on its own, the 800 um window rules included. Its sign-off
leaves the density rules out, and a density run of its own on the filled GDS checks them (run 16), with
TM2.c the one rule open:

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
TopMetal2  0.00%     25% to 70%, yours
=========  ========  ================

============================  ===========================================================================
Item                          Release 1.2
============================  ===========================================================================
Scan chains                   16 chains, one clock domain each; lengths in the chain report of the build
Spare cells                   174 clusters of 17 cells, listed with their places in ``spares.csv``
``scan_en``                   A buffer tree of four levels below a trunk along the strip, 2.5 ns at slow
Read data capture             Each ``B_DOUT`` drives one multiplexer beside its macro, at most 12.3 fF
Fill                          Metal1 to Metal5, TopMetal1 and Activ, in the GDS only
============================  ===========================================================================

A spare cluster holds two scan flops, two each of NAND2, NOR2 and inverters, a buffer, an AOI21, an OAI21, a MUX2
and an XOR2, with two low and two high tie cells of its own. Every spare input is tied through those cells and
every output is open. The spare flops are on no chain and off ``scan_en``. A later metal-only change keeps every
cell and fill cell in place and changes only Metal1 to Metal5 and their vias, takes out the metal fill where it
routes and fills again.

Release 1.3: metal-only change
------------------------------

Release 1.3 adds the chip team's second change request to release 1.2 (see the Galibier-WIS interface, B1 error
insertion and the equipped label): bit 8 of ``TX_C2`` inverts bit 0 of every B1 byte sent, and an accepted C2 of 01h
raises no PLM_P. It is built from 16 of the 1.2 spare cells and changes only the Metal1, Via1, Metal2, Via2 and
Metal3 masks. Every front-end mask, Metal4 and above and their fill are those of 1.2, and no cell is added, removed or
moved.

============================  ===========================================================================
Item                          Release 1.3 against 1.2
============================  ===========================================================================
Masks                         Metal1, Via1, Metal2, Via2 and Metal3 change; every other mask is 1.2's
Abstract and pin table        Those of 1.2, byte for byte (``views/release_1_2/galibier_wis.lef``)
Timing models                 New, in ``views/release_1_3``, for both modes at three corners
Netlist                       New: 16 spares join the logic under their spare names
Scan chains                   Chain 0 (tx_clk) grows to 871 flops and chain 15 (hclk) to 1,129
Skew schedule                 Unchanged, in ``views/release_1_3/skew_schedule.csv``
Registers                     ``TX_C2`` bit 8, read and write, reset 0
Release                       Released at commit 034ec5c (run 21), SIGNOFF PASS with the release bars
Metal density                 Every density rule passes but TM2.c, TopMetal2 being yours (run 20)
============================  ===========================================================================

To take release 1.3, replace the 1.2 masks of Metal1 to Metal3 and Via1 to Via2 with those of the 1.3 GDS, and
load the 1.3 timing models and netlist in place of those of 1.2. The abstract and pins are unchanged, so your routing
over the block and your TopMetal2 fill stay as they are. Your test program must take the two longer chains, and
software that writes ``TX_C2`` must write 0 in bit 8 unless it wants B1 errors on the line. The block's receiver no
longer raises PLM_P when it accepts a label of 01h, whatever ``RX_C2_EXPECTED`` holds.

Release 1.5: new base layout
----------------------------

Release 1.5 is signed off (run 27, commit 6bdaf24) but not released. Its function is that of release 1.3 with the
receiver transfer cadence of 1.4 and five mends (see the Galibier-WIS interface, Framing, Pointer and Transmit
configuration): LOS clears in frame at the second framing pattern after a zero run, the N bits of H1 are taken by
majority, neither a bit error nor a new pointer taken from three identical values holds off the next justification, NDF
enables keep LOP, and the held transmit configuration stands through an ``hresetn`` while the transmitter can still take
it. Release 1.4 will not be released, and 1.5 takes its place.

1.5 is laid out again by the 1.2 flow, so every mask changes, but the outline, ports, pin shapes, pin order, macro
places, power grid, clock plan, spare grid and the covering abstract's obstructions are those of 1.2. Take it as you
took 1.2, with the 1.5 views in place of those of 1.2 or 1.3.

============================  ===========================================================================
Item                          Release 1.5 against 1.2 and 1.3
============================  ===========================================================================
Masks                         Every mask is new
Abstract                      ``views/release_1_5/galibier_wis.lef``, the 1.2 cover with new antenna figures
Pin table                     ``views/pins.csv``, that of 1.0, byte for byte
Timing models                 New, in ``views/release_1_5``, for both modes at three corners
Skew schedule                 The plan's offsets, measured in ``views/release_1_5/skew_schedule.csv``
Spare cells                   174 clusters in the places of 1.2, in ``views/release_1_5/spares.csv``
Scan chains                   16 chains, 869 to 870 flops on tx_clk, 885 to 886 on rx_clk, 882 on pcs_clk
                              and 1,129 on each of the two hclk chains
Registers                     Unchanged from 1.3
Metal density                 Every density rule passes but TM2.c, TopMetal2 being yours (run 27)
Extra DRC rules               862 rules, no marker on the 1.5 GDS (run 27)
============================  ===========================================================================

What is not covered
-------------------

The following are left to you or were not checked at block level.

* Memory test. The eight macros are not covered by scan. Their BIST ports are tied off inside the block and are not
  at the ports, so the chip has no test access to the macros, by BIST or otherwise. Their ``A_DLY`` and ``B_DLY``
  inputs are tied to 1, as the macro's datasheet requires.
* Unknown values in capture. The 256 flops that capture the macros' read data (``captured_data`` in each FIFO) take
  unknown values in a capture cycle, because the macros are not initialised by scan. Your pattern generator must
  treat them as unknown sources and mask what they reach. No patterns were generated for the block and capture was
  timed but not simulated.
* The kit's extra DRC rules ran once on each finished GDS, outside the sign-off run, with the main rules. All 862
  rules passed with no marker on the 1.0 GDS (run 10 record) and on the 1.1 GDS (run 13 record). The macros were
  black boxes there too.
* Metal density of 1.0 and 1.1. Those blocks carry filler cells but no metal fill, and the kit's density rules were
  not run on them. Fill their area with the rest of the chip. Release 1.2 fills its own layers.
* The macros are black boxes in the block's DRC and LVS. Only their pins, their spacing to the block's metal and
  shorts to their metal are checked.
* The IR-drop figure holds only for the feed points described under Supply, and the power figure behind it leaves
  out glitch power.
