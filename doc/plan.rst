Galibier-WIS plan
=================

Galibier-WIS is the 10GBASE-W WAN interface sublayer of a single-port Ethernet-to-SONET line chip. In the transmit
direction it takes the PCS's 66b block stream, two blocks per pcs_clk cycle, and maps it into an STS-192c SPE that
leaves as one 72-bit line word per tx_clk cycle. In the receive direction it finds the frame in the received line
words, checks it, follows the SPE pointer and returns the payload to the PCS. An AHB-Lite slave on hclk holds the
configuration, defect states and counters. The block is built in IHP SG13G2 as one flat level, ``galibier_wis``, with
55,492 cells after synthesis, 50,044 of them without buffers and ties (the first estimate was 31,000
instances), and eight RM_IHPSG13_2P_256x32_c2_bm_bist macros, four in each rate FIFO.

What is seen at the ports and registers is specified in the Galibier-WIS interface, and the signals between units in
the Galibier-WIS units. This plan gives the arithmetic behind both, the floorplan, the clocking and the test and
verification plans. The targets are those of the Galibier-WIS hand-off sheet, Targets. One level is enough, so no
partition is hardened, the flat sign-off run is also the flat timing run, and the whole IR-drop budget belongs to this
level.

Frame arithmetic
----------------

An STS-192c frame is 9 rows of 17,280 bytes sent in 125 us. At 9 bytes per line word a row is exactly 1,920 words and
a frame is 17,280 tx_clk cycles. The byte in lane *l* of word *w* is in column 9 *w* + *l*.

=============================  ====================  =========================================
Part of a row                  Columns               Line words
=============================  ====================  =========================================
Transport overhead             0 to 575              0 to 63
Path overhead (J1 in row 0)    576                   64, lane 0
Fixed stuff                    577 to 639            64 lane 1 to 71 lane 0
Payload                        640 to 17,279         71 lanes 1 to 8, then 72 to 1,919
=============================  ====================  =========================================

The transmitter uses the fixed pointer 522, so the SPE starts at row 0, column 576 and fills columns 576 to 17,279 of
rows 0 to 8. The payload of a row is therefore 0 bytes in words 0 to 70, 8 bytes in word 71 and 9 bytes in each of
words 72 to 1,919. That is 8 + 1,848 x 9 = 16,640 bytes, or exactly 1,040 FIFO words of 16 bytes, in every row.

The receiver must handle any valid pointer. A pointer step is 192 columns, and 192 is a multiple of 3 but not of 9,
so the SPE can start on lane 0, 3 or 6 of a word. Justification moves 192 bytes in row 3 (H3 or the 192 bytes after
it).

B2 byte *i* (0 to 191) covers the bytes whose column is congruent to *i* modulo 192. Because gcd(9, 192) = 3, the map
from lane to B2 byte repeats every 192 / 3 = 64 words, and 1,920 is a multiple of 64, so every row starts at phase 0.
Column 9 *w* + *l* is congruent to *l* modulo 3, so byte *i* is only ever fed from lanes *i* mod 3, *i* mod 3 + 3 and
*i* mod 3 + 6, once from each in the 64 phases. Each accumulator byte therefore selects one of three lanes, and the
frame-position strobes that drive the selects are a decode of the word index modulo 64.

B2 excludes columns 0 to 575 of rows 0 to 2, the section overhead, and is taken before scrambling. Those excluded
columns are words 0 to 63, exactly one 64-word phase cycle, so every B2 byte loses 3 bytes in each of rows 0 to 2 and
covers 6 x 90 + 3 x 87 = 801 bytes a frame. The B2 of frame N goes out in row 4 of frame N+1 while frame N+1 is
already accumulating, so each direction holds a 1,536-bit accumulator and a 1,536-bit result register that loads once
a frame.

Throughput
----------

The line carries 138.24 MHz x 72 bits = 9.95328 Gb/s, of which 16,640 bytes x 9 rows x 8,000 frames/s x 8 bits =
9.58464 Gb/s is payload. In FIFO words the transmit side drains 74.88 M words/s on average and 138.24 MHz x 9 / 16 =
77.76 M words/s at most, within a row.

The PCS offers 78.125 MHz x 132 bits = 10.3125 Gb/s. The PCS gearbox writes one 128-bit word per pcs_clk cycle, so it
takes 32 transfers in every 33 cycles, which is 78.125 MHz x 132 x 32/33 = 10.0 Gb/s or 78.125 M words/s. That is more
than the transmit side drains even within a row, so with ``pcs_tx_valid`` held high the TX FIFO gains about 3.2 M
words/s and must stop its writer at a level. The receive side is the other way round. The RX FIFO is written at most
77.76 M words/s and read at up to 78.125 M words/s without back-pressure, so its level stays within a few words of
empty and the PCS sees ``pcs_rx_valid`` in about 96% of pcs_clk cycles.

The testbench measures four figures over whole frames that it checked against its model, per line-clock cycle,
scaled to 138.24 MHz and printed with two decimals. The expected values follow from the figures above.

====================  ===============
Figure                Expected (Mb/s)
====================  ===============
``tx_line_mbps``      9953.28
``rx_line_mbps``      9953.28
``tx_payload_mbps``   9584.64
``rx_payload_mbps``   9584.64
====================  ===============

Units and pipeline
------------------

The instance names, wrappers and signals between the units are those of the Galibier-WIS units. Every stage closes in
one cycle of its clock at the slow corner, which is about 12 to 15 gate levels at 138.24 MHz.

.. list-table::
   :header-rows: 1
   :widths: 20 10 40 30

   * - Unit
     - Clock
     - Job
     - Pipeline budget
   * - ``tx_pcs_gearbox``
     - pcs_clk
     - Registers 132 bits and valid at the north centre, packs them into 128-bit words, drives ``pcs_tx_ready``
     - Port register, packing stage, ready from a flop
   * - ``tx_fifo``
     - pcs_clk, tx_clk
     - Four macros, Gray pointers, flush handshake
     - One stage of local flops in front of every macro, one capture stage behind it
   * - ``tx_spe_gearbox``
     - tx_clk
     - Four-word byte buffer that returns 0, 8 or 9 payload bytes in the frame builder's lanes
     - Byte pointer and buffer loop in one cycle, answer two cycles after the request
   * - ``tx_frame_builder``
     - tx_clk
     - Frame position, overhead and fixed stuff, B1, B2, B3, REI and RDI, scrambler
     - Line word from a flop at the south centre
   * - ``rx_framer``, ``rx_aligner``
     - rx_clk
     - Port register, A1/A2 search at ``FRAMER_OFFSETS`` bit offsets on a 144-bit window, two-stage shifter
     - Compare at every searched offset in one stage, shifter in two stages
   * - ``rx_descrambler``, ``rx_bip``, ``rx_b2``
     - rx_clk
     - Descrambling, B1 and B3 counts, B2 accumulator and compare in row 4
     - B2 error count (72 bits) summed over three cycles
   * - ``rx_overhead``, ``rx_pointer``
     - rx_clk
     - K1/K2, M1, J0/J1 and C2 bytes, G1, pointer interpreter and justification tracking
     - Outputs registered and aligned with their word
   * - ``rx_payload``
     - rx_clk
     - Payload classification, pre-alignment and compaction into 128-bit words
     - Classification and pre-alignment in earlier stages, compaction loop in one cycle
   * - ``rx_fifo``
     - rx_clk, pcs_clk
     - Four macros, Gray pointers, flush handshake, drives ``pcs_rx_*``
     - As ``tx_fifo``
   * - ``wis_ahb``, ``wis_regs``
     - hclk
     - AHB-Lite slave, registers, defect integration, counters, trace and C2 acceptance
     - Outputs from flops, reads with one wait state
   * - ``wis_cdc``
     - all
     - Handshakes between the functional domains
     - Two-stage synchronisers

``FRAMER_OFFSETS`` is 36. The first synthesis gave 54,056 cells at 72 offsets and 53,812 at 36, both well above
the first estimate of 31,000 instances, so the end of the accepted range that comes nearer was taken. Framing then
takes up to three frames.

Fixed latencies
~~~~~~~~~~~~~~~

A TX FIFO read must deliver its data to the gearbox within four tx_clk cycles of the request, because that is all the
slack the four-word buffer holds at 9 bytes a cycle. The gearbox raises ``fifo_read_request`` in cycle 0 from its own
flops (``reserved``, ``last_request``) and the FIFO's registered read level and flush flag. Every later step is a
register on the rising tx_clk edge that ends a cycle, and edge 0 ends cycle 0.

======  ==========================================  =============================================================
Edge    Registers                                   Event
======  ==========================================  =============================================================
0       ``tx_fifo``: ``read_issue`` and the four    The request is registered. The read enable is the only
        ``macro_read_enable`` copies, one at each   decision of cycle 0, because the ``macro_read_address``
        macro                                       copies already hold the next entry.
1       The four macros                             The macros sample ``B_MEN``, ``B_REN`` and ``B_ADDR`` at
                                                    ``B_CLK``, and ``read_sampled`` follows ``read_issue``.
2       ``tx_fifo``: ``captured_data`` beside each  The data flops capture ``B_DOUT``, and ``fifo_read_valid``
        macro, ``fifo_read_valid``                  follows ``read_sampled``.
3       ``tx_spe_gearbox``: the ``slot`` that       The word is written into the buffer and its 16 bytes are
        ``write_slot`` selects, ``available``       counted in ``available``.
======  ==========================================  =============================================================

The gearbox can take the new bytes in cycle 4. The latency is therefore four tx_clk cycles counted from the cycle that
raises the request, or three from the edge that registers it, which meets the limit. The capture flops drive the
gearbox directly, with no transport stage. ``make tx-read-latency`` holds every read to this latency with an
assertion in the RTL testbench runs that read the FIFO.

The RX compaction loop closes in one rx_clk cycle. The fill count (0 to 15) selects the placement shift of a
pre-aligned group of up to 9 bytes into a 25-byte buffer and decides the FIFO write enable when the fill reaches 16.
The count of bytes in the word and their compaction into the low lanes are computed in the two stages before, so the
loop holds only the fill-count shift and its update. The TX gearbox loop, byte pointer to buffer selection and back,
is the matching loop on the transmit side. Both loops are groups of the skew schedule below.

FIFO rules
~~~~~~~~~~

Each rate FIFO is four macros side by side, 128 bits by 256 entries, with port A writing and port B reading. Every
macro input comes from a flop placed at that macro, and every macro output is captured by a flop placed at that macro.
The macro has no handling of a read and a write to one entry, so the following rules keep them apart.

* The Gray write pointer is published from the stage that writes the macro, after the write edge, never from an
  earlier stage. A read of an entry before its write would return old data, which the testbench finds because it
  checks every payload byte against its model.
* The writer stops at a level of 256 minus the words in flight, which is 248. The write-side level counts words in
  flight, so a word accepted on the last cycle before ready falls still has an entry.
* TX payload starts, and restarts after an underflow, only at word 71 of a row and only once the read-side level is at
  least 16 words. Underflow is counted only after such a start. The 16 words cover the request latency and the delay of
  the pointer synchroniser, so the first row after a start cannot run dry while the PCS keeps supplying.
* A reset of either side sets that side's flushing flag, which only the other side's synchronised acknowledge clears.
  While it is set the reader sees the FIFO empty, the writer sees it full and both synchronised pointer copies are held
  at zero.

Crossings
~~~~~~~~~

Every crossing between functional domains is in ``wis_cdc`` or in a FIFO, and each uses ``wis_sync`` with two stages.
The FIFOs cross Gray pointers and flush acknowledges. ``wis_cdc`` uses a four-phase handshake. The sender holds the data and raises a level
request, and the receiver takes the data on the synchronised rising edge of the request. A level request is used in
place of a toggle because a toggle flop that is reset in mid-transfer looks like a new request. The sending side sums
counts while a transfer is under way. The crossings are listed in
the Galibier-WIS units, Crossings.

In ``func`` the functional clocks are asynchronous to each other. Every path between two of them ends at a
synchroniser or at a register that takes held or Gray-coded data, so it is bounded by a maximum delay of the shorter of
the two periods, with clock latency ignored and no hold check. The bound keeps the bits of one pointer value within
one capturing cycle of each other, and lets held data settle before the request that announces it. The three line and
PCS resets enter only their own synchronisers and are bounded to one tx_clk period in the same way.

Size
----

The Galibier-WIS hand-off sheet estimated about 31,000 instances, and the first plan split them into 13,000 cells for
transmit, 15,000 for receive and 3,000 for control, with 11,200 flops among them. The first synthesis of the frozen
RTL, whose flat netlist every later stage and the sign-off runs read, has 50,044 cells, 14,313 of them registers, plus
5,446 buffers and 2 tie cells, which makes 55,492 in all. Its standard cells take 1,102,173 um2 with plain flops, and
the eight SRAM macros take 770,133 um2. These figures, at ``FRAMER_OFFSETS`` = 36, replace the estimate as the planned
size.

The flat netlist names only its registers by unit. To get the cells of each unit, ``make unit-sizes`` synthesizes the
same RTL with the same libraries, constraints and settings but keeps every module, so that each cell stays in the
module whose RTL it implements. Cells are counted as the sign-off size check counts them, as logic cells and registers
without buffers and ties. The next column adds the buffers and ties, and the areas are those of synthesis, with plain
flops. The table is typed in from the output of ``make unit-sizes``, which also writes it to
``unit_sizes/unit_sizes.rst`` in the build folder.

==================================================== ========= ============ ========= ============
Unit                                                     Cells With buffers Registers   Area (um2)
==================================================== ========= ============ ========= ============
``tx_pcs_gearbox``                                       2,102        2,410       273       32,725
``tx_fifo``                                                781          798       425       24,387
``tx_spe_gearbox``                                       3,119        3,522       614       55,844
``tx_frame_builder``, ``tx_scrambler``, ``tx_bip``       2,076        2,178       507       41,185
``tx_b2``                                               11,142       12,806     3,508      268,787
``rx_framer``, ``rx_aligner``                            2,263        2,467       491       43,601
``rx_descrambler``, ``rx_bip``                           1,251        1,288       348       26,893
``rx_b2``                                               11,931       13,592     3,709      280,919
``rx_overhead``, ``rx_pointer``                          1,567        1,596       486       34,039
``rx_payload``                                           2,025        2,238       492       39,482
``rx_fifo``                                              1,280        1,375       542       33,860
``wis_ahb``                                                135          147        45        3,045
``wis_regs``                                             8,343        9,046     1,733      153,993
``wis_cdc``                                              1,663        1,699       994       55,209
``wis_sync``, ``wis_reset_sync``                           152          152       146        7,207
``wis_clock_gate``, ``wis_clock_mux``                       17           17         0          481
``wis_sram_2p``                                              0          312         0        2,264
``galibier_wis``                                            80          196         0        1,381
SRAM macros (8)                                              -            -         -      770,133
Total, every module kept                                49,927       55,839    14,313    1,875,434
Total, flow netlist                                     50,044       55,492    14,313    1,872,306
==================================================== ========= ============ ========= ============

The synchronisers, clock gates and clock muxes are counted in their own rows wherever they are instantiated. With
every module kept the design has 117 cells fewer than the flow netlist and 347 more with buffers and ties (0.2% and
0.6%). Nothing is optimised or shared across a kept module's ports, so each module is mapped and buffered on its own,
and the eight SRAM wrappers alone add 312 buffers on their tied-off pins. The registers of every unit are the same in
both netlists, because both keep every register, and the script checks them against the register names of the flow
netlist.

Transmit is the ``tx_`` units, receive the ``rx_`` units and control the AHB slave, the register map and ``wis_cdc``.

================  ===============  ========  ===================  ==========
Part              Estimated cells  Cells     Estimated registers  Registers
================  ===============  ========  ===================  ==========
Transmit          13,000           19,220    5,000                5,327
Receive           15,000           20,317    5,200                6,068
Control           3,000            10,141    1,000                2,772
Wrappers and top  -                249       -                    146
Total             31,000           49,927    11,200               14,313
================  ===============  ========  ===================  ==========

Most of the growth is in three units. The B2 units hold 11,142 and 11,931 cells because each keeps a 1,536-bit
accumulator and a 1,536-bit result (3,508 and 3,709 registers with their word and strobe copies) and gives every
accumulator bit its own lane select and XOR, and the register map holds 8,343 cells and 1,733 registers where the
estimate gave 3,000 cells to the whole control part. Together these three units hold 31,416 cells, more than the whole
estimate, and the other units take 18,511.

The specification's ``cells`` value of 62,000 is the planned size that the sign-off size check reads. The check counts
the synthesized cells without buffers and ties and passes up to 1.5 times that value, which is 93,000. Run 10 counted
the 50,044 cells of the flow netlist, 19% under the planned size. Cells that the layout adds are not counted against
it.

The ECO layout of run 10 holds 70,160 instances beside 147,384 fill cells. ``make instance-count`` sorts them from
its DEF with ``scripts/instance_count.py``, and the next table is typed in from its output. An instance whose name is
in the synthesized netlist counts as a synthesis cell, and the others are sorted by the name that each layout step
gives them (``rebuffer``, ``fanout``, ``load_slew`` and ``max_cap`` for repair, ``input`` and ``output`` for port
buffers, ``clkbuf`` and the clock script's own names for the trees, ``hold`` and ``eco_macro_hold`` for hold,
``ANTENNA`` for diodes). The script fails on an instance that fits none of these.

==================================================  ========
Instances                                           Count
==================================================  ========
Logic cells from synthesis                          35,390
Registers from synthesis, swapped to scan flops     14,313
Buffers and tie cells from synthesis                9
SRAM macros                                         8
Repair buffers and inverters                        12,472
Port buffers                                        522
Clock tree buffers, feeds and schedule delays       4,728
Hold buffers and delay cells                        658
Tie cells added in the layout, at the SRAM pins     2,032
Antenna diodes                                      28
Total                                               70,160
==================================================  ========

Placement takes out all but 7 of the 5,446 synthesis buffers, and 341 inverters, and buffers the placed nets again.
Of the repair cells 3,869 are inverters. The scan swap changes the master of every register and adds no instance.
Detailed placement gives each of the 254 tied pins of every SRAM its own tie cell. The kit needs no tap cells.

Clocks and modes
----------------

=========  ===========  =====================  ==================  ==================================
Clock      Period (ns)  Uncertainty (ns)       Enters              Reaches
=========  ===========  =====================  ==================  ==================================
tx_clk     7.233        0.22 / 0.05            south centre        TX datapath, TX FIFO read ports
rx_clk     7.233        0.22 / 0.05            south centre        RX datapath, RX FIFO write ports
pcs_clk    12.8         0.384 / 0.05           north centre        PCS gearbox, TX FIFO write ports,
                                                                   RX FIFO read ports
hclk       16.0         0.48 / 0.05            west                AHB slave, registers, counters
scan_clk   40.0         1.2 / 0.05             south centre        every register, through the muxes
=========  ===========  =====================  ==================  ==================================

The rx_clk period is that of 138.24 MHz + 20 ppm, which rounds to the same 7.233 ns. The uncertainty is given as setup /
hold. Setup is 3% of the period and hold is 50 ps. Once clocks are propagated these cover jitter and margin only. Before
CTS the clocks are ideal, and the constraints add a skew estimate of 0.3 ns to the setup uncertainty and 0.1 ns to the
hold uncertainty of every clock. They set no latency on the macro clock pins, so until the tree is built every scheduled
sink is timed at zero offset. On-chip variation stays in a 5% derate (0.95 early, 1.05 late) on cells and nets.

The corners are slow (1.08 V, 125 °C) for setup and hold, and fast (1.32 V) for hold. The standard cells are
characterised at fast at −40 °C, and the macro's only fast library is at −55 °C, so the fast corner combines those two
libraries.

Every domain has a ``wis_clock_mux`` at the root of its tree that passes scan_clk while ``test_mode`` is high.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks and what is timed
   * - func
     - 0
     - 0
     - Four functional clocks, asynchronous except the paths named above
   * - shift
     - 1
     - 1
     - scan_clk only, at every mux, scan paths and clock gates
   * - capture
     - 1
     - 0
     - scan_clk only, at every mux, functional paths including those between domains

``func`` and ``shift`` are the sign-off modes. Neither times scan capture, because ``func`` treats the domains as
asynchronous and ``shift`` holds ``scan_en`` at 1. In capture one scan_clk edge launches from one domain's flops and
the next captures in another's, through the same paths as the functional crossings. The project's own capture timing
script therefore times the capture mode at both corners, for setup and hold, with paths between domains included, and
the mean register arrivals of any two domains must lie within 0.3 ns of each other in capture. Hold repair covers the
capture mode as well as ``func`` and ``shift``.

Resets
~~~~~~

Each reset acts on its own domain only, with the effects given in the Galibier-WIS interface, Resets. ``tx_rst_n``,
``rx_rst_n`` and ``pcs_rst_n`` assert asynchronously and release through a ``wis_reset_sync`` of their domain.
``hresetn`` is released synchronously to hclk by the AHB protocol, so it resets every hclk register directly and is
timed as an hclk input with recovery and removal checks. This matters most for registers that a bus write can reach.
With a synchronised reset, a write in the first hclk cycle after release would land while the register is still held.
``test_mode`` holds all four resets inactive. No port accepts a transfer while the logic behind it is in reset.

Floorplan
---------

The outline is a 4:1 strip between the PCS on the north side and the line-side serializer interface on the south
side. Its core area is sized before scan insertion, so every flop is counted at the area of its scan flop.

.. math::

   A_\mathrm{core} = \frac{N_\mathrm{flop} \times 63.5\,\mu\mathrm{m}^2 + A_\mathrm{other\ cells}
   + 8 \times 96{,}266.6\,\mu\mathrm{m}^2}{0.52}

The scan flop sg13g2_sdfrbpq_1 is 63.5 um2 against 49.0 um2 for sg13g2_dfrbpq_1, and each macro is 702.83 x 136.97
um. The plan's first estimate was 11,200 flops and 19,800 other cells, which gave a core of about 3,600 x 900 um. The
first synthesis of the full RTL replaced it with 14,327 flops and 1,301,340 um2 of standard cells at scan area, so
the core is 3,990.72 x 997.92 um (3,983,600 um2) at 52.0%, as the Galibier-WIS floorplan derives. That outline joins
the limits at RTL freeze.

=====================  =====================================================================================
Item                   Placement
=====================  =====================================================================================
TX FIFO macros         Row along the north core edge, in R0 so that their pins face south into the core. Two
                       west and two east of a centre gap of about 600 um.
RX FIFO macros         The same row along the south core edge, in MX so that their pins face north.
Spacing                20 um between the macros of a pair, 30 um keep-out on the pin side. A pair is 1,425.7 um
                       wide, so (3,990.72 − 2 x 1,425.7 − 600) / 2 = 269.7 um remain at each end of a row.
Logic band             997.92 − 2 x (136.97 + 30) = 664 um between the keep-outs.
TX logic               Northern half of the band, near the TX FIFO pins. PCS gearbox and PCS port registers at
                       the north centre.
RX logic               Southern half of the band, near the RX FIFO pins. Framer, aligner and line registers at
                       the south centre.
hclk block             West end, with the AHB and scan pins.
B2 accumulators        About 250,000 um2 each with their result registers, spread along their half of the band.
                       The strobes and data lanes are registered at the B2 block and replicated per quarter.
=====================  =====================================================================================

The north centre gap holds the 265 PCS pins and the south centre gap the 149 line, clock and reset pins. The 122 AHB
and scan pins are on the west edge. Signals route on Metal1 to Metal5. Pins on the north and south edges are on
Metal4, pins on the west edge on Metal3.

Power grid
~~~~~~~~~~

The grid uses Metal1 rails along the standard-cell rows, Metal5 horizontal straps over the macro rows and TopMetal1
vertical straps. The Metal5 straps cross the macros' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and connect to
them, with ``VDDARRAY!`` on the block's VDD. The TopMetal1 straps connect to the Metal5 straps and, in the logic band,
straight down to the rails, and they are the block's supply pins. TopMetal2 is left to the chip. The grid builder could
not place Metal5 straps parallel to the rails across the logic band (its channel repair failed), so the band has no
Metal5 straps. The strap widths and pitches are those of the Galibier-WIS floorplan, Power grid.

Static IR drop is judged from feed points where the chip's TopMetal2 straps would cross the TopMetal1 straps, at the
pitch stated in the Galibier-WIS integration notes, Supply. The limit is 3% per rail, and this level takes the whole
budget. The workload run gives the activity for the power figures.

Clock trees and skew schedule
-----------------------------

Each clock has its own tree from its entry point, with the test mux at the root. The strip is 3.6 mm long, so trees
are built from the centre outwards with double-width trunks. Insertion delay must stay at most 2.7 ns at every sink,
scheduled sinks included, in both modes. Skew must stay within 0.6 ns among the unscheduled sinks of a domain. The
clock transition at the macro clock pins must stay at most 0.19 ns at slow, because the macros' input hold times grow
with it (A_DIN hold is 1.20 ns at a 0.6 ns transition).

In ``shift`` scan_clk enters at the south centre and reaches the tx_clk and rx_clk muxes beside it, the pcs_clk mux
900 um away and the hclk mux 1.8 mm away. Each tree's ``func`` target leaves room for that feed, which the
Galibier-WIS design review found missing in R9. The feed delays below
and the resulting ``shift`` means are estimates that the project's clock report replaces. That report gives insertion
and skew in both modes at both corners, the difference between domain means in capture, and the skew schedule.

The pcs_clk tree aims at 2.15 ns instead of the first plan's 2.0 ns. At 2.0 ns the far RX FIFO read branch could not
be made late enough and ended 0.736 ns early of the mean, outside the tolerance of its offset.

=========  ====================  ==================  =================
Domain     ``func`` mean, slow   scan_clk feed       ``shift`` mean
=========  ====================  ==================  =================
tx_clk     2.2 ns                0.1 ns              2.3 ns
rx_clk     2.2 ns                0.1 ns              2.3 ns
pcs_clk    2.15 ns               0.35 ns             2.5 ns
hclk       1.5 ns                0.7 ns              2.2 ns
=========  ====================  ==================  =================

Schedule
~~~~~~~~

The macros and the two loops need a useful-skew schedule. An offset is measured from the mean arrival at the domain's
unscheduled registers, in ``func``, at each corner. Each measured offset must lie within ±0.15 ns of its planned
value at each corner, and hold and setup must pass with every offset at either end of that tolerance.

=====================  =============================================  =========  ===============================
Group                  Sinks                                          Clock      Planned offset, slow / fast (ns)
=====================  =============================================  =========  ===============================
TX FIFO read           B_CLK of the four TX macros                    tx_clk     −0.9 / −0.45
TX FIFO write          A_CLK of the four TX macros                    pcs_clk    −0.9 / −0.45
RX FIFO write          A_CLK of the four RX macros                    rx_clk     −0.9 / −0.45
RX FIFO read           B_CLK of the four RX macros                    pcs_clk    −0.9 / −0.45
RX compaction loop     Fill count and placement buffer registers      rx_clk     0 / 0
TX gearbox loop        Byte pointer and buffer registers              tx_clk     0 / 0
=====================  =============================================  =========  ===============================

The checks use the macro's Liberty figures at a 0.19 ns clock transition, over the data transitions that a local flop
gives, and the scan flop's figures into one macro pin (about 8 fF). The macro's setup times on address and data are
negative and are left out.

=====================================  ==============  ==============
Figure (ns)                            Slow            Fast
=====================================  ==============  ==============
Read access, B_CLK to B_DOUT (10 fF)   5.35            1.94
A_DIN hold                             1.04 to 1.09    0.39 to 0.42
A_ADDR and B_ADDR hold                 0.97 to 1.02    0.40 to 0.43
A_WEN, A_MEN, B_MEN setup              up to 0.45      up to 0.20
Scan flop clock to Q                   0.35            0.16
Scan flop setup / hold                 0.2 / 0.15      0.1 / 0.1
=====================================  ==============  ==============

The margins below use a launching or capturing local flop at the domain mean, 0.05 ns of wire, and the placed
uncertainties. Margins are before the 5% derate, which takes about 0.1 ns at slow and 0.05 ns at fast from these short
paths. The read path also loses 5% of the access time to the derate.

=======================================  =======  ==========  ===========  ===========
Margin (ns)                              Corner   Early end   Plan         Late end
=======================================  =======  ==========  ===========  ===========
Macro input hold (A_DIN)                 slow     +0.31       +0.16        +0.01
Macro input hold (A_ADDR, B_ADDR)        slow     +0.38       +0.23        +0.08
Macro input hold (A_ADDR, B_ADDR)        fast     +0.33       +0.18        +0.03
Macro input setup (A_WEN), tx_clk        slow     +5.11       +5.26        +5.41
Read data setup, tx_clk                  slow     +2.46       +2.31        +2.16
Read data hold                           fast     +1.19       +1.34        +1.49
=======================================  =======  ==========  ===========  ===========

The early end of the tolerance is 0.15 ns earlier than the plan (−1.05 ns at slow, −0.60 ns at fast) and the late
end 0.15 ns later (−0.75 ns and −0.30 ns). Hold at the macro inputs is worst at the late end. There the margin of
0.01 to 0.08 ns at slow and 0.03 ns at fast is smaller than the derate plus the spread of the local flops within the
domain's skew, so hold repair adds a delay cell to those inputs. This costs no setup, because the same inputs have
about 5 ns of setup margin. One or two delay cells on each of the 384 address and data inputs of the eight macros come
to at most 12,500 um2, under 1.5% of the standard-cell area against the limit of 8%.

Read data setup is worst at the late end as well. Its 2.16 ns, about 1.8 ns after the derate, is what is left for the
wire to the capture flop and that flop's own skew. Without the offset it would be about 1.0 ns. On the pcs_clk side
the same paths have about 5.4 ns more. Every margin in the table is positive at both ends of the tolerance before the
derate, and after it only the macro input hold at the late end can fall short, which hold repair closes.

Loop groups
~~~~~~~~~~~

Both loop groups stay at the domain mean, 0 ns at slow and at fast, because neither loop needs skew. The worst path of
each loop keeps more than 3.2 ns of setup slack at slow, and an offset would only move fast-corner hold margin from the
loop onto the registers next to it. The figures below come from the ECO layout of run 10, timed by ``make loop-paths``
in ``func`` with propagated clocks, one corner a session and the flow's own extraction. A loop path starts and ends at
a loop register. In ``rx_payload`` these are the fill count, the pending flag, the placement buffer and the FIFO write
enable, and in ``tx_spe_gearbox`` the byte pointer, the byte count ``available`` and the slot registers.

==============  ==========================================================  ======  =========  =========
Loop            Path                                                        Check   Slow (ns)  Fast (ns)
==============  ==========================================================  ======  =========  =========
RX compaction   ``compaction_fill[0]`` to ``compaction_buffer[69]``         Setup   +3.264     +5.471
RX compaction   ``compaction_buffer[62]`` to ``compaction_buffer[190]``     Hold    +0.609     +0.211
RX compaction   ``compaction_pending`` to ``fifo_write_enable``             Setup   +5.598     +6.429
RX compaction   ``compaction_pending`` to ``fifo_write_enable``             Hold    +1.087     +0.421
TX gearbox      ``available[1]`` to ``available[6]``                        Setup   +3.223     +5.440
TX gearbox      ``slot[300]`` to itself                                     Hold    +0.696     +0.257
TX gearbox      ``read_pointer`` to ``read_pointer[5]``                     Setup   +4.721     +6.063
TX gearbox      ``read_pointer[0]`` to itself                               Hold    +0.765     +0.283
==============  ==========================================================  ======  =========  =========

The first two rows of each loop are its worst setup and hold paths, which are the same paths at both corners. The
other rows are the worst paths into the FIFO write enable and around the byte pointer.

To cover the tolerance, the clock pin of every register in a group is moved to each end of ±0.15 ns. The slack of each
path inside the group, into it and out of it then changes by the difference between the moves of its two registers,
and registers outside the group stay where they are. This is the arithmetic that ``make schedule-margin`` applies to
the macro clock pins, which does not cover the loop groups. The offsets are those measured on the layout.

==============  ======  ==================  ===========  ==========  ===========  ==========
Group           Corner  Offsets (ns)        Early end    Early end   Late end     Late end
                                            setup (ns)   hold (ns)   setup (ns)   hold (ns)
==============  ======  ==================  ===========  ==========  ===========  ==========
RX compaction   slow    −0.011 to +0.018    +3.057       +0.382      +3.264       +0.336
RX compaction   fast    −0.003 to +0.012    +5.275       +0.035      +5.469       +0.019
TX gearbox      slow    −0.019 to +0.032    +2.787       +0.326      +2.830       +0.346
TX gearbox      fast    −0.013 to +0.004    +4.926       +0.007      +4.626       +0.016
==============  ======  ==================  ===========  ==========  ===========  ==========

Setup stays above 2.7 ns. Hold at fast comes down to 0.007 to 0.035 ns at the ends, and in every case the worst path
is a scan connection across the group's edge, from a register's Q to the SCD pin of the next register in its chain,
which ``func`` times although ``scan_en`` is 0. The loops' functional paths across the edge keep at least 0.051 ns. The
move is applied to the slack as arithmetic, so a real delay at the late end would lose up to 0.008 ns more to the 5%
derate, and every figure stays positive. The hold at the group's edge as placed, 0.151 to 0.188 ns at fast, is what
the tolerance itself needs, so the schedule keeps both groups at 0 / 0 ns. ``make loop-paths`` fails when any of these
figures falls below zero, and ``make signoff`` runs it.

The figures put every register of a group at the same end. The registers hang on the domain's balanced tree and arrive
within 0.051 ns of each other. A split of one group's registers to opposite ends of the tolerance, 0.3 ns apart, was
not timed. For setup it is budgeted, because it leaves 7.233 − 0.22 − 0.3 − 0.35 − 0.2 = 6.16 ns at slow for the loop
logic and the worst loop path would keep about 2.9 ns of slack. For hold it is not, because it would take up to 0.3 ns
from paths inside the group, where the group's own scan connections have only 0.139 ns (RX) and 0.148 ns (TX) at fast.

Port margins
~~~~~~~~~~~~

The port budgets are given in the Galibier-WIS integration notes, Ports, and count from the mean clock arrival at the
block's registers. Every port is registered at its edge, so the remaining time inside the block is large except on
the line side.

============================  ===========================================  =====================
Port group                    Time left inside the block (slow)            Use
============================  ===========================================  =====================
``line_tx_data``              7.233 − 3.3 − 0.22 = 3.71 ns                 clock to Q and wire
``line_rx_data``              7.233 − 2.9 − 0.22 − 0.2 = 3.91 ns           wire and setup
``pcs_tx_*`` in               12.8 − 5.8 − 0.384 − 0.2 = 6.42 ns           wire and setup
``pcs_rx_*``, ready out       12.8 − 5.1 − 0.384 = 7.32 ns                 clock to Q and wire
AHB in, AHB out               16.0 − 8.8 − 0.48 = 6.72 ns                  either direction
============================  ===========================================  =====================

No path runs from an AHB input to an AHB output, because the two budgets together exceed the period.

Test
----

The design has full scan with muxed-D flops. Synthesis maps to plain flops, the scan swap comes after the floorplan,
and the chains are stitched by location after global placement. There are 16 chains. A chain never crosses a clock
domain, so no lockup latches are needed, and chains are shared among the domains in proportion to their flops, at
least one each (about 700 flops a chain). A chain never ends on a synchroniser's first stage, so that the first
stage's only load stays the second stage, as the crossing check requires.

``test_mode`` selects scan_clk at every domain's clock mux and holds the resets inactive. ``scan_en`` drives the
muxed-D select of every scan flop and the test enable of every clock gate. Clock gates (``wis_clock_gate``) sit on the
error counters, the trace buffers and the B2 result registers, and their enable logic is itself scanned. The macros
are not covered by scan. Their BIST ports are tied off, and ``A_DLY`` and ``B_DLY`` are tied to 1 as the macro's
datasheet requires. A short simulation shifts a pattern through every chain in ``shift``.

Verification
------------

The interface specification and a SystemVerilog reference model come before the RTL. The model builds the transmit
line stream from the payload and configuration, computes B1, B2 and B3 independently of the RTL, and takes the
received line stream back to payload, defects and counter values. The self-checking testbench is written from the
specification by someone other than the RTL's author. Its four runs, each chosen by a ``+test=`` plusarg, took
39.1 s together in the sign-off simulator in run 10, a whole sign-off run with other checks on the same cores, within
the 40 s that sign-off sets for them. Phases that drive the line
from the model's frame generator stop the clocks they do not need, which keeps the receive checks within that time.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - ``test=workload``
     - Sustained loopback of at least six frames after lock with ``pcs_tx_valid`` held high, every payload byte
       checked, the four figures printed, activity for power
   * - ``test=receive``
     - Generated frames at several bit offsets and SPE start lanes: framing time, OOF after a bit slip, B1, B2 and B3
       errors with REI-L and REI-P, three frames above 255 B2 errors followed by clean frames, a frame whose B2 the
       bench computes on its own, increments, decrements, NDF runs, AIS-P, LOP-P, trace and C2 acceptance with TIM and
       PLM, RDI-P from the far end, rx_clk slips at 40% slow and 30% fast with the far-end REI totals
   * - ``test=resets``
     - rx_rst_n and hresetn alone in mid-traffic, a write of a non-default value in the first cycle after hresetn,
       rx_clk stopped in mid-traffic with LOS at the hclk side and RDI-L, zero M1 and RDI-P in every transmitted frame,
       then a second rx_rst_n followed by eight NDF frames, and an OOF that cuts a J0 message and a run of K2 = 06h
   * - ``test=transmit``
     - Payload start and forced underflows with ``TX_UNDERFLOWS``, random valid on a jittered pcs_clk, counter read
       and clear collisions, C2 writes during a frame, pcs_rst_n and tx_rst_n pulses shorter than the other side's
       clock period, tx_rst_n held (TX_INACTIVE), LOS and LOF timing, with the LOF clear counted again after a
       short OOF, then rx_rst_n in mid-frame while LOS and LOF are set, the first read after its release, the first
       receiver status after it with LOS and LOF clear, OOF and LOP-P set and the sticky bits kept, and LOF counted
       again from the release
   * - ``make tx-read-latency``
     - ``test=workload`` and ``test=transmit`` built from ``tb/bench.f`` with the TX FIFO read latency assertion
       bound into the RTL's ``tx_spe_gearbox``. The word of every read request must be written into a gearbox slot by
       the third tx_clk edge after the edge that registers the request (four cycles), and a flush drops the words in
       flight. The sign-off testbench may not reach inside the design, so this assertion runs only here, on RTL

Besides the testbench, the sign-off run covers the testbench on RTL and netlists, mutants from the first landing
whose testbench passes (surviving mutants get better tests), coverage from RTL freeze on, equivalence, crossings,
timing in both modes, the port budgets and the physical checks. The project's own scripts cover the chain shift
simulation, a short four-state simulation in which no control output is unknown after reset, the capture timing, the
clock report with the skew schedule, and the floorplan and scan check in CI.

RTL freeze
----------

The RTL is frozen at commit fb4f13a, the last that changed ``rtl/``. From here on an RTL change needs a reason from
a report, a review or a failing test, and it is made as an ECO with its own sign-off configuration.

The outline that 52% utilisation gives from the first netlist joins the sign-off configuration as goals on the die.

==================  =====================
Item                Frozen value
==================  =====================
Die                 4,006.08 x 1,013.04 um
Die area            4,058,319 um2
Core                3,990.72 x 997.92 um
Core area           3,982,419 um2
==================  =====================

Line test pattern change (release 1.1)
--------------------------------------

Release 1.1 adds a PRBS31 test pattern on the line side for the bring-up of the chip's serializer. A generator can
replace the transmitted frame by the 2^31 − 1 sequence of ITU-T Recommendation O.150, and a checker counts the
mismatches of the received line words against the same sequence. Release 1.0 (commit 8253081, RTL frozen at
fb4f13a) stays as it is and keeps building. The change is a functional ECO: the RTL and testbench changes are patches
in ``eco/`` that make applies to a copy, and the ECO stage edits the signed-off 1.0 layout without moving any of its
cells. What is seen at the ports and registers, including the lock rule, the register offsets, the counting around
the enable edges and the resets, is specified in the Galibier-WIS interface, Line test pattern.

Units
~~~~~

The new logic is three new units, instantiated in ``galibier_wis``. The 1.0 units change only where the pattern must
reach them.

=========================  =========  =========  ===================================================================
Unit                       Clock      Registers  Function
=========================  =========  =========  ===================================================================
``tx_pattern_generator``   tx_clk     33         TX enable synchroniser (2), sequence state (31). Gives the next 72
                                                 bits of the sequence and the select of the line output register.
``rx_pattern_checker``     rx_clk     133        RX enable synchroniser (2), last 31 bits of the word before (31),
                                                 stage 1 (nine 4-bit lane counts, all-ones and all-zeros flags,
                                                 valid: 39), stage 2 (7-bit word count, errored, valid: 9), lock
                                                 (4-bit run of clean words, lock, loss of lock: 6), error sum since
                                                 the last receiver status (22), held copy for hclk (22 + 2)
``wis_pattern_regs``       hclk       60         Control (2), captured copy (24), sticky loss of lock and the
                                                 previous watchdog state (2), error counter (32)
=========================  =========  =========  ===================================================================

In the 1.0 units the change is:

* ``tx_scrambler``: the line output register takes the pattern word while the select is set. This is one 2-input mux
  in front of the D pin of each of the 72 output flops, so every output still comes from a flop.
  ``tx_frame_builder`` passes the word and the select through.
* ``wis_ahb``: the read data of the new registers are ORed into the read data. The 1.0 read mux already returns 0 at
  the new offsets, so this is one AND-OR cell in front of the D pin of each of the 32 ``ahb_hrdata`` flops, with
  ``read_pending`` as the AND's second input.
* Ports only, with no 1.0 logic changed: ``wis_cdc`` brings out ``status_request``, ``status_acknowledge`` and the
  synchronised request and acknowledge of the receiver status, and ``wis_regs`` brings out ``silent``. Each of these
  registers becomes the port of its own name. ``u_rx_framer.line_word``, ``rx_frame_tick``, ``rx_status_valid``,
  the bus address and write strobe and the domain resets are already signals of the top.

Every input of a new unit is a 1.0 register output or a port, so the ECO finds each connection by the name of its
register or port. Each 1.0 net that feeds new logic gains exactly one load. Where a new unit uses such a signal more
than once (every bit of ``line_word`` feeds three predictions, the copy of the last 31 bits and the uniform-word
flags), the ECO puts one new buffer on the 1.0 net and drives the new loads from it.

Synthesis of the change
~~~~~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized whole with the 1.0 script and settings. That netlist is the reference of both
equivalence steps. The three new units are also synthesized each on its own, with the same libraries and settings,
and their cells are what the ECO copies into the layout, with the unit's instance name in front of every register
name so that the registers match those of the whole netlist. The 104 cells in front of 1.0 flops are single cells
that the ECO script places itself (``sg13g2_mux2_1`` and ``sg13g2_a21o_1``).

Checker pipeline
~~~~~~~~~~~~~~~~

The checker compares each of the 72 bits of ``line_word`` with the bits 28 and 31 before it, which come from the same
word or from its copy of the last 31 bits of the word before. That copy is loaded in every cycle, whether or not the
checker is enabled. Stage 1 counts the mismatches of each 8-bit lane and flags a word whose 72 bits are all ones or
all zeros. Stage 2 adds the lane counts into the word's count of 0 to 72, or 72 for a flagged word, and advances the
lock. Stage 3 adds the word's count to the sum since the last receiver status. At the launch of a status the sum
restarts at the count of the word that enters in that cycle, so no word is lost. At slow a stage is an XNOR3 and a
three-level adder tree (about 2.5 ns), a nine-input 4-bit adder tree (about 3.5 ns) or a 22-bit saturating add
(about 3 ns), against 7.0 ns after uncertainty.

Crossings
~~~~~~~~~

The error count and lock travel to hclk with the receiver status, on the existing four-phase handshake. The checker
computes the 1.0 launch condition from the same three registers (``rx_frame_tick``, ``status_request`` and the
synchronised acknowledge) and loads its held copy on it. Like the 1.0 held copy, it has no reset, so that an
rx_rst_n during a transfer cannot change it while hclk takes it. ``wis_pattern_regs`` captures that copy on the 1.0 capture
condition (synchronised request and not yet acknowledged), and counts it at the following ``rx_status_valid``, as the
1.0 counters do. The count field is 22 bits wide. A frame carries at most 72 x 17,280 = 1,244,160 errors, and the sum
saturates at 4,194,303, which only a handshake stalled for more than three frames (hclk stopped or hresetn held)
can reach. No 16-bit status lane is used, because it would carry only 65,535. The framer's frame counter, and so
``rx_frame_tick``, runs on in OOF and LOF, so a pattern that lasts longer than four frames still reports once a
frame.

The two enables go from hclk to tx_clk and rx_clk as levels through a two-stage ``wis_sync`` each. A level needs no
handshake, because a one-cycle difference at the switch only moves the first or last pattern word by one word. All
new paths between domains fall under the existing clock-to-clock bounds of one line clock period in the functional
constraints, so the SDC does not change. The ECO's sign-off configuration lists the 1.0 crossings and these three.

=======================================  =========  =========  ==========================
Crossing                                 From       To         Scheme
=======================================  =========  =========  ==========================
TX enable                                hclk       tx_clk     synchroniser, 2 stages
RX enable                                hclk       rx_clk     synchroniser, 2 stages
Error count, lock, loss of lock          rx_clk     hclk       held, taken on the
                                                               synchronised status request
=======================================  =========  =========  ==========================

Size and ECO estimates
~~~~~~~~~~~~~~~~~~~~~~

The estimates below are upper bounds, and the ECO's sign-off goals are set equal to them.

==============================  ===========  ===================================================================
Figure                          Estimate     Made of
==============================  ===========  ===================================================================
Cells added                     2,000        226 registers, about 1,100 logic cells, 104 cells in front of 1.0
                                             flops, about 90 tap buffers on 1.0 nets, about 70 clock, reset and
                                             scan enable buffers, and up to 400 repair and hold buffers
Cells removed or moved          0            Fill aside
Nets rerouted                   2,400        The new nets (at most one a new cell) and about 330 1.0 nets that
                                             gain or lose a pin: 72 line word bits, the 72 + 32 flop inputs, the
                                             bus address, strobe, ``read_pending`` and two write data bits, the
                                             status handshake registers, the clock, reset and scan enable nets
                                             that the new buffers join, and the scan nets where the chains open
==============================  ===========  ===================================================================

Placement, fill and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every 1.0 instance is locked. Each new cell starts at the mean position of the pins that it connects to, repeated
until the positions settle with the 1.0 cells fixed, so that the generator lands beside the line output flops (about
x = 1,810 um, y = 47 um), the checker beside ``u_rx_framer.line_word`` (x = 2,147 um, y = 50 um), the held copy
between the checker and ``wis_cdc``, and ``wis_pattern_regs`` beside ``wis_regs``. The fill is taken out only within
20 um of those start positions, the new cells are legalised by detailed placement with everything else locked, and
the routing follows. The core has 1.57 mm2 of fill, so space is not short.

Only the new nets and the 1.0 nets that gained or lost a pin are routed again. Their wires are removed, incremental
global routing gives them guides, and the router routes them with every other wire in place. Antennas are repaired
on the new nets only, and a 1.0 net that breaks the antenna rule is listed. The fill is placed again last, in the
gaps that are left. The router may still rip up a neighbour to finish, and the frozen check's ``nets_rerouted``
shows it against the estimate.

The new wires also run where the 1.0 abstract leaves the chip room on Metal2 to Metal5, so the abstract of the ECO
layout has more obstruction than that of 1.0. An ECO that kept every new wire inside the 1.0 obstructions was
tried, and global routing could not finish around the checker, where the new logic needs Metal2 and Metal3 at its
own cells.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

The new flops join the existing trees through new leaf buffers, so no 1.0 leaf net changes. The new flops of a domain
are clustered by location, at most eight to a cluster, and each cluster gets a new ``sg13g2_buf_4`` driven from the
parent net of the nearest 1.0 leaf buffer of the domain that drives no gated, scheduled or macro sink and whose
parent keeps at most eight loads. The new leaf then has the same parent and about the same insertion delay as its
1.0 siblings. The stronger ``sg13g2_buf_4`` is used because a new leaf often drives a longer wire to its group than
the 1.0 leaves do, and ``sg13g2_buf_2`` leaves broke the 150 ps clock slew limit at the typical corner. A leaf whose
parent lies more than 100 um away, or whose cluster spans more than 100 um, is an ``sg13g2_buf_8``. The new sinks are unscheduled. The project's clock report on the ECO layout must show insertion of at
most 2.7 ns at every sink, skew within 0.6 ns among each domain's unscheduled sinks, and every scheduled sink within
0.15 ns of its offset, at both corners. Reset pins and scan enables are fed the same way, from one new buffer on a
1.0 net of the same signal, through a tree of new buffers with at most eight loads each.

Each new flop is a scan flop (``sg13g2_sdfrbpq_1``). The new flops of each domain are ordered by location and spliced
in as one segment into the chain of their domain whose flops lie nearest, so each domain opens one scan connection.
The chains then hold up to 898 (tx_clk), 998 (rx_clk) and 1,157 (hclk) flops, and a shift takes 1,157 cycles in place
of 1,097. The scan shift simulation is run through every chain of the ECO layout.

Timing and sign-off
~~~~~~~~~~~~~~~~~~~

Timing repair on the ECO layout may add and size only new cells. The 1.0 instances and nets are dont_touch, so a
miss on a 1.0 path is shown and not repaired. The new flops are held in place and at their size while repair runs,
because their clock leaves are built before it: left free, repair moved flops of the pattern registers up to 700 um
from their leaves. Repair buffers their outputs instead. The cells that repair adds or sizes up are then legalised
with the fill taken out within 20 um of them, and the stage lists every new cell that this moves by more than 20 um. The mux in front of the line output flops adds about 0.2 ns to the 1.0
paths into them, which had more than 1.8 ns of slack. The tap buffers add one load to each 1.0 net that they join,
and the ECO script reports the fanout, slew and capacitance of every such net.

The ECO has its own sign-off configuration with the same limits, the patched design, the 1.0 crossings with the
three new ones, and a frozen table. That table starts from the 1.0 layout and keeps its ports, pins, pin order,
outline and placement, with the fill listed as an exception because it is taken out and placed again near the new
cells. Its goals hold cells moved to 0 and cells added and nets rerouted to the estimates above. Sign-off's
equivalence check compares the ECO netlist with the resynthesised patched RTL, and the project's equivalence proof
proves the ECO netlist equal to the patched RTL, as for 1.0. Every target of 1.0 must hold on the ECO layout in both
modes, with the project's own checks (capture, scan_en, loops, schedule margin, clock report, hold cells, the scan
shift and four-state simulations) run on it as on 1.0.

Verification
~~~~~~~~~~~~

The new checks ride in the four existing testbench runs. The reference model gives the sequence from the stated
state, and the testbench holds ``line_tx_data`` to it word for word after tx_rst_n. The checker is fed that
reference at bit offsets other than 0, with single errors, inverted, as constant ones and zeros, and from the looped
``line_tx_data``. Lock is checked with rx_clk stopped, and relock after each reset alone. Each pattern phase lasts
less than four frames, so that the framer stays in frame for the 1.0 checks that follow it. A reset of the receive or
transmit side makes the framer search again, so those checks and the stopped rx_clk come at the end of a run, where
no later check needs the frame, and only relock is checked after them. One phase at the end of a run lasts longer
than four frames, to show the counts and lock carried on while the framer is out of frame.

A count reaches the registers only with the next receiver status, so a check that reads a count waits for one or two
frames (about 0.36 s of simulation each). The 1.0 runs took 36.0 to 39.1 s in this project's runs and 43 s in
another rebuild of 1.0, against the 40 s that sign-off allows. The new checks need about a dozen such waits, so the
runs are expected to end over 40 s. The miss is then listed with its measured figure, and no check is shortened.

Next base layout (release 1.2)
------------------------------

Release 1.2 is the base layout for the chip's next tape-out. Its function is that of release 1.1, the 1.0 RTL with the
line test pattern, and nothing else in the function changes. It is laid out whole by the 1.0 flow, on the 1.0 outline
and pins, with spare cells, a ``scan_en`` tree, capture registers beside the macros, a covering abstract and metal
fill, so that the chip can take later changes by metal alone and go to tape-out.

Builds
~~~~~~

``rtl/`` and the 1.0 stage scripts stay as released, so 1.0 and 1.1 still rebuild byte for byte. Release 1.2 is
synthesized from the patched RTL copy that 1.1 already builds (``build/galibier_wis_test_pattern/src``) into its own
folder, ``build/galibier_wis_1_2``. Its stages run from ``build/galibier_wis_1_2/run``, a folder of links in which
``flow/settings.tcl`` is ``release_1_2/settings.tcl``, so the 1.0 stage scripts read the settings of 1.2 in place
of their own. Those settings keep every 1.0 value and add hooks, which run on a stage's database just before it is
saved.

=================  ======================================  =========================================================
Stage              Hook                                    Work
=================  ======================================  =========================================================
Global placement   ``release_1_2/capture_registers.tcl``   Places each B_DOUT pin's capture path beside its pin
Scan stitch        ``release_1_2/scan_enable_tree.tcl``    Builds the ``scan_en`` tree and keeps repair off it
Scan stitch        ``release_1_2/spares.tcl``              Adds the spare clusters, after the chains are stitched
Clock trees        ``release_1_2/spares_hold.tcl``         Sets the spare flops dont_touch once the trees stand
=================  ======================================  =========================================================

Spare cells
~~~~~~~~~~~

A cluster holds the cells below, 17 in all and 249.8 um2. The plan's first mix had one tie cell of each kind, but a
cluster has 32 inputs to tie and Liberty allows a tie cell eight loads, so each cluster has two of each. The flops'
clock, data, scan data and scan enable pins are tied low and their resets high. Every other input is tied, and every
output is open. No spare is on a chain or on ``scan_en``.

=====================  =====  ========================  ==========
Cell                   Count  Names                     Width (um)
=====================  =====  ========================  ==========
``sg13g2_sdfrbpq_1``   2      ``spare_<n>_flop<i>``     16.80
``sg13g2_nand2_1``     2      ``spare_<n>_nand<i>``     1.92
``sg13g2_nor2_1``      2      ``spare_<n>_nor<i>``      1.92
``sg13g2_inv_2``       2      ``spare_<n>_inv<i>``      1.92
``sg13g2_buf_4``       1      ``spare_<n>_buf0``        3.84
``sg13g2_a21oi_1``     1      ``spare_<n>_aoi0``        2.40
``sg13g2_o21ai_1``     1      ``spare_<n>_oai0``        2.40
``sg13g2_mux2_1``      1      ``spare_<n>_mux0``        4.80
``sg13g2_xor2_1``      1      ``spare_<n>_xor0``        3.84
``sg13g2_tielo``       2      ``spare_<n>_tielo<i>``    1.92
``sg13g2_tiehi``       2      ``spare_<n>_tiehi<i>``    1.92
=====================  =====  ========================  ==========

A cluster stands in two rows, the flops in the lower one, about 34 x 7.6 um. Its cells are placed FIRM on their rows
before detailed placement, so that legalisation moves the logic around them and each cluster stays where the grid
put it. Every spare but the flops is dont_touch from the start, and the flops become dont_touch once the clock trees
are built, because the tree builder stops on a flop that it may not touch.

Every standard cell must lie within 150 um (Manhattan) of a whole cluster, that is of the cluster's farthest cell. A
cell of a cluster lies at most about 21 um from the cluster's centre. The logic band between the macro rows' halos is
664 um high, so its grid has 7 rows 108 um apart and 20 columns 207.9 um apart, every other row shifted by half a
column. Every point of the band then lies within 108 um of a grid point, and within about 130 um of the farthest cell
of a cluster. The centre gaps (600 um wide) and the ends beyond the macro rows (269.7 um) reach 167 um into the macro
rows, beyond that grid. There the standard-cell area is sampled every 10 um, and clusters are added, each at the
legal place that reaches the most samples still beyond 120 um of a cluster, until none is left.

=======================================  ==============  =============================
Figure (runs 14 and 15)                   Value           Plan
=======================================  ==============  =============================
Clusters on the band's grid               137
Clusters in the centre gaps and ends      37
Clusters in all                           174             135 to 150
Spare cells                               2,958           2,000 to 2,300
Spare area                                46,093 um2      34,000 to 38,000 um2
Largest distance to a whole cluster       138.8 um        at most 150 um
=======================================  ==============  =============================

The grid in the macro rows is placed greedily, and it takes 37 clusters where about 20 might do. Together with the
second pair of tie cells this puts the spares about a quarter over the plan's estimate.

``scan_en`` tree
~~~~~~~~~~~~~~~~

``scan_en`` reaches 14,539 scan flops and 13 clock gates. The tree is built after the stitch from the leaves up: the
pins are split in halves along the wider side of their spread until each group holds at most eight, and each group
gets a buffer at its centre. The same is done for the buffers of each level until at most ten remain. From the
west-edge pin a trunk of ``sg13g2_buf_16`` runs along the middle of the strip, one buffer every 400 um, and each
trunk buffer feeds the top buffers nearest to it and the next trunk buffer. Every net of the tree and every buffer
is dont_touch, because later repair otherwise strings inverter pairs along it.

=====================  ======================  ===========
Level                  Cell                    Buffers
=====================  ======================  ===========
Trunk                  ``sg13g2_buf_16``       9
Level 3                ``sg13g2_buf_8``        4
Level 2                ``sg13g2_buf_4``        29
Level 1                ``sg13g2_buf_4``        228
Leaves                 ``sg13g2_buf_2``        1,819
=====================  ======================  ===========

Each pin is 6 to 13 buffers from the port, 4 levels below the trunk. The capture timing times ``scan_en`` as in 1.0
and, for 1.2, fails when its latest arrival at slow is more than 4 ns after the port.

Macro outputs
~~~~~~~~~~~~~

Only ``B_DOUT`` carries data out of a macro, and each of its 256 pins drives one cell, the hold multiplexer of its
capture register. After global placement the multiplexer, the inverter behind it and the capture flop are placed in
the first rows past the pin-side halo, straight below (TX) or above (RX) the pin, and detailed placement legalises
them there. The wire to each pin is then about 40 um. No ``B_DOUT`` may carry more than 32 fF at slow, half of the
macro's 64 fF. In 1.0 the worst carried 62.56 fF.

Skew schedule
~~~~~~~~~~~~~

The schedule is that of 1.0, derived again from the placed timing of 1.2 by ``release_1_2/schedule_window.tcl``. At
each corner it takes the worst slack at zero offset of each macro group's inputs, and of its read data, with ideal
clocks and the placement skew estimate. A macro clock ``d`` earlier than the domain mean gives input hold and read
data setup ``d`` more, and costs input setup and read data hold as much.

===============  ======  ============  ============  ============  ============  =======================
Group            Corner  Input setup   Input hold    Read setup    Read hold     Offsets with no repair
===============  ======  ============  ============  ============  ============  =======================
TX FIFO read     slow    +5.093        −0.434        +0.831        +4.996        −4.996 to −0.434
TX FIFO write    slow    +10.081       −0.625                                    −10.081 to −0.625
RX FIFO write    slow    +5.097        −0.701                                    −5.097 to −0.701
RX FIFO read     slow    +10.798       −0.484        +5.998        +5.157        −5.157 to −0.484
TX FIFO read     fast    +6.013        −0.252        +4.565        +1.735        −1.735 to −0.252
TX FIFO write    fast    +11.231       −0.316                                    −11.231 to −0.316
RX FIFO write    fast    +5.915        −0.345                                    −5.915 to −0.345
RX FIFO read     fast    +11.548       −0.279        +9.877        +1.798        −1.798 to −0.279
===============  ======  ============  ============  ============  ============  =======================

With the tolerance of ±0.15 ns, an offset of −0.9 ns at slow keeps every group inside its window, and −0.45 ns at
fast does so but for the two write groups at the late end, whose input hold hold repair then mends, as in 1.0. The
TX read data still needs about 0.8 ns of the offset at slow, so the schedule stays at −0.9 / −0.45 ns for the macros
and 0 / 0 ns for the loops.

Release 1.3: metal-only ECO
---------------------------

Release 1.3 is the chip team's second change request on the 1.2 masks: B1 error insertion in bit 8 of ``TX_C2`` and
no PLM_P on an accepted label of 01h (the Galibier-WIS interface, B1 error insertion and the equipped label). It is
built from the 1.2 spare cells on the routed 1.2 database and changes only Metal1, Via1, Metal2, Via2 and Metal3.
No cell is added, removed, moved or resized, and every front-end layer, Metal4 and above and their fill stay as in
1.2.

Function
~~~~~~~~

The RTL change stands in ``release_1_3/rtl.patch`` on the 1.2 RTL, and the testbench change in
``release_1_3/tb.patch``. ``make r13-source`` applies both after the 1.1 patches to a copy in
``build/galibier_wis_1_3/src``, so ``rtl/`` and the 1.2 stage scripts stay as released. The patch adds three flops and
a few gates:

=================================  ==========================  ========  ======================
Register                           Clock                       Reset     Takes
=================================  ==========================  ========  ======================
``u_regs.b1_insert``               hclk                        hresetn   bit 8 of a TX_C2 write
``u_cdc.config_held_b1_insert``    configuration launch gate   none      the register
``u_cdc.tx_b1_insert``             configuration capture gate  tx_rst_n  the held copy
=================================  ==========================  ========  ======================

The XOR on bit 0 of B1 sits where the frame builder still marks the B1 word, before scrambling. The scrambler adds a
sequence that does not depend on the data, so the line carries the inverted bit and the next B1, which sums the line
word, covers it. Inverting after scrambling would have needed a fourth flop, because no later stage marks the word.
A synthesis of the 1.3 RTL has 7 cells and 3 registers more than that of 1.2.

Spares used
~~~~~~~~~~~

The ECO stage (``release_1_3/eco_connect.tcl``) finds each connection point in the 1.2 database by its structure,
takes the nearest spares whose pins the router can reach, and writes the table of the spares that it uses,
``release_1_3/spares_used.csv``. It uses 16 spares in 7 clusters, against the plan's 24: three flops, four NAND2,
three NOR2, three MUX2, two OAI21 and one XOR2. The label term needs nine gates, because an accepted 01h must
take the place of the comparison only when bits 7 to 1 are zero. Hold on the new connections is met without spare
buffers (worst +0.124 ns at fast through a changed net).

Each used flop joins a chain of its own domain by rewiring scan data pins, and keeps its spare name, because a
renamed cell counts as one removed and one added. Every ``scan_en`` leaf already drives eight pins, so the flops take
``scan_en`` from nets above the leaves that have room: a second-level net and the trunk. The held copy's cluster
buffer lies under Metal2 that the router could not pass, and no other buffer lies within 100 um, so that flop takes
the trunk directly over about 153 um. Their clock pins join leaves with fewer than eight sinks of the hclk tree and
of the configuration launch and capture gates, and their resets join copies of hresetn and of the transmit reset
with room. No changed net has more than eight loads.

Routing
~~~~~~~

A net that gains or loses a pin keeps every 1.2 shape. The ECO connects the spares and cuts removed tie branches on
Metal1 to Metal3 in the database, then routes in a scratch session read from the DEF, in which every other net is held
as special wiring and each net that gains a pin keeps only its new pins and a landing on a Metal2 or Metal3 shape of
its own 1.2 wire. The router is limited to Metal1 to Metal3. The splice session adds the new wiring to the 1.2
database and stops on any added, removed, moved or resized cell, any changed wire on Via3 or above or on a held net,
or a net over a fanout of eight.

Sign-off's extraction joins two paths of a wire only where they share a node, a path's point or a via's point, so
each branch must join its 1.2 wire at a node. The router may end a branch anywhere on its landing. Where it ends
inside a 1.2 segment, the splice splits that segment at the point into two paths that draw the same metal. Where it
ends inside a patch or a via pad, the splice draws a connector from there to the node that the patch or via is drawn
from, inside metal already drawn. A further guard stops the stage on a branch that meets its wire off a node, and
``make r13-joins`` reads every net of the finished layout that way. ``make r13-guard-test`` shows each of the eight
guards stopping the stage on a fault that it alone catches. The fill is drawn again on every layer by the 1.2 fill script, which gives Metal4 and
above and Activ exactly as in 1.2, and ``make r13-gds-compare`` holds every layer outside the changed masks to the
1.2 GDS.

The ECO changes 52 nets (41 with a new branch or wire, 11 tie nets only cut), against a goal of at most 100, and
adds 1.9 um of Metal1, 1,647.7 um of Metal2 and 3,203 um of Metal3.

Checks
~~~~~~

The 1.3 sign-off configuration freezes the routed 1.2 layout: base layers, ports, pins, pin order, outline and the
clock tree, except for the three used flops that join it, and the layers Metal4, Via3, Metal5, Via4, TopVia1 and
TopMetal1. The goals are no cell added, removed, moved or resized and at most 100 nets routed again. The qualified
crossing of the transmit configuration names the held copy under its spare name. The project's checks that pass over
spares by name read the table of used spares (``SPARES_USED``) and pass over the unused ones only, so every used
spare is held to the rules of a functional register (``make r13-exclusion-test``). After the ECO the spare reach is
given per cell type, from every standard cell to the nearest unused spare of that type (``make r13-spare-reach``).

Release runs
~~~~~~~~~~~~

The figures of each configuration are written to ``runs/signoff.csv`` by a whole sign-off run with ``--record`` in
the working build. ``make release`` then rebuilds every layout from an empty build folder with the project's checks
(``make layouts``, 21 minutes in run 21), and runs each configuration's release bars once against those rows, with the
density runs of 1.2 and 1.3 after them. The sign-off runs share the host two at a time. One whole run with its tools
peaked at 21.5 GB at seven jobs and 17.9 GB at five (run 20), so two runs at five jobs each are planned for 36 GB,
under 40 GB of the host's 47 GB. On this host ``make release`` took 2 h 36 min (run 21), and ``make signoff`` is expected to take as long, so a
release is started first on a clean clone, with the host otherwise idle.

Release 1.4: receiver transfer cadence
--------------------------------------

Release 1.4 is the second metal-only change, made on the 1.3 layout. It launches the receiver's status to the hclk
side and its report to the transmitter from one free-running count of one frame time in place of the framer's frame
tick, and it states what the transmitter sends after ``tx_rst_n``, whose logic is unchanged. What is seen at the
ports and registers, with each bound derived below, is specified in the Galibier-WIS interface, Receiver transfer
cadence.

In 1.3 the frame tick follows the framer's window, which every ``rx_rst_n`` and every rephase restarts. The time between
two statuses then depends on where in the frame a reset or a rephase falls, and the hclk side's silence rule (two frame
times) and the transmitter's no-report rule can be reached by a reset of a few cycles.

Function
~~~~~~~~

The RTL change stands in ``release_1_4/rtl.patch`` on the 1.3 RTL. ``make r14-source`` applies it after the 1.1 and
1.3 patches to a copy in ``build/galibier_wis_1_4/src``. It adds the unit ``rx_launch_count``, whose tick takes the
place of ``rx_frame_tick`` in the two launch conditions of ``wis_cdc`` (``status_launch`` and ``report_launch``) and
in ``rx_pattern_checker``, which loads its held copy with the status.

No rx_clk counter of 1.3 can give the tick. The framer's window is the only one that repeats once a frame, and
rephases reload it, so the count is new logic. It is a 15-bit shift register with XNOR feedback from bits 14 and 13
(x\ :sup:`15` + x\ :sup:`14` + 1, a period of 32,767 values), cut to one frame time by a reload. The tick is a register
of its own, loaded from a decode of the value one shift before the tick value, and in the cycle in which it is high
the register loads the value 17,279 shifts before the tick value instead of shifting. From the reset the tick is high
after the 511th edge, so the first request rises at the 512th, and every 17,280 cycles after that.

The flops come from spares, which reset to 0, and all ones is the stuck state of XNOR feedback. The even bits are
stored inverted, so the reset value of 0 stands for 5555h, and every stage of the shift inverts. Each stage is then a
single NOR with the tick or NAND with the inverted tick, which also forces the reload value's bit. The constants are
given in the table.

=====================  ========  =====================================================
Value                  Stored    Meaning
=====================  ========  =====================================================
5555h                  0000h     Reset value
7FEAh                  2ABFh     Value decoded into the tick, 510 shifts after the reset
7FD5h                  2A80h     Value while the tick is high, 511 shifts after the reset
04C6h                  5193h     Reload, 17,279 shifts before 7FD5h
=====================  ========  =====================================================

The count takes 16 flops, one XOR for the feedback, 15 stage gates, 15 gates and inverters for the decode, one
inverter for the inverted tick and one buffer that spreads the tick over eight stages, 49 cells. A binary count needs
as many flops, but its carry chain, built from spares spread over ten clusters, missed setup by 4.4 ns at the slow
corner. The shift register has no path longer than the decode, six gates deep. ``release_1_4/launch_count_cells.py``
derives the constants, checks them against the RTL, writes the cell table that the ECO takes its spares for, and
proves the table equal to the RTL for all 32,768 stored values with the tick low and high.

The wait of 512 cycles has two reasons. The acknowledge synchronisers reset with ``rx_rst_n``, and the far side can
still take the transfer that the reset cut for up to 48 ns after the assertion (see below). An earlier launch could
rewrite the held copy while it is taken or raise a request that the far side never sees. The first launch must therefore
come at least 8 rx_clk edges after the internal release (7 x 7.23 ns = 50.6 ns). And on an all-zero line the framer's
LOS, which the reset clears, is set again at the 324th rx_clk edge after the release (the two synchroniser edges, the
zero flag, 320 zero words and the LOS register). A status launched before that would report LOS clear on a dead line and
restart the hclk side's LOS integration at every short reset.

Figures
~~~~~~~

The bounds are stated at both ends of the rx_clk tolerance. The Galibier-WIS hand-off sheet, Clocks, gives tx_clk
and hclk no tolerance, so they are taken at their nominal periods.

==================================  ===================================================================
Figure                              Value
==================================  ===================================================================
rx_clk period *P*                   7.23394 ns at −20 ppm, 7.23365 ns at +20 ppm (138.24 MHz ±20 ppm)
tx_clk period *P*\ :sub:`tx`        7.23380 ns
hclk period *H*                     16 ns
Frame time *T*                      17,280 *P*
Reset synchroniser                  Releases at the 2nd rx_clk edge, or the 3rd when the release meets
                                    the 1st
Launch count                        Tick 512 cycles after the internal release, then every 17,280
Handshake                           Two synchroniser stages and the capture edge, so the far side takes
                                    a request at its 3rd edge after it, or its 4th (2 to 4 far-side
                                    cycles)
Silence rule                        15,625 hclk cycles without a status, so two statuses 15,626 *H*
                                    or more apart
No-report rule                      Three transmit frame starts between two reports, which needs them
                                    34,562 *P*\ :sub:`tx` or more apart
==================================  ===================================================================

First transfer
  The request rises at the 514th rx_clk edge after the release at the port (2 + 512), or the 515th, which is at most
  515 *P* = 3.73 us at −20 ppm. The status is then seen at most 4 *H* later (3.79 us), and the report at most
  4 *P*\ :sub:`tx` later (3.75 us). The launch also needs the synchronised acknowledge low, which the acknowledge
  synchroniser gives from the far side's own value two edges after the release.

A transfer cut by the reset
  The far side's first stage takes the request at an edge at or before the assertion, the second stage one cycle later,
  and the capture one cycle after that, at most 2 *H* = 32 ns after the assertion (2 *P*\ :sub:`tx` = 14.5 ns for the
  report). The request, now low, reaches the second stage at most two cycles after the assertion, and the acknowledge
  falls one cycle later, at most 3 *H* = 48 ns after it (21.7 ns). This is the 48 ns above, after which the far side is
  idle. A request is lost only when the first stage did not take it before the assertion. That needs it to have risen
  less than one far-side cycle before the assertion, or less than two when the first sample is metastable and resolves
  to 0. The next launch comes at least 513 *P* = 3.71 us after the assertion, so the held copy, which has no reset, is
  never changed while it is taken.

Longest reset with no silence
  Across a reset of *R* cycles the gap between two statuses at the hclk side is less than the sum of four terms. The
  last status delivered before the assertion was launched less than *T* + 2 *H* before it, because a later launch within
  2 *H* of the assertion can be lost. Then come the reset, 515 *P* to the first request, and less than 2 *H* more
  far-side latency on the second status than on the first. The gap is therefore less than *R* + 17,795 *P* + 4 *H*, and
  no silence is raised while *R* *P* ≤ 15,622 *H* − 17,795 *P* = 249,952 − 128,728.0 = 121,224.0 ns. That is 16,757
  cycles (121.22 us) at −20 ppm. The same sum for the report, against 34,562 *P*\ :sub:`tx`, allows
  34,558 *P*\ :sub:`tx` − 17,795 *P* = 121,257.5 ns (16,762 cycles), so the status sets the bound. In a zero-delay
  simulation every first stage takes a request at the first edge and the reset synchroniser always releases at the
  second edge, so the sum there is *R* + 17,794 *P* + 2 *H*, and the first silence can come at 16,764 cycles.

Shortest reset that always raises them
  The gap is more than *R* + 513 *P*, because the last status before the assertion is taken at most 2 *H* after it, and
  the next request rises more than 513 *P* after the release and is taken more than 2 *H* after that. LOS by silence is
  therefore raised at every phase once *R* *P* + 513 *P* ≥ 15,626 *H* = 250,016 ns, that is from 34,050 cycles at +20
  ppm (246.31 us), under two frame times. Any 51,840 consecutive tx_clk cycles hold three transmit frame starts, so the
  no-report state is entered at every phase once *R* *P* + 513 *P* ≥ 51,840 *P*\ :sub:`tx` = 375,000 ns, from 51,329
  cycles at +20 ppm (371.30 us). When the last report came just before the assertion, a reset of two frame times leaves
  about 35,070 tx_clk cycles between reports, which hold a third frame start only when the first falls within about 510
  cycles after that report. Two frame times therefore always raise LOS at the hclk side, but RDI at the transmitter only
  at some phases.

RDI-L on the line
  The frame builder loads K2 into the overhead word from a register that follows RDI-L and the no-report state, so K2
  takes the state that stands while the line register holds word 38 of row 4, four words before its own. G1 and M1 are
  loaded one stage earlier, from the frame counter, so they take their state five words before their own. A report
  taken at a tx_clk edge changes the RDI bits and the count of frame starts at the next edge, and the pending sums,
  through the registered change, at the one after. The transmitter counts a frame start at the third edge before the
  first A1 word of the frame enters the line register, so K2 takes the no-report state 4 x 1,920 + 42 − 4 + 3 = 7,721
  edges after the frame start. The state can therefore begin at a frame start and end with a report before that
  frame's K2 byte, and RDI-L reaches the line only when the next report comes at least 7,721 cycles after the third
  frame start. At every phase that needs *R* *P* + 513 *P* ≥ (51,840 + 7,721) *P*\ :sub:`tx` = 430,852.1 ns, which
  holds from 59,050 cycles at +20 ppm (427.15 us).

Repeated resets
  A release adds a status when ``rx_rst_n`` stays high until the far side has taken the request, 515 *P* + 2 *H* =
  3,757.5 ns or 520 cycles at −20 ppm. Resets repeated every *Q* cycles, with *Q* under a frame time, give one status
  every *Q* cycles, so an integration of *N* statuses takes *N* *Q* cycles. With *Q* = 1,000, LOP_P, which every status
  after a reset carries, is declared after 20,000 x 1,000 x 7.23394 ns = 0.145 s instead of 2.5 s.

The line after tx_rst_n
  The frame builder reaches the line through five registers: the position, the lane classes, the overhead word, the
  unscrambled word and the line register. The reset clears the line register at once and resets the position register to
  row 0, word 0, the same position that the frame counter starts from. The first A1 word is therefore sent twice, at the
  6th tx_clk edge after the release (from the position register's reset value) and at the 7th (from the counter), with
  zero words before. The TX enable synchroniser clears with the reset and passes ``TX_ENABLE`` at the 4th edge, so the
  line register takes the first pattern word at the 5th and the words after edges 3 and 4 are zero. A release that meets
  the reset synchroniser's first edge shifts every word by one.

Release 1.3 for comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~

In 1.3 the longest gap between two frame ticks while the framer searches comes from a rephase in the last cycle of a
frame, 17,279 cycles after the previous tick. It suppresses the tick that was due and loads word 24 of row 0, from
which the next tick comes 17,257 cycles later. The gap is 17,279 + 17,257 = 34,536 cycles, 249.83 us at −20 ppm,
0.07% short of the silence rule. With the far-side spread of 2 *H* it reaches 249.86 us, still short of the
250.016 us that silence needs, so rephases alone never raise LOS. After ``rx_rst_n`` the window restarts at the
release, and the first request rises at the 17,283rd rx_clk edge after it. The gap across a reset is then up to
*T* + 2 *H* + *R* + 17,284 *P* + 2 *H* = 34,564 *P* + *R* + 4 *H*, which is two frame times plus the reset
(250.10 us + *R* at −20 ppm). At some phases even the shortest reset raises LOS and RDI.

Release 1.5: receiver defects and the held configuration
--------------------------------------------------------

Release 1.5 mends five faults of the 1.4 RTL against GR-253 and the handshake rule, and lays the mended RTL out again
as a new base layout. The rules as built are those of the Galibier-WIS interface, Framing, Pointer and Transmit
configuration.

Function
~~~~~~~~

The RTL change stands in ``release_1_5/rtl.patch`` on the 1.4 RTL. ``make r15-source`` applies it after the 1.1, 1.3 and
1.4 patches to a copy in ``build/galibier_wis_1_5/src``.

=================  ===================================================================================================
Unit               Change
=================  ===================================================================================================
``rx_framer``      ``pattern_seen`` marks a framing pattern found at the frame position with no zero run since. LOS
                   clears at the next pattern found while it is set, in frame or at the confirming check, and a
                   rephase sets it, since the rephase found the pattern
``rx_pointer``     The N bits are counted against 1001. Three or four matches enable NDF, none or one is a normal
                   pointer (three or four matches of 0110), and two is invalid
``rx_pointer``     ``steady_count`` counts frames since the last NDF taken, increment or decrement, not frames equal
                   to the active pointer
``rx_pointer``     An NDF is taken only outside LOP, and ``ndf_count`` stops at seven, so eight consecutive NDF
                   enables hold LOP until three identical normal values or three all-ones frames
``wis_cdc``        ``config_ready``, two flops that shift in ones, opens the configuration launch at the second
                   hclk edge after ``hresetn`` is released
=================  ===================================================================================================

An ``hresetn`` clears ``config_request`` at once. The transmitter's request synchroniser sees it fall at its second or,
after a metastable first stage, its third edge, at most 3 x 7.23 ns = 21.7 ns later, and until then a frame start can
take the held copy. ``hresetn`` acts on the hclk registers directly, and the bus releases it at most 8.8 ns after an
hclk edge (its input delay). ``config_ready`` is then full at the second edge after the release, and the launch's clock gate loads the held copy at the third. The copy therefore holds
for at least 3 x 16 − 8.8 = 39.2 ns after the request falls. With a single flop it would hold 23.2 ns, which leaves
1.5 ns for the request's wire and the clock trees.

Layout
~~~~~~

The mends change the pointer interpreter's classification and state logic, which synthesis spreads over many cells,
and add three registers, so 1.5 is laid out again from its own netlist rather than changed in metal. It is built by the
1.0 stages in ``build/galibier_wis_1_5`` from ``build/galibier_wis_1_5/run``, where ``flow/settings.tcl`` is
``release_1_5/settings.tcl``. Those settings are those of 1.2, with its hooks, spares and outline, and one more hook at
the clock tree stage, ``release_1_5/hclk_tree_delay.tcl``.

hclk has the shortest tree of the four domains. On the first 1.5 layout its routed register mean at slow was 1.912 ns
in func and 1.935 ns in shift, against 2.371 ns for pcs_clk in shift, whose registers take scan_clk through the far
scan feed. The domain means in shift, which capture shares, were then 0.436 ns apart against the 0.3 ns that the
clock report allows. The hook therefore delays the hclk tree behind its mux to a placed mean of 2.3 ns at slow, the
planned mean of rx_clk, and repairs hold again. The nearest delay cell is inserted only while it brings the mean
closer to the target. On the layout that was signed off (run 27) the hclk tree came out at a placed mean of 2.257 ns,
0.043 ns short, against a smallest delay step of 0.114 ns, so the hook added no cell, and the routed domain means in
shift were 0.211 ns apart.

The metal-only ECO stages of 1.3 and 1.4 are not needed for 1.5. The 1.3 stage stays in the build, since 1.3 is
released and rebuilt byte for byte. The 1.4 stage, its checks and its sign-off configuration stay in the tree as they
were, outside the build and CI.
