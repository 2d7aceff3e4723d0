Galibier-WIS design review
==========================

The plan was reviewed against the Galibier-WIS hand-off sheet before design work started. Each finding was shown
with a concrete failing case, and the plan was fixed for every one. R1 to R11 come from the first review. S1 to S4
come from a second review of the revised plan, and L1 to L6 from a review of the signed-off layout, its constraints,
scripts, run records and documents. E1 to E5 come from a review of the change request for the line test pattern of
release 1.1, and P1 to P15 from a review of the plan for that change, made before its design work started. B1 to
B11 come from a review of the plan for the next base layout, release 1.2, and B12 and M1 to M4 from a review of the
1.2 sign-off and of the plan for the metal-only change of release 1.3. N1 to N9 come from a review of the plan for
release 1.4, the receiver transfer cadence. A run named ``test=...`` is a testbench run
chosen by that plusarg. Each
of those runs passes on the RTL and, in sign-off's gate-level simulation, on the synthesized and the routed netlist.
The layout figures come from the whole sign-off runs and the project's own reports on the finished layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With ``pcs_tx_valid`` held high and ready dropped only one cycle in 33, 10.0 Gb/s went in against 9.58464
       Gb/s out. The TX FIFO filled 78.9 us after start and entries were overwritten.
     - Serious
     - Ready also drops when the write-side level reaches 248, which is 256 less the 8 words in flight.
     - ``test=workload`` and ``test=transmit``, with valid held high and the bound on bits taken but not yet sent
   * - R2
     - The Gray write pointer advanced two pcs_clk stages before the macro's write edge. At slow, B_CLK read an entry
       3.2 ns before A_CLK wrote it.
     - Serious
     - Each FIFO publishes its write pointer from the stage that writes the macro, after the write edge.
     - ``test=transmit`` on a jittered pcs_clk, and in every run the check that no payload byte leaves before its
       transfer could have been written and synchronised
   * - R3
     - Payload resumed on the first word after the FIFO ran empty. Because drain (1.2442 B/ns) and supply
       (1.25 B/ns) are almost equal within a row, fill bytes were spliced into the 66b stream in 200 of 208 start
       phases.
     - Minor
     - Payload starts and restarts only at word 71 of a row with at least 16 words in the FIFO. Underflow is counted
       only after a start.
     - ``test=transmit``, every payload byte checked, and ``test=workload`` without underflows
   * - R4
     - The underflow count lives on tx_clk and no crossing took it to hclk, so no register could show it.
     - Minor
     - A per-frame status handshake from tx_clk to hclk.
     - ``test=transmit``, ``TX_UNDERFLOWS`` read back and cleared at random phases
   * - R5
     - A 5 ns tx_rst_n pulse with write pointer 300 and read pointer 50 reset the reader at once while the writer saw
       the flush much later or never. The reader ran ahead over stale words.
     - Serious
     - A flushing flag on each side, set by its reset and cleared only by the other side's synchronised acknowledge.
       Reader empty, writer full and pointer copies at zero while it is set.
     - ``test=transmit`` and ``test=resets``, pulses shorter than the other clock's period on each side, data
       checked after
   * - R6
     - With a resynchronised hresetn, an AHB write in the first hclk cycle after release completed with OKAY but
       was dropped.
     - Serious
     - The AHB front end takes hresetn directly, timed as an hclk input with recovery and removal.
     - ``test=resets``, an access in the first cycle after hresetn
   * - R7
     - With rx_clk stopped the framer froze in frame, K2 never carried RDI-L and M1 repeated its last count.
     - Serious
     - The hclk side raises LOS after two frame times without receiver status. The transmitter sends RDI-L and zero
       REI after two of its frames without an update.
     - ``test=resets``, LOS, K2, M1 and G1 in every frame with rx_clk stopped
   * - R8
     - At +20 ppm the receiver gains a frame every 6.25 s. Two counts arrived before one insertion and one was lost,
       so the far end's REI-L total drifted by 100 per slip at 100 errors a frame.
     - Serious
     - The transmitter keeps a pending sum. Each count is added, each insertion sends the sum capped at the field's
       maximum and subtracts what it sent.
     - ``test=receive``, far-end REI totals with rx_clk 40% slow and 30% fast
   * - R9
     - scan_clk entered on the west edge and travelled about 2.2 mm to the tree roots. Registers at 2.5 ns in func
       reached about 2.9 ns in shift against the 2.7 ns limit, and skew exceeded 0.6 ns.
     - Serious
     - scan_clk enters at the south centre. The func register means (aimed at 2.2 ns tx, 2.3 ns rx, 2.15 ns pcs
       and 1.5 ns hclk) leave room for each tree's feed.
     - The clock report on the finished layout: at most 2.41 ns of insertion (shift, slow, pcs_clk) and 0.10 ns of
       skew, both modes at both corners
   * - R10
     - A core sized from plain flops (49.0 um2) at 52% reached 57.6% once 11,200 flops became scan flops (63.5 um2).
     - Serious
     - The outline counts every flop at its scan flop's area, plus the macros, at 52%.
     - The floorplan check in CI: 52.0% at the floorplan, 53.3% placed
   * - R11
     - With A_CLK 0.5 ns early and the local flop at the mean, A_DIN hold at slow failed by about 0.3 ns after
       derate. The read port passed only at its plan and failed 0.15 ns later.
     - Minor
     - All eight macro clock pins at −0.9 ns slow and −0.45 ns fast, with hold and setup checked at both ends of the
       ±0.15 ns tolerance.
     - Sign-off hold at both corners and the skew schedule in the clock report, every group within its tolerance.
       The schedule margin script times every macro with its clock pins at either end of the tolerance, which found
       the RX FIFO write inputs short of hold and led to the ECO's delay cells.
   * - S1
     - B2 was defined over the whole frame. The XOR of A1 (F6h), A2 (28h) and Z0 (CCh) is 12h, two bits, so a
       standard peer, which leaves the section overhead out, would count two errors in each of at least 191 B2 bytes,
       382 or more in every clean frame. Loopback against the design itself hides this.
     - Serious
     - B2 excludes columns 0 to 575 of rows 0 to 2 and is taken before scrambling.
     - ``test=receive``, generated frames whose B2 the testbench computes on its own
   * - S2
     - The pending REI-L sum had no bound. 600 errors a frame for 8,000 frames left 2.76 M pending, so M1 sent 255
       for 1.35 s after the line recovered, and a 16-bit sum wrapped.
     - Serious
     - Each arriving count is capped at the field's maximum and the pending sum saturates at twice that maximum.
     - ``test=receive``, three frames of 406 B2 errors followed by clean frames
   * - S3
     - Scan capture was never timed, since func treats the domains as asynchronous and shift holds scan_en at 1. A
       tx_clk flop at 1.9 ns feeding a pcs_clk synchroniser at 2.7 ns through a 0.5 ns path fails hold in capture.
     - Serious
     - A capture timing run (test_mode 1, scan_en 0, scan_clk in every domain) closed for setup and hold, paths
       between domains included, with domain means within 0.3 ns of each other.
     - ``make capture-timing`` on the ECO's layout in run 10, one corner a session: hold +0.108 ns at fast, domain
       means within 0.125 ns
   * - S4
     - If a configuration register used a synchronised reset, a write accepted in the first hclk cycle after
       hresetn could be lost.
     - Serious
     - Every hclk register that a bus write can reach is reset directly by hresetn.
     - ``test=resets``, a write of a non-default value in the first cycle after hresetn, then read back
   * - L1
     - Both modes hold ``scan_en`` by case analysis, so its input delay timed nothing. Its slew and the settling of
       its tree at the scan enable of 14,313 flops and 13 clock gates were judged nowhere, though the tester is only
       told to keep it stable for one scan_clk period around each capture edge.
     - Serious
     - The capture timing check releases ``scan_en`` and times it as a scan_clk input to every pin that it reaches,
       changing one period before and after each capture edge, with its slew held to the Liberty limits.
     - ``make capture-timing`` in run 10: setup +26.070 ns at slow, hold +40.066 ns at fast, slew 0.892 ns at
       most. ``make scan-enable-timing-test`` fails it with a budget of 0 ns
   * - L2
     - The testbench no longer checked that rx_rst_n clears a set LOF, since LOF cleared by itself before that reset.
       A receiver whose reset left LOF set passed every run.
     - Serious
     - The transmit run asserts rx_rst_n in mid-frame with LOS and LOF set, reads the defects in the first hclk cycle
       after the release and again after the first receiver status, and counts LOF again from the release.
     - ``test=transmit``. A copy of the RTL whose rx_rst_n leaves LOF set fails it
   * - L3
     - The plan still called the 0 / 0 offsets of the RX compaction and TX gearbox groups first values, and the
       schedule record said that the ends of the tolerance were not timed, so the decision for the two loops named
       in the requirements had no figures. The TX FIFO read latency had no check.
     - Minor
     - The loops are timed on the finished layout at slow and fast, with each group at either end of its
       tolerance, and the plan keeps both groups at 0 with those figures. An assertion in the RTL testbench holds
       every TX FIFO read to four tx_clk cycles.
     - ``make loop-paths`` in run 10: RX loop setup +3.264 ns at slow, TX loop +3.223 ns, hold at the ends of the
       tolerance at least +0.007 ns at fast. ``make tx-read-latency``, and ``make tx-read-latency-test`` on a copy
       with one more read stage
   * - L4
     - The README called the ``cells`` value of 62,000 a ceiling that the layout's 70,160 instances exceed. That value
       is the planned size of synthesized cells without buffers and ties, which sign-off allows up to 1.5 times.
     - Minor
     - The plan gives the size of every unit from a synthesis that keeps each module, and the layout's instances by
       the step that added them. The README is worded from those figures.
     - ``make unit-sizes`` and ``make instance-count`` in run 10
   * - L5
     - The kit's extra DRC rules had never run on the layout, since the sign-off run leaves them out at this size.
     - Minor
     - They run once before hand-off from a sign-off configuration of their own.
     - ``signoff run signoff/galibier_wis.extra_drc.toml --only drc`` on the GDS of run 10's layout: 862 rules, no
       marker. For release 1.1, ``signoff/galibier_wis_test_pattern.extra_drc.toml`` on the ECO's GDS of run 13: 862
       rules, no marker
   * - L6
     - The README's picture showed mostly power grid, so the placement of the units could not be seen.
     - Minor
     - The picture is drawn from the ECO layout without the grid, with the macros, the port groups and each unit
       group in a colour of its own.
     - ``runs/layout.png``, drawn by ``make eco``
   * - E1
     - A line stuck at one satisfies the inverted recurrence t[n] = NOT(t[n−28] XOR t[n−31]), so a stuck-high line, or
       a generator seeded with all ones, would show lock and a zero count.
     - Serious
     - A word whose 72 bits are all equal is an errored word that counts 72 and never counts toward lock. The
       generator's reset state is neither all ones nor all zeros.
     - ``test=receive``: constant ones and constant zeros never lock and count 72 a word, also from a locked checker
       across a receiver status, where LOCK must read 0 and LOSS_OF_LOCK 1. A copy of the RTL whose uniform word does
       not clear the lock fails it
   * - E2
     - A generator that puts the first bit in bit 0 or drops the inversion, with a checker that reads the same way,
       passes every loopback test and fails against test equipment.
     - Serious
     - The testbench compares ``line_tx_data`` with its own O.150 reference word for word from the specified state,
       and feeds the checker that reference at bit offsets other than 0.
     - ``test=transmit``: the reference comparison after tx_rst_n, with the three first words of the specification.
       ``test=receive``: lock without errors at several non-zero offsets
   * - E3
     - With swapped line polarity every bit mismatches, 72 x 17,280 = 1,244,160 errors a frame, against 16-bit status
       lanes that carry 65,535, so the register would show 5.3% of the count.
     - Serious
     - The count travels in a 22-bit field of its own, summed since the last receiver status and saturating at
       4,194,303.
     - ``test=receive``: 100 inverted words count exactly 7,200
   * - E4
     - With rx_clk stopped no word arrives, so lock never drops, and the registers read locked with no errors on a
       dead line.
     - Serious
     - LOCK reads 0 and LOSS_OF_LOCK is set when no receiver status arrives for two frame times, as for LOS.
     - ``test=receive``: rx_clk stopped while locked, LOCK falls with LOS 1.96 frames later and LOSS_OF_LOCK is
       set, and the lock returns with rx_clk
   * - E5
     - The four runs took 39.1 s, and reframing after a reset costs about 0.36 s a frame, so one reset check with
       reframing would pass 40 s.
     - Serious
     - New checks ride in existing runs, each pattern phase stays under four frames where a later check needs the
       frame, reset checks come at the end of a run with only relock checked, and no existing check is shortened.
     - The bench time in run 13: 69.3 s in the ECO's sign-off run and 55.6 s with the bench run alone, against
       47.5 s alone for the unchanged 1.0 runs on the same host, so 40 s is missed there by both releases and the
       miss is listed. Run 12, on an earlier host, gave 37.9 s
   * - P1
     - The plan let the router move neighbouring 1.0 nets and sized its net goal for them, against the rule that only
       changed nets are routed. Antenna repair could put diodes on 1.0 nets.
     - Serious
     - Only new nets and 1.0 nets that gained or lost a pin are routed again, with every other wire in place.
       Antennas are repaired on new nets only, and a 1.0 net that breaks the rule is listed.
     - The ECO stage holds the wire of every 1.0 net that keeps its pins while it routes. Run 13: the stage lists
       5 of 70,415 such nets whose wire record changed, each by one or two repeated copies of a via patch rectangle
       that it had, with no shape removed or moved in the DEF, and sign-off's ``nets_rerouted`` is 2,066
   * - P2
     - The sign-off goals (2,500 cells, 4,000 nets) lay 56% and 100% above the plan's estimates (1,600 and 2,000), so
       an ECO far over its plan would pass.
     - Serious
     - The estimates are upper bounds with their parts listed (2,000 cells, 2,400 nets), and the goals equal them.
     - Sign-off's frozen check and goals in run 13: 1,823 cells added, 2,066 nets rerouted, no cell moved
   * - P3
     - New flops would join the nearest 1.0 ``scan_en`` net with no fanout limit, so 133 checker flops could load one
       net that may not be buffered. New leaf buffers could take a parent net past eight loads.
     - Serious
     - Scan enables and resets come from one tap on a 1.0 net through new buffers with at most eight loads, and a
       new clock leaf is driven only from a parent that keeps at most eight loads.
     - Sign-off's fanout and slew checks on the ECO layout, and the ECO stage's report of every 1.0 net that gained a
       load
   * - P4
     - Each ``line_word`` bit feeds three predictions, the copy of the last 31 bits and the uniform-word flags. Wired
       straight to the 1.0 net, that is four or five new loads on a net that may not be buffered.
     - Serious
     - Every 1.0 net that feeds new logic gains exactly one load, a new tap buffer where the new unit uses the signal
       more than once.
     - The ECO stage's report of every 1.0 net that gained a load, and sign-off's fanout, slew and capacitance
       checks
   * - P5
     - The plan took 36.0 to 39.1 s as the bench baseline, against the 43 s of another rebuild of 1.0, and priced
       the new checks at far fewer frame waits than they need (about a dozen at 0.36 s).
     - Serious
     - The plan expects the runs to end over 40 s and lists the miss with its measured figure, with no check
       shortened.
     - The bench time in run 13: 69.3 s in the ECO's sign-off run and 55.6 s with the bench run alone, against
       47.5 s alone for the unchanged 1.0 runs on the same host, so 40 s is missed there by both releases and the
       miss is listed. Run 12, on an earlier host, gave 37.9 s
   * - P6
     - A reset of the receive side alone makes the framer search again, and tx_rst_n or a stopped rx_clk moves the
       frame phase, so the plan's claim that no check needs a new framing was false.
     - Serious
     - Reset checks and the stopped rx_clk come at the end of a run, where no later check needs the frame, and only
       relock is checked after them.
     - ``test=workload`` (tx_rst_n, hresetn and pcs_rst_n in mid-pattern) and ``test=receive`` (rx_rst_n and the
       stopped rx_clk), each at the end of its run with relock checked
   * - P7
     - Joining new sinks to 1.0 leaf nets would move the 1.0 sinks on them, and could put a new unscheduled sink on a
       scheduled or gated leaf.
     - Minor
     - New sinks get new leaf buffers beside an ungated, unscheduled 1.0 leaf, so no 1.0 leaf net changes.
     - The project's clock report on the ECO layout, both corners
   * - P8
     - If the sum restarted at zero at a launch, the count of the word that enters in that cycle would be lost, and a
       frame of inverted input would count 1,244,088.
     - Minor
     - At a launch the sum restarts at the count of the entering word.
     - ``test=receive``: the exact count of an inverted input
   * - P9
     - The 22-bit sum saturates at 4,194,303 while the 32-bit counter does not, so a handshake stalled for over
       three frames loses counts. After hresetn a held copy from before the reset is counted.
     - Minor
     - The specification states both. Only hclk stopped or hresetn held can stall the handshake, and the 1.0
       counters behave the same way.
     - ``make test-pattern-saturation`` proves that the sum stops at 4,194,303 and the counter at its maximum,
       with no count lost below either. A handshake stalled for over three frames needs hclk stopped that long, is
       not simulated, and is listed as not tested
   * - P10
     - The three counts of one bit error can fall on both sides of a receiver status, so a check that reads after
       one status can see 1 or 2.
     - Minor
     - The testbench injects single errors away from the launch and reads after the status that follows.
     - ``test=receive``: single errors count exactly three, one of them with its later predictions in the next
       word, and pairs 31 and 40 bits apart count four and six
   * - P11
     - The register list did not match the pipeline, and the lock threshold, offsets, clearing rules, bit order and
       counting at the enable edges were missing from the plan.
     - Minor
     - The plan lists every register by stage, and the interface specification gives the rest.
     - The register counts of the synthesized units against the plan
   * - P12
     - Fill placed again before antenna repair leaves no room for diodes, and taking out all the fill churns the
       whole core.
     - Minor
     - Fill is taken out only within 20 um of the new cells, and placed again after routing and antenna repair.
     - Sign-off's frozen check, which lists the fill under its exception
   * - P13
     - ``rx_framer`` was missing from the list of changed units, though the checker needs its ``line_word``.
     - Minor
     - The plan lists every 1.0 unit that brings out a signal. ``line_word`` was already a port of ``rx_framer``.
     - The RTL patch, which changes only the units listed
   * - P14
     - A sign-off configuration with only the three new crossings would fail every 1.0 synchroniser as undeclared.
       The plan did not describe the synthesis of the change or both equivalence steps.
     - Minor
     - The configuration lists the 1.0 crossings and the three new ones, and the plan describes the synthesis of
       the change and both equivalence steps.
     - Sign-off's crossings and equivalence checks on the ECO layout, and the project's equivalence proof
   * - P15
     - Bring-up runs the pattern for far longer than four frames, so the framer goes out of frame, and the plan did
       not say whether counts and lock still reach the registers then.
     - Minor
     - The frame counter runs on in OOF and LOF, so the receiver status and the counts go on once a frame.
     - ``test=receive``: its last pattern phase lasts about 13 frames, with OOF and LOF raised while lock and
       counts carry on
   * - B1
     - With the pattern written into ``rtl/``, 1.0 synthesizes 51,534 cells instead of 50,044, the covering abstract
       changes 1.0's views, and the 1.1 patch refuses to create files that already exist, so the 1.1 ECO stops.
     - Serious
     - ``rtl/`` and the 1.0 stage scripts stay as released. 1.2 is synthesized from the patched copy into its own
       folder, and its stages run from a folder of links in which ``flow/settings.tcl`` is the settings file of 1.2,
       with hooks that only that file names.
     - ``make signoff`` from a clean checkout, which rebuilds 1.0, 1.1 and 1.2, holds the 1.0 and 1.1 views to the
       committed ones and their GDS to the released SHA-256 (``make released-gds``)
   * - B2
     - Spare flops with the clock tied low stop the stitch, fail CI's unclocked-register check, the floorplan check,
       the capture timing's ``scan_en`` reach and the instance count, and a dont_touch flop stops the tree builder.
     - Serious
     - Spares are added by the stitch stage's hook after the chains are stitched, the flops are set dont_touch only
       once the trees are built, and the four checks pass over ``spare_<n>_flop<i>`` by name, each with its reason.
     - The 1.2 flow with 348 spare flops, its CI checks, floorplan check, capture timing and instance count; ``make
       r12-exclusion-test``, in which all four refuse a register tied as a spare flop but named otherwise
   * - B3
     - A cluster holds 15 cells and about 250 um2, not 16 and 270, and the outline stays the chip's slot.
     - Minor
     - The plan derives the cluster and the utilisation on the frozen outline. A cluster needs two tie cells of each
       kind for its 32 inputs at Liberty's fanout of eight, so it holds 17 cells and 249.8 um2.
     - Utilisation at the floorplan, placed and routed, in the README from run 14
   * - B4
     - A grid of 27 by 5 clusters over the logic band leaves cells in the centre gaps and the ends beyond the macro
       rows more than 175 um from a cluster.
     - Minor
     - A staggered grid covers the band, and clusters are added in the gaps and ends until every sample of their
       area lies within reach.
     - ``release_1_2/spare_reach.py`` in ``make r12-checks``, which fails beyond 150 um
   * - B5
     - One leaf buffer a region cannot serve about 14,550 ``scan_en`` pins at a fanout of eight.
     - Minor
     - A tree of 1,819 leaves in four levels below a trunk of nine buffers, kept from later repair.
     - ``release_1_2/base_report.tcl`` (fanout and depth) and the capture timing with a 4 ns ceiling at slow
   * - B6
     - ``A_DOUT`` is open, and only ``B_DOUT`` carries data out.
     - Minor
     - The rule names ``B_DOUT``, and each pin's capture path is placed beside it.
     - ``release_1_2/base_report.tcl``, which fails a ``B_DOUT`` over 32 fF at slow or with more than one load
   * - B7
     - A covering abstract keeps chip fill out of the block, which has none of its own.
     - Minor
     - The block fills Metal1 to Metal5, TopMetal1 and Activ in its GDS to the kit's minimum densities.
     - The density run, ``signoff/galibier_wis_1_2.density.toml``, on the filled GDS (run 16): every
       density rule passes but TopMetal2's, the chip's layer. The block's own sign-off leaves the density rules out
       (B12).
   * - B8
     - The 1.0 notes say that the abstract obstructs the whole core, which it does not, and the 1.1 notes that port
       nets changed their antenna figures, though all 538 pin sections are equal.
     - Minor
     - Both statements are corrected in the integration notes, which also tell the chip to move any wire placed in
       those gaps.
     - ``make r12-abstract-test``, in which the abstract check refuses the 1.0 abstract
   * - B9
     - The 40 s testbench time is not a 1.0 target that holds: 1.1's testbench took 55.6 s alone on the host of
       run 13.
     - Minor
     - It stays a listed miss with each run's figure, and no check is shortened.
     - Sign-off's bench check in each run, whose time is recorded
   * - B10
     - The plan kept a spare cycle in the TX read latency, but the plan and its assertion use all four cycles.
     - Minor
     - The project's plan makes no such claim: the capture flops drive the gearbox directly, and the latency is
       four cycles from the request.
     - ``make tx-read-latency`` and ``make test-pattern-latency``, which 1.2 shares with 1.1 since its RTL is the
       patched copy
   * - B11
     - The plan gave about 74 um at each end of a macro row, and the floorplan document 269.7 um.
     - Minor
     - The plan now gives 269.7 um, which the spare grid uses.
     - The floorplan check, which holds the macro places to the settings
   * - B12
     - Run 15: every density rule passed on the filled 1.2 GDS but TM2.c (TopMetal2 at 0% against 25%). TopMetal2
       belongs to the chip, so the block can never pass that rule, and the pending row called this a fault of the
       sign-off command, which ran the rules as configured.
     - Serious
     - The 1.2 configuration leaves ``decks.density`` out, as those of 1.0 and 1.1 do, with the reason beside
       ``[decks]``, and the tool row is gone.
     - 1.2's sign-off run in the working build (run 18), and ``make release`` on a clean clone of 034ec5c, which
       gave SIGNOFF PASS with the release bars of all four releases (run 21)
   * - M1
     - The covering abstract keeps the chip's fill out of Metal1 to TopMetal1, and an 800 um window fits inside the
       block's 1,013 um height, so with density left out no check would see a window miss (MFil.h, MFil.k,
       AFil.g2, AFil.g3) that only new block masks could mend.
     - Serious
     - A second configuration of the filled layout runs the kit's density rules with ``--only drc`` in a folder of
       its own, and ``make signoff`` runs it. Only TopMetal2's rule stands in ``signoff/pending``, as the chip's
       layer.
     - The density runs on the 1.2 GDS (run 16: 590 rules, only TM2.c open) and on the 1.3 GDS (run 20: only TM2.c
       open), both again in ``make release`` (run 21)
   * - M2
     - 14,552 pins on 1,819 leaves is exactly eight per ``scan_en`` leaf, and the tree is held, so joining any leaf
       gives nine loads against Liberty's fanout limit of eight. Clock leaves are full the same way.
     - Serious
     - The used flops take ``scan_en`` from a second-level net and the trunk, which have room, and their clocks
       from leaves with fewer than eight sinks. The ECO stage stops on any net over eight loads.
     - The ECO stage's fanout guard, seen to fail in ``make r13-guard-test``, and the project's ``scan_en`` report
       (fanout at most 8) and clock report on the 1.3 layout (runs 19 and 20), and sign-off's electrical check on
       1.3 (runs 18 and 20)
   * - M3
     - A clock leaf, reset net or ``scan_en`` net of 1.2 has Metal4 wires and Via3 cuts. Routed again on Metal1 to
       Metal3 it loses them, or gains new ones, so the Metal4 and Via3 masks change.
     - Serious
     - Every 1.2 shape of a net that gains a pin is kept. Only the new branch is routed, from a landing on its own
       Metal2 or Metal3 wire, with every other wire held, and a removed branch is cut on Metal1 to Metal3 only.
     - The ECO stage's guards on Via3 and above and on held nets, each seen to fail in ``make r13-guard-test``; the
       GDS layer comparison of 1.3 against 1.2 (34 of 41 layers equal, only the changed masks differ) and
       sign-off's frozen check of the held layers (runs 18 to 20). The branches join their 1.2 wires at nodes, held
       by a further guard and by ``make r13-joins`` (run 20).
   * - M4
     - Sign-off's frozen check requires each layer under ``layers`` to be unchanged, so listing Metal1 to Metal3
       fails on the first new wire, and Metal4 to TopMetal1 would go unchecked.
     - Serious
     - ``layers`` lists the held layers: Metal4, Via3, Metal5, Via4, TopVia1 and TopMetal1. The fill is in the GDS
       only, so the project's layer comparison is the only check of the fill.
     - Sign-off's frozen check on 1.3 (runs 18 to 20), and ``make r13-gds-compare-test``, in which the comparison
       refuses a GDS with one Metal4 shape moved and one with one Activ fill shape changed
   * - N1
     - The first launch after ``rx_rst_n`` can meet the far side's capture of the transfer that the reset cut, so a
       status is mixed from two, or a short request is never captured.
     - Serious
     - The first launch comes 512 rx_clk cycles after the internal release, and only with the synchronised
       acknowledge low (Galibier-WIS interface, Receiver transfer cadence).
     - ``test=reset_in_flight``: sixteen pulses asserted 0.5 to 1 ns and 3.5 to 4 ns after each hclk edge from the
       request to the seventh edge, each status checked once and unmixed, and high times of 513 and 520 cycles.
       It fails on the 1.3 RTL (run 23). The edge-close release and a metastable first stage are not simulated.
   * - N2
     - A first status before the framer's LOS returns reports LOS clear on a dead line, so a line card that pulses
       ``rx_rst_n`` once a second never sees LOS declared.
     - Serious
     - The 512-cycle wait covers the framer's LOS, which returns at the 324th edge on an all-zero line.
     - ``test=dead_line``: a 3-cycle ``rx_rst_n`` every 1,000 cycles on an all-zero line; every status reports LOS
       and LOS is declared at the eighth. It fails on the 1.3 RTL (run 23).
   * - N3
     - The report to the transmitter has the same gap as the status, so a short ``rx_rst_n`` can make the
       transmitter send RDI and drop its pending REI.
     - Serious
     - The report launches from the same count as the status, with the same first launch.
     - ``test=report_gap``: a 10-cycle ``rx_rst_n`` just before a launch at three transmit frame phases, with no
       RDI-L and the REI-P sums equal to the error counters. It fails on the 1.3 RTL only by its late first status,
       and the report in flight is not checked cycle by cycle (run 23).
   * - N4
     - A held ``hresetn`` or a stopped hclk stops the status, and a held ``tx_rst_n`` or a stopped tx_clk the report.
     - Minor
     - The interface states it (Galibier-WIS interface, Receiver transfer cadence).
     - Stated only. No test holds the far side in reset.
   * - N5
     - Resets repeated faster than a frame time add one status each, so integrations counted in statuses run faster.
     - Minor
     - The interface states that N statuses take N times the reset interval.
     - Stated only. No test repeats the resets to an integration time.
   * - N6
     - Directed pulses placed against the framer tick miss the worst case once the launch count runs free of it.
     - Minor
     - The 1.4 tests are placed against the launch count.
     - The 1.4 testbench keeps its own copy of the launch count and places every pulse against it (run 23).
   * - N7
     - Rephases alone do not reach the silence rule, because the longest gap on 1.3 is 34,536 cycles (249.83 us).
     - Minor
     - The plan states the gap (Galibier-WIS plan, Release 1.4: receiver transfer cadence).
     - ``test=rephase``: a search of 13 launch intervals with frames held to arrive at nine points of a frame after a
       request; every status follows the launch count. It fails on the 1.3 RTL (run 23).
   * - N8
     - The extra A1 word after ``tx_rst_n`` appears only with ``TX_ENABLE`` clear, and the line around the reset
       was not described.
     - Minor
     - The interface states the line word by word with ``TX_ENABLE`` clear and set. The transmitter is unchanged.
     - ``test=transmit_reset``: the line word by word after ``tx_rst_n`` for 48 words with ``TX_ENABLE`` clear and
       44 with it set. It passes on 1.3 as well, since the transmitter is unchanged, and a bench copy expecting one
       word fewer fails it (run 23).
   * - N9
     - No other rx_clk counter repeats once a frame, and an XOR LFSR stays at the spares' reset value of 0.
     - Minor
     - The count is a 15-bit LFSR with XNOR feedback, its even bits stored inverted, built from spares by the 1.4
       ECO stage (run 22).
     - ``make r14-count-cells`` shows the ECO's cell table equal to the RTL in all 65,536 states, and
       ``make r14-count-cells-test`` refuses the table with one gate swapped (run 22). ``make r14-checks``, with the
       equivalence of the 1.4 RTL with the routed 1.4 netlist, passed (run 24).
