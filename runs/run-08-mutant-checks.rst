Run 08: sharper checks for the surviving mutants
================================================

Run 07 passed the mutation check with seven survivors, three of them in the control draw. Each survivor was worked
through against the specification, and the resets run now catches three of them. ``make signoff`` then ran again on a
fresh clone of commit b83053f. The flow stages were unchanged and were not rebuilt, and the whole sign-off gave
SIGNOFF PASS with the same layout figures as run 07::

    PASS  bench        11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      8 of 8 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS galibier_wis: 30 passed; not applicable: frozen, levels, faults, record

New checks
----------

The resets run ends with a second rx_rst_n, released a fixed 40 words before eight frames with NDF set, and then cuts
A1 in frames 5 to 10 while a J0 message and three frames of K2 = 06h are on the line.

======  ====================================================  ==============================================
Mutant  Change                                                Check that fails on it
======  ====================================================  ==============================================
92      J0 strobe of the status taken as always set           No J0 message accepted by frame 51, since the
                                                              message cut by the OOF is not a whole one
103     K2 read out of frame as well                          No RDI-L after three frames of K2 = 06h in frame
107     Bit 1 of the NDF count inverted between updates       No LOP-P and 6 or 7 NDF events after the opening
======  ====================================================  ==============================================

The interface specification did not say what happens to overhead bytes out of frame. It now states that they are read
only in frame, that out-of-frame frames neither add to nor restart the counts of five, and that they give no trace
byte. The check for mutant 107 shows only when the receiver's frame counter is even at its first pointer update, which
the fixed 40-word opening gives. Another opening keeps the check valid but may no longer catch that mutant.

================================  ============  ============
Mutants caught                    Run 07        Run 08
================================  ============  ============
All                               26 of 30      26 of 30
Control                           17 of 20      20 of 20
================================  ============  ============

Survivors
---------

Four mutants survive, and no check written from the specification can catch them.

* 6 (``rx_payload``, restart term inverted): the term only decides whether the compaction fill restarts from 0 or from
  the low four bits of the fill sum, and only at path overhead words. Path overhead bytes are a multiple of 192 SPE
  bytes apart, justifications included, so those four bits are 0 there and both choices give the same fill.
* 15 (``tx_bip``, ``spe_fold_last`` without reset) and 17 (``rx_aligner``, ``coarse_row`` without reset): the
  synchronised reset holds for at least two clock edges. At the first, the register loads an input that the same reset
  holds at its reset value, and every reader of the register is in reset until the release.
* 19 (report request synchroniser without reset): after a tx_rst_n the transmitter can take a pending receiver report
  up to two tx_clk cycles earlier, with the same data. The specification leaves the latency of this crossing free.

Also run
--------

The kit's antenna deck, with the diodes left out of the count, ran once on the GDS of this layout and gave no marker.
It is not part of the build.
