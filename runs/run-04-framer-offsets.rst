Run 04: framer offsets from the first cell count
================================================

The framer's ``FRAMER_OFFSETS`` was set from the first synthesis of the full RTL, so that the design comes as near
as it can to the planned 31,000 instances. Both ends of the accepted range were synthesized from the same RTL at the
slow corner with the same script.

=================  ========  ===========  ================  ===================
FRAMER_OFFSETS     Cells     Registers    Area (um2)        Reframe time
=================  ========  ===========  ================  ===================
72                 54,056    14,327       1,863,155         two frames
36                 53,812    14,313       1,859,197         up to three frames
=================  ========  ===========  ================  ===================

Every offset costs about 6.8 cells, against 36 in the plan's estimate, because most of the framer is the window and
counters that any offset count needs. The whole design is 74% over the plan's estimate at either end. Most of the
excess is in the two B2 units (12,700 and 13,600 cells) and the register map (9,100 cells with the crossings).
Neither end comes near 31,000, so the nearer one, 36, is taken. Reframing then takes up to three frames, which the
hand-off sheet accepts.

The area is the synthesis report's, before the scan swap and placement repair. Run 03 placed the 72-offset netlist at
52.0% by the outline formula.
