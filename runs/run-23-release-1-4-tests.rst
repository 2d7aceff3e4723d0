Run 23: release 1.4 testbench on the 1.4 and 1.3 RTL
====================================================

The 1.4 testbench adds six runs for the receiver transfer cadence and the transmit line after ``tx_rst_n``, and adapts
one check of the 1.3 run ``test=receive``. The bench cannot see the launch count, so it keeps its own copy. Each
``rx_rst_n`` is released at a falling rx_clk edge, clear of the rising edges, so the first request rises at the
514th rising edge after the release and then every 17,280 edges, as the Galibier-WIS interface, Receiver transfer
cadence, states. Every pulse is placed against that count. The arrival of each status is found by reading
``PATTERN_ERRORS`` back to back (one sample every two hclk edges) with ``RX_ENABLE`` set on a line that gives the
checker a count every frame. A status must change the counter at the fourth or fifth hclk edge after its request,
that is the third or fourth edge for the hclk side plus one for the counters. The bench holds to the same rule every
status that it follows, so a status off the launch count fails with a BENCH FAIL line and not with a compile error.
You build the bench from ``release_1_4/tb.patch`` with ``make r14-source``.

Runs
----

=================  ====================================================================================================
Run                What it checks
=================  ====================================================================================================
reset_in_flight    N1. Sixteen pulses with the assertion 0.5 to 1 ns and 3.5 to 4 ns after each hclk edge from the
                   request (edge 0, before hclk took it) to the seventh edge, which covers the request high, the
                   acknowledge high and the acknowledge falling. Then ``rx_rst_n`` high for 513 cycles (no status) and
                   for 520 cycles (a status). Each status carries its own count and LOS (390 zero words or none), and
                   must arrive once and whole when hclk took the request, and never otherwise. The first status after
                   every release is held to its latency. rx_clk at -20 ppm.
reset_bounds       Six resets: 16,757 and 16,800 cycles at the worst phase (the launch just before the assertion
                   lost, last report 15 cycles before a transmit frame start), 34,000 at -20 ppm and 34,050 at +20 ppm
                   at the best phase for the hclk side, 51,000 and 51,329 at +20 ppm at the best phase for the
                   transmitter. LOS by silence and RDI-L from the transmitter against the interface's table, and the
                   measured status gap against the silence rule of 15,626 hclk cycles.
dead_line          N2. All-zero line, ``INTEGRATION_SET`` 8, a 3-cycle ``rx_rst_n`` every 1,000 cycles: every status
                   reports LOS, LOS is declared at the eighth (7 x 1,000 cycles after the first), and it is still
                   raw and declared one frame time after the last release.
report_gap         N3. A 10-cycle ``rx_rst_n`` two cycles before a launch, with the last report 8, 5,760 and 11,520
                   cycles before a transmit frame start. No RDI-L, RDI-P in G1 after each reset, and the M1 and G1
                   REI-P sums equal ``B2_ERRORS`` and ``B3_ERRORS`` (100 B2 and 3 B3 errors a frame before the first
                   reset).
rephase            A search of 13 launch intervals. Each generated frame is held so that its A1 and A2 bytes arrive
                   1, 300, 4,320, 8,640, 12,960, 17,000, 17,279, 2 and 17,279 cycles after a request, so the framer
                   never goes in frame. Every status must follow the launch count.
transmit_reset     N8. ``tx_rst_n`` in mid-word, three edges low, released mid-cycle: ``line_tx_data`` cleared at
                   once, zero while low, then word by word against the interface's table for 48 words with
                   ``TX_ENABLE`` clear and 44 with it set.
=================  ====================================================================================================

The four 1.3 runs stay first, ``test=workload`` leading. ``test=receive`` failed on the 1.4 RTL with
``BENCH FAIL: 136118693 no LOS after 400 all-zero words``. It read ``DEFECT_RAW`` 1.05 frame times after the reset,
which in 1.3 was the first status. In 1.4 the first status comes 514 cycles after the release and carries LOS, and
the one a frame later already reports the line in frame. The specification changed, so the check now reads
``DEFECT_RAW`` half a frame after the release and no other check of the run changed.

Results
-------

Times are wall-clock. The simulator column is ``make r14-bench``, one run after another with four threads each. The
sign-off column is the Verilator run time of each run in
``signoff run signoff/galibier_wis_1_4.toml --only lock,design,bench --out build/r14_tests/signoff_bench -j 4``,
which passed (bench 17 of 17 items, 113 s with the build).

=================  ===========  ==========  ========  ================================================================
Run                1.4          Simulator   Sign-off  1.3 RTL, 1.4 bench
=================  ===========  ==========  ========  ================================================================
workload           PASS         21.2 s      2.8 s     not run
receive            PASS         38.4 s      9.5 s     not run (fails the adapted check by design)
resets             PASS         22.2 s      8.6 s     not run
transmit           PASS         19.5 s      8.1 s     not run
reset_in_flight    PASS         0.5 s       0.1 s     FAIL
reset_bounds       PASS         3.7 s       2.9 s     FAIL
dead_line          PASS         0.8 s       0.1 s     FAIL
report_gap         PASS         3.4 s       2.3 s     FAIL
rephase            PASS         1.4 s       1.1 s     FAIL
transmit_reset     PASS         0.5 s       0.1 s     PASS, the transmitter is unchanged
All                PASS         111.5 s     35.7 s
=================  ===========  ==========  ========  ================================================================

The runs together took 35.7 s in sign-off, under the 40 s, where the four 1.3 runs took 63 s in run 21 on a busier
host. The six new runs add 6.6 s.

``make r14-tests-on-1-3`` runs the new runs on the 1.3 RTL and passed. The first failure of each::

    reset_in_flight: N1 pulse 0, 0.86 ns after hclk edge 1 of the request, 21.0 ns low: no status at the hclk side
                     within 12 hclk cycles of the request at 4011.239 ns
    reset_bounds:    first status after positioning: no status at the hclk side within 12 hclk cycles of the request
                     at 125085.693 ns
    dead_line:       N2: DEFECT_RAW LOS clear after release 1 on an all-zero line
    report_gap:      N3: first status after rx_rst_n: no status at the hclk side within 12 hclk cycles of the request
                     at 1003911.578 ns
    rephase:         launch 0 after the release: no status at the hclk side within 12 hclk cycles of the request at
                     3996.583 ns

On 1.3, ``rephase`` also shows statuses that arrive between two windows and windows without a status (14 failures in
13 intervals), so the held frames did rephase the 1.3 frame tick. ``reset_bounds`` on 1.3 also raised LOS by silence
after the 34,000-cycle reset at the best phase.

``transmit_reset`` passes on 1.3 by design. A scratch copy of the bench that expects one zero word fewer after the
release failed it on the 1.4 RTL, with 31 failures from the first one on::

    BENCH FAIL: 14941214 N8: line_tx_data 000000000000000000 at tx_clk edge 5 after the release with TX_ENABLE
    clear, expected f6f6f6f6f6f6f6f6f6

Lines from the 1.4 logs::

    reset_in_flight: 15 statuses delivered and 3 lost in 18 pulses
    reset_bounds: 16,757 cycles at the worst phase: rx_rst_n low 16757 cycles (121.22 us), statuses 15622 +/- 1
                  hclk cycles apart, LOS by silence not raised
    reset_bounds: 34,050 cycles at the best phase: rx_rst_n low 34050 cycles (246.31 us), statuses 15630 +/- 1 hclk
                  cycles apart, LOS by silence raised
    reset_bounds: 51,329 cycles, last report 8,000 cycles after a frame start: RDI-L (K2 = 06h) in 1 transmit frames
    dead_line: LOS declared 50.64 us after the first release, 7 x 1000 cycles
    report_gap: B2_ERRORS 309 and M1 sum 309, B3_ERRORS 3 and G1 REI-P sum 3
    rephase: 13 statuses followed, one a launch interval

The three lost statuses are the two pulses asserted before hclk took the request and the 513-cycle high time, as
planned. At the worst phase 16,757 cycles leave 4 hclk cycles to the silence rule, close to the plan's figure for a
zero-delay simulation (first silence at 16,764 cycles).

Not checked
-----------

* The report's arrival at the transmitter is seen only through K2, M1 and G1, once a frame, so the report latency
  (515 rx_clk and 4 tx_clk cycles) and the report in flight at an ``rx_rst_n`` are not checked cycle by cycle. N1
  runs with tx_clk stopped.
* RDI-L is left unjudged after 16,800 cycles at the worst phase and after 34,050 cycles. There the report returns
  within about 30 cycles of the third frame start or the outcome depends on the phase, and the interface does not
  say whether a frame whose start fell in the no-report state but whose K2 follows a returned report carries RDI-L.
* In ``report_gap`` the RDI-L and REI checks do not fail on 1.3 at the three phases. The 1.3 gap spans three frame
  starts only when the reset falls just before the 1.3 frame tick, which the bench does not place against. The
  pending REI is sent within one frame of a report, so the M1 sum cannot show a dropped sum after a short reset.
  1.3 fails this run by its late first status.
* A release too close to an rx_clk or tx_clk edge (the 515th-edge and one-word-later cases) and a request lost to a
  metastable first stage do not occur in a zero-delay simulation, so the bench releases mid-cycle and requires the
  earlier case.
* ``rephase`` does not see the framer rephase, only the statuses. The cadence with the pattern checker off and on a
  dead line is not timed, because no register changes with each status there. A held ``hresetn`` or stopped hclk
  against the new count (N4) is covered only by the 1.3 runs.
* Coverage and mutants were not run on the 1.4 bench.
