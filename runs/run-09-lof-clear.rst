Run 09: LOF clear in the transmit run
=====================================

The testbench checked that LOF is set after 24 frames of OOF, but cleared it only with rx_rst_n, so nothing showed
that LOF clears after 24 frames in frame. A framer copy that clears LOF after 8 frames passed the old testbench.

The transmit run now sends generated frames once LOF is set, cuts A1 in four frames after the framer is in frame, and
measures the clear from the end of that short OOF. LOF must still be set 22.5 frames later and must clear by 26
frames. A framer that keeps counting through the OOF clears about four frames early and fails, so one window covers
both rules. Three faulty framer copies were run against the new check:

======================================  ==================================================================
Framer copy                             Transmit run
======================================  ==================================================================
RTL as frozen, seeds 1 to 5             BENCH PASS, LOF clear 24.00 frames after in frame was seen again
LOF clears after 8 frames               BENCH FAIL, LOF clear before 24 frames in frame
LOF never clears                        BENCH FAIL, LOF clear: register 084 stayed 00000802 for 3.4 frames
Count not restarted by an OOF           BENCH FAIL, LOF clear before 24 frames in frame
======================================  ==================================================================

``make signoff`` then ran on a fresh clone of commit b5e9db5. The flow stages were not rebuilt, and the whole sign-off
gave SIGNOFF PASS with the layout figures of run 07::

    PASS  bench        11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      8 of 8 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS galibier_wis: 30 passed; not applicable: frozen, levels, faults, record

Branch coverage rose from 691 to 692 of 710 (97.5%), lines stayed at 1,740 of 1,752 (99.3%), and the mutants caught
stayed at 26 of 30 and 20 of 20.

The rx_rst_n that follows now finds LOF already clear, so it still shows that the reset clears LOS but no longer that
it clears a LOF that is set. A second LOF of 24 frames made the transmit run 13.6 s in place of 4.9 s, which would take
the four runs past their time budget.
