Floorplan
=========

Galibier-WIS is laid out as one flat strip between the PCS on its north side and the line-side
serializer interface on its south side. The TX FIFO macros sit along the north core edge, the RX
FIFO macros along the south core edge, and the logic fills the band between them. The figures
below are those of ``flow/settings.tcl``, and ``scripts/check_floorplan.py`` holds every placed
layout to them.

Outline
-------

The core is sized from the first synthesized netlist, with every flop counted at the area of its
scan twin, because the scan swap comes after the floorplan:

.. math::

   A_{core} = \frac{A_{cells} + n_{flops}\,(63.504 - 48.989) + 8 \cdot 702.83 \cdot 136.97}{0.52}

The core was sized from the netlist at RTL freeze, which had 14,327 flops and 1,301,340 um2 of standard cells with
the flops at scan area, and so 52.0% utilisation. The netlist of the frozen RTL from run 07 gives the figures below.

=============================================  ================
Item                                            Value
=============================================  ================
Flops (all mapped to sg13g2_dfrbpq_1)           14,313
Standard cells, flops at scan area              1,310,314 um2
Macros (8 x RM_IHPSG13_2P_256x32_c2_bm_bist)    770,133 um2
Core area at 52%                                4,000,860 um2
Core, 8,314 sites by 264 rows                   3,990.72 x 997.92 um
Utilisation at the floorplan                    52.2%
Core margin (south, north, west, east)          7.56, 7.56, 7.68, 7.68 um
Die                                             4,006.08 x 1,013.04 um
=============================================  ================

The width is twice the square root of the area, which gives the 4:1 strip. Width and height are
rounded to whole sites (0.48 um) and rows (3.78 um). Before RTL freeze, when the flop count or
cell area of the netlist changes by more than about 2%, you must recompute the outline and update
``core_rows`` and ``core_sites``. After RTL freeze the outline is the chip's slot and stays, as it
does for release 1.2.

Macros
------

Each FIFO is a row of four macros, two west and two east of a 600 um gap centred on the core.
The two macros of a pair stand 20 um apart. The TX macros are in R0, with their top edge on the
north core edge, so that their pins face south into the core. The RX macros are mirrored (MX),
with their bottom edge on the south core edge, so that their pins face north.

========================  ==========================================================
Item                      Value
========================  ==========================================================
Macro size                702.83 x 136.97 um, all signal pins on one long edge
Row length                4 x 702.83 + 2 x 20 + 600 = 3,451.3 um
Free core at each end     (3,990.72 - 3,451.3) / 2 = 269.7 um
Logic band                997.92 - 2 x 136.97 - 2 x 30 = 664.0 um
Pin-side keep-out         30 um, a placement blockage along the whole pair
========================  ==========================================================

The blockage of each pair covers both macros, the 20 um slot between them and the 30 um strip in
front of their pins. Cells can therefore never be stranded in the slot, and the router gets a
clear channel to every macro pin. The centre gaps hold the PCS registers (north) and the line
registers and clock entries (south).

Ports
-----

Ports are placed by ``flow/pins.tcl`` in a fixed order, centred on the edge that the data flow
gives them.

===========  =================================================================  ==========  =========
Edge         Order (west to east, or south to north on the west edge)           Layer       Pitch
===========  =================================================================  ==========  =========
North        pcs_tx_data[131:0], pcs_tx_valid, pcs_tx_ready, pcs_clk,           Metal4      1.92 um
             pcs_rst_n, pcs_rx_valid, pcs_rx_data[0:127]
South        line_tx_data[71:0], tx_rst_n, tx_clk, scan_clk, rx_clk,            Metal4      2.88 um
             rx_rst_n, line_rx_data[0:71]
West         scan_en, test_mode, scan_in[0:15], scan_out[0:15],                 Metal3      6.72 um
             ahb_hwdata[0:31], ahb_haddr[0:11], ahb_htrans, ahb_hsize,
             ahb_hwrite, ahb_hsel, ahb_hready, hclk, hresetn,
             ahb_hreadyout, ahb_hresp, ahb_hrdata[0:31]
===========  =================================================================  ==========  =========

The 265 north ports take 509 um and the 149 south ports take 426 um, both inside the 600 um gap.
The pitches are whole multiples of the track pitch (4 and 6 Metal4 tracks, 16 Metal3 tracks).

Power grid
----------

===========  ==========  ===========  ========  ================================================
Layer        Direction   Width        Pitch     Role
===========  ==========  ===========  ========  ================================================
Metal1       horizontal  0.44 um      3.78 um   Cell rails
Metal5       horizontal  2.0 um       15.12 um  Straps over the macros, on their Metal4 pins
TopMetal1    vertical    4.0 um       75.6 um   Straps and supply pins of the block
===========  ==========  ===========  ========  ================================================

The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. The Metal5 straps cross them at
15.12 um per net, which gives the 47 um VDD! segment three vias per pin and the 83.6 um VDDARRAY!
segment five. The Metal5 straps are built only over the macro rows, because straps parallel to
the cell rails left the grid builder unable to place the rails' stacked vias to TopMetal1 in the
logic band. The rails there connect to TopMetal1 directly. TopMetal2 carries nothing and is left
to the chip.

Routing
-------

Signals route on Metal2 to Metal5 and clocks on Metal3 to Metal5. Tracks are laid on the cells'
grid, 0.48 um in x and 0.42 um in y on Metal1 to Metal5.

Scan chains
-----------

Every flop is swapped to its scan twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1) right after the
floorplan. After global placement the flops of each domain are cut into slices from west to
east, one chain a slice, and each slice is ordered in 40 um columns that snake north and south.
No chain crosses a clock domain. No chain ends on a synchroniser's first stage, which is found
as the end of a crossing, as a flop that loads a constant, or by its name ``stage[0]``.

=========  ======  ===================  ======================
Clock      Chains  Ports                Flops a chain (about)
=========  ======  ===================  ======================
tx_clk     6       0 to 5               865
rx_clk     7       6 to 12              870
pcs_clk    1       13                   873
hclk       2       14 and 15            1,097
=========  ======  ===================  ======================

The functional constraints time each scan port pair on the clock of its chain, so the chain
counts in ``flow/settings.tcl`` and the port groups in the constraints must be changed together.

Release 1.2
-----------

Release 1.2 keeps the outline, the macro places and orientations, the ports, the power grid and
the routing layers of 1.0 (``release_1_2/settings.tcl`` repeats every 1.0 value). It adds the
following to the floor.

==========================  ==================================================================
Item                        Place
==========================  ==================================================================
Capture registers           The hold multiplexer, inverter and flop behind each ``B_DOUT`` pin,
                            in the first rows past the 30 um halo, straight below (TX) or above
                            (RX) the pin, so that each read data wire is about 40 um long
``scan_en`` trunk           Nine ``sg13g2_buf_16`` along the middle of the band (y = 506.5 um),
                            400 um apart from x = 207.7 um, fed from the west-edge pin
``scan_en`` levels          Each buffer at the centre of the pins or buffers it drives
Spare clusters, band        7 rows 108 um apart from 8 um past the south halo to 8 um short of
                            the north halo, 20 columns 207.9 um apart from 20 um inside the
                            core's ends, every other row shifted by half a column
Spare clusters, macro rows  Added in the centre gaps and the 269.7 um ends until every 10 um
                            sample of their standard-cell area lies within 120 um of a cluster
                            centre
==========================  ==================================================================

The spare clusters are placed FIRM before detailed placement. The utilisation on the frozen
outline rises with the pattern logic and the spares, as the README's table gives for run 14.
