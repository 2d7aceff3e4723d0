Galibier-WIS test scripts
=========================

Two simulations of the placed netlist cover what the sign-off run does not: a shift through every scan chain, and a
four-state reset simulation in functional mode. Both read the netlist that is written from the legal placement
(``build/galibier_wis/checks/placed.v``), the kit's cell models and SRAM model in place in the PDK, and a model of the
scan flops (``tests/scan/sg13g2_scan_flops.v``) that uses the kit's four-state tables and gives Q a delay of 100 ps.
Every flop, latch and macro output starts unknown, and the simulator runs without timing.

Running the checks
------------------

Each target builds the placement first if it is out of date, writes the netlist, and prints the bench's progress as it
runs. The log goes to ``build/galibier_wis/logs/TARGET.log``. A target passes only when the simulator exits with 0 and
the bench prints its own PASS line, so a bench that cannot be built or stops early fails.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - What it runs
   * - ``make scan-shift``
     - Shift through all 16 chains, lengths compared with the stitch report
   * - ``make scan-shift-selftest``
     - The same on a copy of the netlist whose chain 7 is cut at flop 400. Passes when the bench fails on chain 7
   * - ``make four-state``
     - Reset from an unknown state, control outputs and ``line_tx_data`` judged
   * - ``make four-state-selftest``
     - The same on a copy whose ``pcs_tx_ready`` flop has its reset pin tied inactive. Passes when the bench finds
       ``pcs_tx_ready`` unknown under reset

``tests/cases/netlist_fault.py`` writes the faulty copies. It stops with an error if the cell to change is not found
exactly once, so a self-test cannot pass on an unchanged netlist.

Scan shift
----------

The bench (``tests/scan/scan_shift_tb.sv``) sets ``test_mode`` and ``scan_en`` high, holds the four functional clocks
low and keeps all four resets asserted. A flop can then move only if its domain's clock mux passes ``scan_clk`` and
``test_mode`` holds its reset inactive. ``scan_clk`` runs at 25 MHz. ``scan_in`` is driven and ``scan_out`` sampled
while ``scan_clk`` is low.

Each chain receives 16 zeros, a single 1 as a marker, then a PRBS15 sequence (x^15 + x^14 + 1, a seed for each chain)
64 bits longer than the longest chain in the stitch report, and zeros to flush it out. For the longest chain of 1,097
flops that is 2,339 shift cycles. The measured length of a chain is the number of cycles between the marker going in
and coming out. A chain passes when all of the following hold:

* The measured length equals the number of flops that the stitch report (``build/galibier_wis/scan_chains.tsv``)
  lists for the chain.
* ``scan_out`` first becomes known in exactly that cycle, when the first zero arrives.
* Every later bit equals the input bit delayed by the length.

A cut chain stays unknown at ``scan_out`` and shows no marker. A chain that skips a flop is one shorter than the report.

Four-state reset
----------------

The bench (``tests/four_state/four_state_tb.sv``) holds ``test_mode`` and ``scan_en`` low and every input at a known
value, with no PCS traffic and no AHB transfer. It runs in three phases:

#. All four resets are asserted with the clocks stopped. This shows that the asynchronous reset alone brings every
   control output to a known value.
#. The clocks start at their own periods and phases, and run for 16 hclk cycles under reset.
#. ``tx_rst_n``, ``rx_rst_n`` and ``pcs_rst_n`` are released at unrelated times and ``hresetn`` at a falling edge of
   hclk. The bench then runs one frame and five rows (26,880 tx_clk cycles), so that B1, B2 and B3 computed over a
   whole frame leave on the line.

The judged outputs must be 0 or 1 in every sample of every phase. No settling time is allowed, because each of them
comes from a register that the reset clears.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Output
     - Sampled on
     - Why it is judged
   * - ``pcs_tx_ready``
     - pcs_clk
     - The PCS sends a word on every cycle where it sees ready
   * - ``pcs_rx_valid``
     - pcs_clk
     - The PCS takes a word on every cycle where it sees valid, with no back-pressure
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - hclk
     - The bus decides every transfer on them
   * - ``scan_out[15:0]``
     - tx_clk
     - Leaves the block in functional mode too
   * - ``line_tx_data[71:0]``
     - tx_clk
     - The serializer sends every word, and no valid qualifies it

``pcs_rx_data`` and ``ahb_hrdata`` are data outputs. They mean something only while ``pcs_rx_valid`` is high or in the
data phase of a read, so the bench counts their unknown samples in the log and does not judge them.

Note that a control flop whose reset is missing is found only in the first phase. In the self-test, ``pcs_tx_ready``
is unknown with the clocks stopped and becomes known at the first pcs_clk edge under reset.

Last results
------------

The results below are from the netlist of the ECO's layout in run 07 (commit ed9bea5, ``CHECK_STEP=eco``, 14,313
scan flops, netlist sha256 ``9ec72405e979``), run with ``--threads 4``. The self-tests ran on the netlist of the legal
placement of the same build.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Target
     - Result
     - Notes
   * - ``scan-shift``
     - PASS
     - 16 chains, every length as reported
   * - ``scan-shift-selftest``
     - PASS
     - Chain 7 shows no marker, the other 15 pass
   * - ``four-state``
     - PASS
     - Every judged output known from the first phase on, 26,880 tx_clk cycles after release
   * - ``four-state-selftest``
     - PASS
     - ``pcs_tx_ready`` unknown with the clocks stopped

.. list-table:: Chain lengths on the finished layout
   :header-rows: 1
   :widths: 12 16 20 20

   * - Chains
     - Clock
     - Report (flops)
     - Measured
   * - 0 to 4
     - tx_clk
     - 865 each
     - 865 each
   * - 5
     - tx_clk
     - 860
     - 860
   * - 6 to 11
     - rx_clk
     - 865 each
     - 865 each
   * - 12
     - rx_clk
     - 862
     - 862
   * - 13
     - pcs_clk
     - 882
     - 882
   * - 14, 15
     - hclk
     - 1,097 each
     - 1,097 each

An earlier placement ended chains 3 and 5 on ``u_tx_fifo.captured_data`` flops, which load the TX FIFO macros' read
data on every cycle and so stay unknown while nothing has been written. ``scan_out`` was then unknown after reset. The
stitching now passes over any flop whose data input comes from a macro output when it picks the last flop of a chain.

Layout reports
--------------

These scripts read the finished layout with extracted parasitics at the slow and fast corners, each corner in a
session of its own unless a row says otherwise. ``make signoff`` runs every one of them, and ``make selftests`` runs
the tests that must fail.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Target
     - What it checks
     - Result of run 10 (b768a8f)
   * - ``make reports``
     - Insertion delay at every sink (at most 2.7 ns) and skew among unscheduled sinks (at most 0.6 ns) per domain
       in both modes, domain means in capture within 0.3 ns, every scheduled group within 0.15 ns of its plan, and
       hold cells at most 8% of the standard-cell area. Both corners in one session
     - PASS, 2.405 ns, 0.096 ns, 0.125 ns, 0.57%
   * - ``make capture-timing``
     - Setup and hold of the capture pulse, with scan_clk clocking every domain and ``scan_en`` low, paths between
       domains included
     - PASS, setup +25.726 ns at slow, hold +0.108 ns at fast
   * - ``make capture-timing``, second pass
     - ``scan_en`` released from its constant and timed as a scan_clk input to every pin that it reaches, changing
       one period (``SCAN_ENABLE_BUDGET``, 40 ns) before and after each capture edge, and its tree's slew against the
       Liberty limits. Fails when a scan flop or clock gate is not reached or a reached pin has no timed path
     - PASS, 14,326 pins, setup +26.070 ns at slow, hold +40.066 ns at fast
   * - ``make schedule-margin``
     - Hold and setup into and out of every macro with its clock pins moved to either end of the 0.15 ns tolerance.
       Both corners in one session
     - PASS
   * - ``make loop-paths``
     - The RX compaction and TX gearbox loops, and the paths into, inside and out of each loop group, with the group
       at its measured offsets and moved to either end of the 0.15 ns tolerance
     - PASS, loop setup +3.264 and +3.223 ns at slow, hold at the ends +0.007 ns at least (fast)
   * - ``make view-check``
     - Every timing model against the routed block, port by port, in both modes at every corner
     - PASS, 105 group figures, 3 explained, the rest within 10 ps, no hold figure optimistic
   * - ``make instance-count``
     - Sorts the layout's instances by the step that added them and fails on one that fits no step
     - PASS, 70,160 instances beside 147,384 fill cells
   * - ``make capture-timing-test``, ``make scan-enable-timing-test``
     - The capture check with 1 ns more hold uncertainty, and its second pass with a ``scan_en`` budget of 0 ns.
       Each must fail at both corners
     - PASS, capture hold -0.764 ns at slow and -0.892 ns at fast, ``scan_en`` setup -13.930 and -6.331 ns
   * - ``make reports-test``, ``make schedule-margin-test``, ``make loop-paths-test``
     - The same with a limit set out of reach (insertion 1.0 ns, hold area 0.1%, a 1 ns tolerance)
     - PASS, insertion 2.304 ns over 1.0, 0.57% over 0.1%, 8 macro group corners and 4 loop group ends refused
   * - ``make view-check-test``, ``make instance-count-test``
     - A fast ``func`` model whose hold at ``line_rx_data[0]`` is lowered by 20 ps, and a DEF without instances
     - PASS, the lowered hold found 20 ps optimistic, the empty DEF refused

TX FIFO read latency
--------------------

``tb/tx_read_latency_check.sv`` binds an assertion into the RTL's ``tx_spe_gearbox``. The word of every read request
that the FIFO takes must be written into a gearbox slot by the third tx_clk edge after the edge that registers the
request, and the slot must then hold that word. A flush drops the words in flight, as the FIFO does. The assertion is
RTL-only, because a netlist has neither the module nor its slots, and the sign-off testbench may not reach inside the
design, so only ``tb/bench.f`` lists the file. ``make tx-read-latency`` builds the testbench from ``tb/bench.f`` in
the simulator and runs ``test=workload`` and ``test=transmit``, the two runs that read from the FIFO. It passes when
both end with BENCH PASS, the assertion reports the first word and no error is printed. ``make tx-read-latency-test``
applies ``tests/cases/tx_read_delay.patch`` to a copy of the RTL, which adds one register stage to the TX FIFO read
path, and passes only when the assertion fails in ``test=workload``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Result in run 10
   * - ``make tx-read-latency``
     - PASS, the first word in its slot at edge 3 after its request in both runs
   * - ``make tx-read-latency-test``
     - PASS, the assertion failed at 442.7 ns on the request of edge 28. The testbench alone finds this copy only
       through underflows, 1.38 ms into the run

Release 1.1 checks
------------------

The line test pattern ECO of release 1.1 is judged by the same scripts on its own layout. ``make
test-pattern-checks`` runs the clock report, the hold-cell area, capture and ``scan_en`` timing, the schedule margin,
the loop paths, the view check, the scan shift and four-state simulations and the equivalence proof on
``build/galibier_wis_test_pattern``, and the TX FIFO read latency assertion in the patched RTL testbench. The
instance count sorts cells by the names that the 1.0 steps give them, so the ECO stage's own count of the cells it
added stands in for it.

The ECO stage stops with an error on a register of a new unit whose name the whole patched synthesis does not have,
which was seen to fail on a unit netlist with a renamed register, and on a 1.0 cell that moved or changed its master
(fill aside). That second guard was not seen to fail on a bad input, and sign-off's frozen check, which counts the
same cells, is the one relied on. ``make test-pattern-guard-test`` tries it: it runs the stage on a copy of the 1.0
layout with one register of ``u_rx_framer.line_word`` half a site off the grid (``eco/guard_fault.tcl``) and passes
only if the stage stops at that guard. It fails. The stage locks every 1.0 cell before it legalises, so the register
stayed where it was, the guard found nothing moved, and the stage ran to its end and stopped at the final placement
check (one cell off the site grid), after the router had left 5 violations. The test stays in as a listed
miss, outside ``make selftests``. It also stops when a port net gains or loses a pin, which keeps every pin section of
the abstract equal to 1.0's. That guard was not seen to fail either, and ``make test-pattern-abstract`` checks the
pin sections it protects. The stage also reports the fanout, slew and capacitance of every 1.0 net that
gained or lost a pin.

``make test-pattern-abstract`` compares the abstract of the ECO layout with the committed 1.0 abstract, the
obstructions layer by layer and every pin section with its antenna figures, and fails on any difference.
``make test-pattern-abstract-test`` runs it on the 1.0 abstract against itself, which must pass, and on a copy with
one added Metal3 obstruction of 20 by 0.2 um, which must fail.

Saturation of the pattern error counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No simulation reaches the 4,294,967,295 errors of ``PATTERN_ERRORS`` (3,452 frames of an inverted line) or the
4,194,303 of the receiver side's sum, which needs a handshake stalled for over three frames. ``make
test-pattern-saturation`` proves both by induction (depth 4, from reset) on the patched RTL, with properties bound
into ``wis_pattern_regs`` and ``rx_pattern_checker`` from ``eco/formal/``. Each property compares the register with
the value that the Galibier-WIS interface (Line test pattern, Registers) gives it from its value and inputs one
clock before: the 32-bit counter loses no increment below saturation, stops at its maximum and keeps an increment
at the clearing edge; the 22-bit sum, which is built from a 7-bit add and a 15-bit increment selected by the carry,
loses nothing below saturation, stops at its maximum, restarts with the word of the launching edge and is copied
whole into the held sum; and no word counts more than 72. The properties reach the registers only, so the count of
each word and the crossing between the two domains are left to the testbench.

``make test-pattern-saturation-test`` runs both proofs on copies of the units with one fault each, listed in
``eco/formal/faults.tsv``: a counter that wraps, an increment lost at the clearing edge, a sum that wraps, and a
carry that does not reach the upper bits of the sum. Each must fail, and each failed with the property that names
the fault. Both targets run in continuous integration.

Release 1.2 checks
------------------

``make r12-checks`` runs the same scripts on the base layout of release 1.2 in ``build/galibier_wis_1_2``: the
floorplan check, the clock report and hold-cell area, the capture and ``scan_en`` timing with a ceiling of 4 ns on
``scan_en``'s latest arrival (``SCAN_ENABLE_LIMIT``), the schedule margin, the loop paths, the instance count, the
view check, the scan shift and four-state simulations and the equivalence proof of the finished netlist. The TX FIFO
read latency of its RTL is that of ``make test-pattern-latency``, since 1.2 is built from the same patched copy.
``make r12-base-checks`` adds the targets of the base:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - What it checks
   * - ``release_1_2/schedule_window.tcl``
     - Each macro group's worst input and read data slack at zero offset on the placed layout, with ideal clocks, one
       corner a session, and that the planned offset with its 0.15 ns tolerance fits the window they leave. Input
       hold alone may fall outside, since hold repair mends it
   * - ``release_1_2/base_report.tcl``
     - The load on each of the 256 ``B_DOUT`` pins at slow, extracted and scaled 12% up as the timing views are, at
       most 32 fF and one load besides antenna diodes; and the ``scan_en`` tree walked from its port, with every
       pin's depth in buffers, no inverter and no net over eight loads
   * - ``release_1_2/spare_reach.py``
     - The largest Manhattan distance from a standard cell to the farthest cell of its nearest spare cluster, at
       most 150 um, every cluster whole, and the table of spare cells that goes with the views
   * - ``release_1_2/abstract_check.py``
     - The obstructed share of the core on Metal1 to Metal5 and TopMetal1, exactly, outside the area that each pin
       needs for access, and every pin's access: a signal pin from the edge on its own layer, a supply pin from
       TopMetal2 above

``make r12-exclusion-test`` adds ``unclocked_register``, a scan flop tied as a spare flop is but not named as one, to
copies of the placed and finished layouts (``release_1_2/exclusion_fault.tcl``). The unclocked-register check of
the constraints, the floorplan check's chains, the instance count and the capture timing's ``scan_en`` reach must
each refuse it, so that each exclusion by name is seen to pass over only the spares. ``make r12-abstract-test``
runs the abstract check on the 1.0 abstract and on the 1.2 abstract with one obstruction added 0.2 um from the pin
``line_rx_data[0]``, and both must fail. ``make released-gds`` holds the rebuilt 1.0 and 1.1 GDS to the SHA-256 of
the released ones in ``runs/released_gds.sha256``, and ``make released-gds-test`` shows it refusing a copy with one
byte more. All three self-tests are in ``make selftests``.

The fill of 1.2 is in the GDS only, so ``make r12-fill-estimate`` bounds its effect on timing. It scales the kit's
extraction rules layer by layer by factors derived from each layer's fill density and clearance
(``release_1_2/fill_estimate.py``), extracts the routed layout with and without them, and times both modes at both
corners, one corner a session (``release_1_2/fill_estimate.tcl``). It fails on a negative slack with fill.
``make r12-fill-estimate-test`` shows it refusing a fill log without one layer and a negative slack.

Release 1.3 checks
------------------

``make r13-checks`` runs the same scripts on the metal-only ECO of release 1.3 in ``build/galibier_wis_1_3``, with
``SPARES_USED`` naming the table of the spares that the ECO uses (``release_1_3/spares_used.csv``). Each script that
passes over spares by name then passes over the unused ones only, so every used spare is held to the rules of a
functional register. The floorplan check traces the chains in the ECO's layout and takes the utilisation from the
placed 1.2 layout, since a metal-only change keeps its base's cells. The instance count sorts the cells by the 1.2
synthesis, from which they come. ``make r13-latency`` runs the TX FIFO read latency on the 1.3 RTL, and ``make
r13-base-checks`` the base report, the abstract check and these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - What it checks
   * - ``release_1_3/gds_compare.py``
     - The 1.3 GDS against the 1.2 GDS, fill included, layer by layer and datatype by datatype, cells and instances
       too. It fails on any difference outside the changed masks (Metal1, Via1, Metal2, Via2 and Metal3, or a set
       given in ``R13_CHANGED_MASKS``), and gives the area added and removed on each changed mask
   * - ``release_1_3/spare_reach_by_type.py``
     - For each spare cell type, the Manhattan distance from every standard cell to the nearest unused spare of that
       type, and the places beyond 150 um. It reports and does not fail on them, since the ECO uses spares on purpose
   * - ``release_1_3/eco_joins.tcl`` (``make r13-joins``)
     - Every net of the 1.3 layout read as sign-off's extraction reads it, with paths joined only at shared nodes.
       It fails on any net whose pins that reading leaves in pieces, and lists where each new branch meets its 1.2
       wire. It failed on the run-18 layout (8 nets) and passes on the current one
   * - ECO stage guards (``release_1_3/eco_guards.tcl``)
     - Run by the stage itself: no cell added, removed, moved or resized, no changed wire on Via3 and above or on a
       held net outside the new branches and their joins, no branch that meets its wire off a node, and no net over
       eight loads

``make r13-gds-compare-test`` makes two faulty copies of the 1.2 GDS, one Metal4 wire moved by 0.48 um and one Activ
fill square shrunk by 0.1 um (``tests/cases/gds_fault.py``), and the comparison must refuse each and pass the 1.2
GDS against itself. ``make r13-exclusion-test`` names one unused spare flop as used on the 1.2 layout, and the
unclocked-register check, the floorplan check, the ``scan_en`` reach and the instance count must each hold it as a
functional register and refuse it. ``make r13-spare-reach-test`` gives a table with a spare that the layout lacks.
``make r13-guard-test`` runs the stage's sessions with eight faults, each of which only one guard may catch: a net
over eight loads, a cell moved by 0.48 um, a filler added, a filler removed, a buffer resized, a Metal4 path
shortened, a Metal2 path of a held net shortened, and a branch left to start inside a patch of its wire. ``make r13-selftests`` runs all four, and ``make selftests``
takes them in.

``make r13-fill-estimate`` estimates the fill's effect on 1.3's timing with the scripts of 1.2's estimate.
``scripts/peak_memory.py`` runs a command and samples the resident memory of its whole process tree, which gives the
peak of a sign-off run with its tools, not only of its largest process.

Release 1.4 checks
------------------

The 1.4 ECO stage and the targets that read its layout (``r14-checks``, ``r14-gds-compare``, ``r14-joins``,
``r14-spare-reach``, ``r14-count-cells``, ``r14-selftests``, ``r14-fill-estimate`` and ``r14-density``) are no longer
part of the build. They run at commit fcc1b6c, with ``release_1_4/layout.mk``, ``checks.mk`` and ``signoff.mk``
included as they were there. ``make r14-bench`` and ``make r14-tests-on-1-3`` still run.

``make r14-checks`` runs the 1.3 checks on the second metal-only ECO in ``build/galibier_wis_1_4``, with the used
spares of both ECOs in ``release_1_4/spares_used.csv``, and proves the 1.4 RTL equal to the routed 1.4 netlist.
``make r14-gds-compare`` holds the 1.4 GDS to the 1.3 GDS with the same script and masks as 1.3 against 1.2, and
``make r14-joins`` and ``make r14-spare-reach`` run the join check and the spare reach on the 1.4 layout.
``make r14-count-cells`` derives the launch count's cell table from the RTL with ``release_1_4/launch_count_cells.py``,
proves it equal to the RTL in every stored value and at every tick, and compares it with the table that the ECO
stage builds from.

The self-tests are ``make r14-gds-compare-test`` (a moved Metal4 wire and a shrunk Activ fill square, each refused
on its own layer), ``make r14-count-cells-test`` (one gate of the table swapped) and ``make r14-guard-test`` (each
guard of the ECO stage stopped by its own fault). ``make r14-selftests`` runs the three, and ``make selftests``
takes them in.

``make r14-bench`` runs every run of the 1.4 testbench on the 1.4 RTL, one after another, and ``make
r14-tests-on-1-3`` runs the new runs on the 1.3 RTL, where all but ``test=transmit_reset`` must fail. ``make
r14-fill-estimate`` and ``make r14-density`` repeat the 1.3 estimate and density run on 1.4.

Release 1.5 checks
------------------

``make r15-checks`` runs the 1.2 checks on the 1.5 layout in ``build/galibier_wis_1_5``: the floorplan, clock and
capture reports, the schedule margins, the loop paths, the instance count, the view check, scan shift, four-state,
the proof of the 1.5 RTL against its placed netlist, the TX FIFO read latency on the 1.5 RTL, the schedule window,
the base report, the spare reach and the abstract check. ``make r15-fill-estimate`` and ``make r15-density`` repeat
the 1.2 estimate and density run on 1.5.

``make r15-bench`` runs every run of the 1.5 testbench on the 1.5 RTL, and ``make r15-tests-on-1-4`` runs
``test=receiver_defects`` on the 1.4 RTL, where it must fail. Both add ``tb/config_hold_check.sv``, which binds into
``wis_cdc`` and fails the run when the held transmit configuration changes while the transmitter's synchronised
request is high. The sign-off bench also runs on netlists, where ``wis_cdc`` does not exist, so it leaves that check
out. ``test=receiver_defects`` covers the five mends of 1.5:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Part
     - Checks
   * - NDF majority
     - Four NDFs in a row with N = 1101, 1000, 0001 and 1011, each taken at once (pointer and ``NDF_EVENTS``), and
       three frames with the invalid codes 0000, 1111 and 1010, which move nothing
   * - N bits of a normal pointer
     - Eight frames at the active pointer with N = 0100, 0111, 1110 and 0010 keep NORM, and an increment one frame
       after them is taken
   * - Justification after a bit error
     - A pointer word with one bit in error, then a decrement three frames later and an increment one frame later,
       each taken with no B3 error. Inverted I bits two frames after an increment are not taken
   * - Justification after a new pointer
     - A pointer taken from three identical values, then a justification that must be taken with no B3 error: a
       decrement one frame after 522 is taken following ``rx_rst_n``, an increment one frame after 459 is taken
       following an NDF read as 971 (bit 9 in error), and an increment three frames after 720 is taken on leaving LOP
   * - NDF in LOP
     - Ten NDFs to new values: the first seven taken, LOP-P raw from the eighth and declared, no payload written in
       LOP (``RX_OVERFLOWS`` with the PCS side in reset), NORM after three normal frames
   * - LOS in frame
     - Dropouts of 400 zero words 0.3 of a frame into a frame, in frame at bit offset 53. LOS raw and declared, then
       clear from the status after the second pattern, with K2 = 06h while LOS is reported and 00h after
   * - Held configuration
     - ``hresetn`` asserted 5 ns before each hclk edge from 2 before to 8 after a transmit frame start, with a
       configuration written between the resets that differs from the reset values. The checker must not fire, and
       the last C2 and traces written must reach the line

Not covered
-----------

Capture mode is timed but not simulated, and no test pattern set or its fault coverage is produced. Both benches run
without timing, so shift timing is left to the sign-off timing of the shift mode.
