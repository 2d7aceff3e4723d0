Galibier-WIS interface
======================

Galibier-WIS maps the PCS's 66b block stream into an STS-192c SPE and sends it as one 72-bit line word per tx_clk
cycle. In the other direction it finds the frame in the received line words, checks it, follows the SPE pointer and
returns the payload stream to the PCS. An AHB-Lite slave gives you the configuration, the defect states and the error
counters. This document states what is seen at the ports and registers, and it is the reference for the testbench.

Bit and byte order
------------------

Every data port is a segment of a serial stream whose most significant bit is first in time.

* ``line_tx_data`` and ``line_rx_data`` carry 9 bytes. Lane 0 is bits 71 to 64 and is the first byte on the line.
  Within a byte, bit 7 is sent first.
* ``pcs_tx_data`` carries 132 bits of the 66b stream per transfer, bit 131 first. Two 66b blocks make one transfer,
  the first block in bits 131 to 66.
* ``pcs_rx_data`` carries 128 bits of the received payload stream, bit 127 first.

The payload stream is carried bit-exactly. Transmit packs consecutive transfers without gaps, so bit 131 of a transfer
follows bit 0 of the one before. Receive does not search for 66b block boundaries. The PCS does that.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``pcs_clk``
     - in
     -
     - 78.125 MHz PCS clock, north centre
   * - ``pcs_rst_n``
     - in
     - async
     - Reset of the pcs_clk domain, active low
   * - ``pcs_tx_data[131:0]``
     - in
     - pcs_clk
     - Two 66b blocks
   * - ``pcs_tx_valid``
     - in
     - pcs_clk
     - A transfer is offered
   * - ``pcs_tx_ready``
     - out
     - pcs_clk
     - A transfer is taken in a cycle where valid and ready are both high
   * - ``pcs_rx_data[127:0]``
     - out
     - pcs_clk
     - Received payload, 16 bytes
   * - ``pcs_rx_valid``
     - out
     - pcs_clk
     - ``pcs_rx_data`` holds a new word. There is no back-pressure, so the PCS must take every word.
   * - ``tx_clk``
     - in
     -
     - 138.24 MHz transmit line clock, south centre
   * - ``tx_rst_n``
     - in
     - async
     - Reset of the tx_clk domain, active low
   * - ``line_tx_data[71:0]``
     - out
     - tx_clk
     - Transmit line word, one each cycle
   * - ``rx_clk``
     - in
     -
     - 138.24 MHz (±20 ppm) receive line clock, south centre
   * - ``rx_rst_n``
     - in
     - async
     - Reset of the rx_clk domain, active low
   * - ``line_rx_data[71:0]``
     - in
     - rx_clk
     - Receive line word, one each cycle, at any bit alignment
   * - ``hclk``
     - in
     -
     - 62.5 MHz AHB clock, west
   * - ``hresetn``
     - in
     - hclk
     - AHB reset, active low, asserted asynchronously and released synchronously to hclk
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - hclk
     - AHB-Lite slave outputs, each driven from a flop
   * - ``scan_clk``
     - in
     -
     - 25 MHz test clock, south centre
   * - ``test_mode``
     - in
     - static
     - Selects scan_clk in every domain and holds the four resets inactive
   * - ``scan_en``
     - in
     - scan_clk
     - Shift enable, and test enable of every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - Sixteen scan chains. ``scan_out`` has no meaning in functional mode.

Every output comes from a flop. No path runs from an AHB input to an AHB output. The port budgets are given in the
integration notes, under Ports.

Line frame
----------

A frame is 9 rows of 1,920 line words (17,280 cycles, 125 us). Rows are numbered 0 to 8 and words 0 to 1,919, and
the byte in lane *l* of word *w* sits in column 9 *w* + *l*. Columns 0 to 575 (words 0 to 63) hold the transport
overhead, and the transmitter places the SPE at columns 576 to 17,279 of rows 0 to 8 (pointer 522).

.. list-table:: Transport overhead sent by the transmitter
   :header-rows: 1
   :widths: 12 22 66

   * - Row
     - Columns
     - Content
   * - 0
     - 0 to 191, 192 to 383
     - A1 (F6h), A2 (28h)
   * - 0
     - 384, 385 to 575
     - J0 trace byte, Z0 (CCh)
   * - 1
     - 0
     - B1
   * - 3
     - 0, 1 to 191
     - H1 (62h), concatenation indicators (93h)
   * - 3
     - 192, 193 to 383
     - H2 (0Ah), concatenation indicators (FFh)
   * - 3
     - 384 to 575
     - H3 (00h)
   * - 4
     - 0 to 191
     - B2 bytes 0 to 191
   * - 4
     - 192, 384
     - K1 (00h), K2 (00h, or 06h for RDI-L)
   * - 8
     - 194
     - M1, the REI-L count
   * - any
     - other
     - 00h

The first column of the SPE carries the path overhead, one byte a row: J1, B3, C2, G1, F2, H4, Z3, Z4, N1 in rows 0 to
8. The transmitter sends 00h in F2 to N1, the configured C2 (reset value 1Ah), and in G1 the REI-P count in bits 7 to
4 and RDI-P in bit 3. SPE columns 1 to 63 are fixed stuff (00h), and the remaining 16,640 bytes of each SPE row are
payload. Per row, the transmitter therefore sends payload in lanes 1 to 8 of word 71 and in all lanes of words 72 to
1,919.

Scrambling
~~~~~~~~~~

Every byte except those of row 0, columns 0 to 575 is scrambled by adding the frame-synchronous sequence of
x^7 + x^6 + 1. The generator is set to all ones at the first bit of row 0, word 64, and runs only over scrambled bits.
With state *s*, each bit adds *s*\[6\] and then shifts *s* left by one, taking *s*\[6\] xor *s*\[5\] into *s*\[0\].
The first scrambled byte is therefore added with FEh.

Parity
~~~~~~

B1, B2 and B3 are even BIP-8s over the previous frame or SPE, so that each bit of the result makes its bit position
even over the covered bytes.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Byte
     - Covers
     - Taken
   * - B1
     - Every byte of the previous frame
     - After scrambling
   * - B2 byte *i*
     - Every byte of the previous frame in a column congruent to *i* modulo 192, except columns 0 to 575 of rows 0 to 2
     - Before scrambling
   * - B3
     - Every byte of the previous SPE, path overhead included, justification stuff excluded
     - Before scrambling

The receiver counts one error for each bit that differs. A frame can therefore hold up to 8 B1 errors, 1,536 B2 errors
and 8 B3 errors.

Remote indications
~~~~~~~~~~~~~~~~~~

The receiver sends its B2 and B3 error counts to the transmitter once a frame time (see `Receiver transfer
cadence`_ for when, in each release). The transmitter caps each arriving count at its field's maximum (255 for M1, 8
for G1) and adds it to a pending sum, which saturates at twice that maximum. Each M1 or G1 insertion sends the
pending sum capped at the field's maximum and subtracts what it sent. After a burst of
badly errored frames the far end therefore sees at most two further frames of reports before the counts return to zero.

The transmitter sends RDI-L (K2 = 06h) while the receiver has LOS, LOF or AIS-L, and RDI-P (G1 bit 3) while the
receiver's pointer is in AIS-P or LOP-P. When no update arrives from the receiver for two whole transmit frames (three
of its frame starts), for example because rx_clk has stopped or rx_rst_n is held, the transmitter sends RDI-L, RDI-P
and zero counts until updates return, and drops its pending sums.

Each of these bytes takes the transmitter's state a few tx_clk cycles before it is sent. K2 (row 4, word 42) takes
RDI-L and the no-report state as they stand while ``line_tx_data`` carries word 38 of row 4, four words earlier. G1
(row 3, word 64) and M1 (row 8, word 21) take the no-report state, RDI-P in G1 and their pending sums five words
earlier, while word 59 of row 3 and word 16 of row 8 are sent. A report that the transmitter takes at a tx_clk edge
changes RDI-L, RDI-P and the no-report state at the next edge and the pending sums at the edge after that.

Transmit
--------

A transfer is taken when ``pcs_tx_valid`` and ``pcs_tx_ready`` are both high. ``pcs_tx_ready`` is low in one cycle of
every 33, because the FIFO takes one 128-bit word per cycle, and whenever the write-side level of the TX FIFO has reached
248 words. It is also low while either side of the TX FIFO is in reset or flushing.

Payload starts at word 71 of a row, and only once the FIFO's read-side level is at least 16 words. From then on every
payload byte is taken from the FIFO. If the FIFO cannot supply a whole word's payload, the frame builder counts one
underflow, sends the payload fill byte (A5h) in every payload byte up to the end of that row, and starts again by the
same rule. Before the first start the payload also carries A5h. Framing, overhead and scrambling never stop.

Receive
-------

Framing
~~~~~~~

The framer looks for the last four A1 bytes followed by the first four A2 bytes at every bit offset of the received
stream. It searches ``FRAMER_OFFSETS`` offsets in each frame time (36 in this design, 72 at most). It goes in frame when it
finds the pattern at the same offset and frame position in two consecutive frames, so framing takes two frames with 72
offsets and up to three with 36. In frame, four consecutive frames with an errored pattern put it out of frame (OOF).
LOF is set when OOF has lasted 24 frames and cleared when the framer has been in frame for 24 frames. LOS is set after
320 consecutive all-zero words. It is cleared when the pattern is found at the frame position in two consecutive frames
with no such run between them, so in frame it clears at the second pattern after the run, and a framer that goes in
frame clears it as it does so.

Checks
~~~~~~

B1, B2 and B3 are checked in every frame while in frame. AIS-L and RDI-L are set when K2 bits 2 to 0 read 111 and 110
for five consecutive frames, and cleared after five frames of another value. RDI-P follows G1 bit 3 in the same way.
Overhead bytes are read only while in frame. Frames out of frame are left out of these counts of five, so they neither
add to a count nor restart it.
The M1 value and the G1 REI-P count (bits 7 to 4, values above 8 read as 0) are counted as the far end's REI-L and
REI-P.

Pointer
~~~~~~~

The pointer interpreter reads H1 and H2 of the first STS-1 and follows the states NORM, AIS and LOP of GR-253. The N
bits (bits 7 to 4 of H1) are taken by majority: NDF is enabled when at least three of them match 1001, the pointer is
normal when at least three match 0110, and the six other codes are invalid. A new pointer is taken after three
consecutive identical normal values, or at once with NDF in NORM and AIS. Increments and decrements are taken on a
majority of three of the five I or D bits, when no NDF, increment or decrement was taken in the three frames before.
Frames of any other kind, errored ones included, count towards the three. A negative justification carries SPE bytes in
the 192 H3 bytes. A positive justification leaves the 192 bytes after H3 empty. Three all-ones frames enter AIS. Eight
consecutive invalid pointers or eight consecutive NDF enables enter LOP. LOP is left only for three identical normal
values (NORM) or three all-ones frames (AIS), so NDF enables that go on keep it.
However a new pointer is taken, the envelope bytes keep the alignment of the old pointer until the J1 of the new one.

Payload
~~~~~~~

While in frame and in NORM, every payload byte of the SPE is written to the RX FIFO in order, and each complete group of
16 bytes leaves on ``pcs_rx_data`` as one word. Payload bytes are those of SPE columns 64 to 16,703, so path overhead,
fixed stuff and justification stuff are removed. After NORM is entered, writing starts at the J1 of the next SPE, so the
rest of the SPE in progress is not written (at pointer 522 its rows 3 to 8, 99,840 payload bytes). When framing or the
pointer is lost, writing stops at once and the partial group is dropped. A word that the RX FIFO cannot take because it
is flushing or full is dropped and counted as an RX overflow.

Registers
---------

The slave decodes ``ahb_haddr[11:2]``. Every access is a 32-bit word access whatever ``ahb_hsize`` says. A write takes
no wait state. A read takes one wait state, and its data are sampled at the clock edge that ends the first data-phase
cycle. ``ahb_hresp`` is always OKAY. Unlisted addresses read zero and ignore writes, as do writes to read-only
registers.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 18 42

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 000h
     - ``ID``
     - RO
     - 5749_5301h
     - Identification
   * - 010h
     - ``TX_C2``
     - RW
     - 0000_001Ah
     - Bits 7 to 0: C2 sent. Bit 8: B1 error insertion (release 1.3; see `B1 error insertion and the equipped
       label`_). Bits 31 to 9 read 0.
   * - 014h
     - ``RX_C2_EXPECTED``
     - RW
     - 0000_001Ah
     - Bits 7 to 0: expected C2
   * - 018h
     - ``INTEGRATION_SET``
     - RW
     - 0000_4E20h
     - Bits 19 to 0: receiver statuses in which a raw defect must be present before it is declared (20,000 is 2.5 s
       at one status a frame time)
   * - 01Ch
     - ``INTEGRATION_CLEAR``
     - RW
     - 0001_3880h
     - Bits 19 to 0: receiver statuses in which a declared defect must be absent before it clears (80,000 is 10 s)
   * - 020h to 02Ch
     - ``TX_J0_TRACE``
     - RW
     - 0
     - 16 bytes of the J0 message, byte 0 in bits 31 to 24 of 020h
   * - 030h to 03Ch
     - ``TX_J1_TRACE``
     - RW
     - 0
     - 16 bytes of the J1 message, in the same order
   * - 040h to 04Ch
     - ``RX_J0_EXPECTED``
     - RW
     - 0
     - Expected J0 message
   * - 050h to 05Ch
     - ``RX_J1_EXPECTED``
     - RW
     - 0
     - Expected J1 message
   * - 060h to 06Ch
     - ``RX_J0_ACCEPTED``
     - RO
     - 0
     - Last accepted J0 message
   * - 070h to 07Ch
     - ``RX_J1_ACCEPTED``
     - RO
     - 0
     - Last accepted J1 message
   * - 080h
     - ``RX_PATH``
     - RO
     - 0
     - Bits 7 to 0: accepted C2. Bits 25 to 16: current pointer value.
   * - 084h
     - ``DEFECT_RAW``
     - RO
     - 0
     - Defects in the last status from the receiver, see below
   * - 088h
     - ``DEFECT_DECLARED``
     - RO
     - 0
     - Integrated defects (bits 0 to 9)
   * - 08Ch
     - ``DEFECT_STICKY``
     - W1C
     - 0
     - Set while the raw defect is present, cleared by writing 1 while it is absent
   * - 0A0h
     - ``B1_ERRORS``
     - WC
     - 0
     - Counters, 32 bits each, saturating
   * - 0A4h
     - ``B2_ERRORS``
     - WC
     - 0
     -
   * - 0A8h
     - ``B3_ERRORS``
     - WC
     - 0
     -
   * - 0ACh
     - ``REI_L``
     - WC
     - 0
     - Far-end line errors from M1
   * - 0B0h
     - ``REI_P``
     - WC
     - 0
     - Far-end path errors from G1
   * - 0B4h
     - ``POINTER_INCREMENTS``
     - WC
     - 0
     -
   * - 0B8h
     - ``POINTER_DECREMENTS``
     - WC
     - 0
     -
   * - 0BCh
     - ``NDF_EVENTS``
     - WC
     - 0
     - New pointers taken with NDF
   * - 0C0h
     - ``OOF_EVENTS``
     - WC
     - 0
     - Entries into OOF
   * - 0C4h
     - ``TX_UNDERFLOWS``
     - WC
     - 0
     - Transmit payload underflows
   * - 0C8h
     - ``RX_OVERFLOWS``
     - WC
     - 0
     - Receive FIFO words dropped

The counters are of access type WC: a write of any value clears the counter. An increment that arrives at the same
clock edge as the clearing write is kept, so the counter then holds that increment. An increment that arrives at the
edge where a read samples the counter is not in the data returned, and is seen by the next read. Below saturation no
increment is lost at the hclk side. The counts reach it as sums since the last transfer, which saturate at 255 for
``B1_ERRORS``, ``B3_ERRORS``, ``REI_P`` and ``TX_UNDERFLOWS``, at 15 for ``POINTER_INCREMENTS``,
``POINTER_DECREMENTS``, ``NDF_EVENTS`` and ``OOF_EVENTS``, and at 65,535 for ``B2_ERRORS``, ``REI_L`` and
``RX_OVERFLOWS``. One frame time never brings that many, so only a handshake stalled with hclk stopped or ``hresetn``
held can exceed a limit, for example for more than 42 frames of 1,536 B2 errors.

.. list-table:: Defect bits of DEFECT_RAW, DEFECT_DECLARED and DEFECT_STICKY
   :header-rows: 1
   :widths: 8 14 78

   * - Bit
     - Name
     - Raw condition
   * - 0
     - LOS
     - Loss of signal from the receiver, or no receiver status for two frame times (rx_clk stopped or rx_rst_n held)
   * - 1
     - LOF
     - Loss of frame
   * - 2
     - AIS_L
     - Line AIS
   * - 3
     - RDI_L
     - Line RDI
   * - 4
     - AIS_P
     - Pointer in AIS
   * - 5
     - LOP_P
     - Pointer in LOP
   * - 6
     - PLM_P
     - Accepted C2 differs from ``RX_C2_EXPECTED`` (from release 1.3, an accepted 01h never raises it)
   * - 7
     - TIM_L
     - Accepted J0 message differs from ``RX_J0_EXPECTED``
   * - 8
     - TIM_P
     - Accepted J1 message differs from ``RX_J1_EXPECTED``
   * - 9
     - RDI_P
     - Path RDI
   * - 10
     - OOF
     - Out of frame (raw and sticky only)
   * - 11
     - TX_INACTIVE
     - No transmit status for two frame times (raw and sticky only)

A trace message is 16 bytes, one a frame, starts at the byte whose bit 7 is set and is complete at its 16th byte. It is
accepted when the same 16 bytes arrive in three consecutive messages, at the 16th byte of the third. Frames out of frame
give no trace byte, and the bytes taken before and after them are treated as consecutive, so a message that an OOF cuts
short is not a whole message. C2 is accepted after five consecutive frames with the same value. PLM_P, TIM_L and TIM_P
are compared at every receiver status, against the accepted values that already include the trace and label bytes of
that status, so a change of an expected value takes effect at the next frame.

A defect is declared after its raw condition has been present in ``INTEGRATION_SET`` consecutive receiver statuses (one
a frame time) and cleared after ``INTEGRATION_CLEAR`` consecutive statuses without it. A value of 0 acts as 1. While no
status arrives, the hclk side stands in for one when 15,625 hclk cycles have passed without a status, and then every
7,813 and 7,812 cycles in turn (one frame time, 7,812.5 cycles on average). Each stand-in has LOS set and the other raw
defects of the last status, and compares PLM_P, TIM_L and TIM_P again. From release 1.4 each release of ``rx_rst_n``
adds one status, so resets repeated faster than a frame time shorten both times (see `Repeated resets`_).

Transmit configuration
~~~~~~~~~~~~~~~~~~~~~~

``TX_C2``, ``TX_J0_TRACE`` and ``TX_J1_TRACE`` reach the transmitter through a handshake that repeats without a pause.
Each transfer carries the values that stood when it started, and the transmitter takes it at its next frame start, after
which the next transfer starts. A write therefore goes out from the first or the second frame start after it, and never
changes a frame in progress. This holds while hclk runs and ``hresetn`` is high, because each transfer is started on
hclk. An ``hresetn`` drops the request of a transfer in flight at once, and the held values stay as they are until the
third hclk edge after its release, at least 39.2 ns after the assertion, while the transmitter sees the request fall
within three tx_clk edges (21.7 ns). A frame start in that time therefore takes the transfer whole. A trace change can send one message that
mixes old and new bytes, which the far end's acceptance rule ignores.
After ``tx_rst_n`` the transmitter starts from the reset values and, before its first J0, J1 or C2 byte, takes the
transfer held across the reset, with the values that stood when that transfer started. The registers as they stand at
the release go out with the next transfer, from the second frame start after the release. A write of ``TX_C2`` made
while ``tx_rst_n`` is held from power-up therefore first goes out in the second frame after the release, and the first
frame carries C2 1Ah. After ``hresetn`` the reset values go out from the first or the second frame start after its
release.

Line test pattern
-----------------

Release 1.1 adds a test pattern for the bring-up of the line serializer. The transmitter can send the 2^31 − 1
sequence of ITU-T Recommendation O.150 (x^31 + x^28 + 1) in place of the frame, and the receiver can check the
received line words against the same sequence. Release 1.0 has neither, and reads zero at the three registers below.

Sequence
~~~~~~~~

The sequence is sent inverted, as that Recommendation gives it, so every sent bit *t*\ [*n*] is the complement of the
XOR of the bits sent 28 and 31 bits before it:

.. math::

   t[n] = \overline{t[n-28] \oplus t[n-31]}

Bits go on the line in the order of Bit and byte order, so bit 71 of a line word is the first of its 72 bits in time
and bit 0 the last. The generator's state is the last 31 bits that it sent. After ``tx_rst_n`` the 31 bits before the
first pattern word are, oldest first, 1, 0, 1, 0 and so on to a final 1 (5555_5555h with the oldest bit in bit 30).
The first three pattern words after ``tx_rst_n`` are therefore 00_0000_05FF_FFFF_ABFFh, FF_FA17_FFFF_AAAF_FFFAh and
00_5FFF_ABFA_BFFA_17A1h. An all-ones state would repeat itself for ever, and this state is neither all ones nor all
zeros.

Transmit
~~~~~~~~

While ``TX_ENABLE`` is set, every ``line_tx_data`` word carries the next 72 bits of the sequence in place of the frame.
The enable passes through a two-stage synchroniser, so the first pattern word leaves at the third or fourth tx_clk edge
after the write that sets it, and the frame returns in the same way after the write that clears it. The switch always
falls between two words, and every output still comes from a flop. While the pattern is sent, the frame builder, the
TX FIFO and the PCS side keep running, so the payload of those words is lost and ``TX_UNDERFLOWS`` counts as before.
B1 of the first frame after the pattern covers the words that were sent in the frame before, pattern words included.
The generator holds its state while the pattern is not sent, so a new enable continues the sequence where it stopped.

Receive
~~~~~~~

While ``RX_ENABLE`` is set, the checker predicts each bit of every ``line_rx_data`` word from the 31 bits received
before it and counts every bit that differs from its prediction. It needs no word alignment, so the sequence may
start at any bit of a word. The 31 bits before a word are those of the word before, whether or not the checker was
enabled then. A word whose 72 bits are all equal is an errored word and counts 72, whatever the predictions give,
because a line stuck at one satisfies the recurrence and would otherwise count nothing. A real sequence never has more
than 31 equal bits in a row.

One bit in error counts three: once where it arrives and once in each of the two predictions that use it 28 and 31
bits later. Errors closer together add up modulo two at each bit. Two errors 3, 28 or 31 bits apart count four, and
two errors at any other distance up to 72 bits count six. In general, with *e*\ (*x*) the error pattern, the count is
the number of terms of *e*\ (*x*) (1 + *x*\ ^28 + *x*\ ^31) modulo two. An inverted line makes every prediction wrong
and counts 72 a word, which is 1,244,160 a frame.

Counting starts with the line word registered at the second or third rx_clk edge after the write that sets
``RX_ENABLE`` and stops in the same way after the write that clears it. If the line did not carry the sequence in the
31 bits before the first counted word, the predictions that use those bits count too. The counts reach
``PATTERN_ERRORS`` with the receiver status (once a frame time), so the counter can still grow up to one frame
time after ``RX_ENABLE`` is cleared. Every count that arrives is added, whatever ``RX_ENABLE`` is then. The receive path behind
the framer runs on the same words and is not told of the pattern. A pattern shorter than four frames leaves the framer
in frame, with B1, B2 and B3 errors counted for the frames that it covers. A longer one puts it out of frame, with
OOF, LOF after 3 ms and the other defects as for any signal that is not a frame.

Lock
~~~~

The checker locks after 16 consecutive words without a mismatch. A word with any mismatch, or whose 72 bits are all
equal, is errored. It clears the lock and starts the 16 words again. A lock that an errored word clears is a loss of
lock, which the next receiver status reports. Clearing ``RX_ENABLE`` or asserting ``rx_rst_n`` clears the lock
without a loss of lock. The hclk side sees the lock of the last receiver status. When no receiver status has arrived
for two frame times (the condition that raises LOS), ``LOCK`` reads 0, and if it read 1 before, ``LOSS_OF_LOCK`` is
set one hclk cycle later (see `Reset bounds`_), so one read can return ``LOCK`` 0 with ``LOSS_OF_LOCK`` still 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 10 48

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0D0h
     - ``PATTERN_CONTROL``
     - RW
     - 0
     - Bit 0: ``TX_ENABLE``. Bit 1: ``RX_ENABLE``.
   * - 0D4h
     - ``PATTERN_STATUS``
     - RO, W1C
     - 0
     - Bit 0: ``LOCK`` (RO). Bit 1: ``LOSS_OF_LOCK`` (W1C), set by a reported loss of lock or by ``LOCK`` falling
       when no receiver status arrives, and cleared by writing 1.
   * - 0D8h
     - ``PATTERN_ERRORS``
     - WC
     - 0
     - Mismatches counted by the checker, 32 bits, saturating

``PATTERN_ERRORS`` follows the rules of the other counters. A write of any value clears it, an increment at the
clearing edge is kept, an increment at the edge where a read samples it is seen by the next read, and none is lost
below saturation. The receiver side sums the counts of up to 4,194,303 between two receiver statuses, which only a
handshake stalled for over three frames, with hclk stopped or ``hresetn`` held, can exceed. A write of 1 to
``LOSS_OF_LOCK`` at the edge where it is set leaves it set.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect on the test pattern
   * - ``tx_rst_n``
     - The generator returns to its reset state and the TX enable synchroniser clears. After the release the frame
       builder's words are sent until the synchroniser has passed ``TX_ENABLE`` again, and the pattern then starts from
       the first word given above.
   * - ``rx_rst_n``
     - The checker, its lock, its copy of the last 31 bits, the RX enable synchroniser and the counts not yet reported
       clear. No loss of lock is reported. After the release the checker starts again once the synchroniser has passed
       ``RX_ENABLE``, and locks 16 clean words later. The hclk side keeps the last status until the next one arrives.
   * - ``pcs_rst_n``
     - None.
   * - ``hresetn``
     - The three registers clear, so both enables fall, the frame returns on ``line_tx_data`` and the checker stops.
       A write in the first hclk cycle after the release is taken, as for every other register.

B1 error insertion and the equipped label
-----------------------------------------

Release 1.3 makes two changes that the chip team requested for the bring-up of its line cards: the transmitter can
insert one B1 error in every frame, so that the far end's B1 counting and its error alarms can be tried on a live
link, and an accepted label of 01h no longer raises PLM_P. Releases 1.0, 1.1 and 1.2 read bit 8 of ``TX_C2`` as 0,
ignore a write to it and judge every accepted label against ``RX_C2_EXPECTED``. Nothing else changes.

B1 error insertion
~~~~~~~~~~~~~~~~~~

Bit 8 of ``TX_C2`` (010h) is a read-write bit, 0 after ``hresetn``, which reads back what was last written. A write to
``TX_C2`` sets bits 7 to 0 and bit 8 together, and a read returns both.

While the transmitter's copy of the bit is 1, the transmitter inverts bit 0 of the B1 byte (row 1, column 0) of every
frame that it sends, with bit 0 the least significant bit of the byte (sent last). The inversion is applied to the
byte as it leaves on ``line_tx_data``, after scrambling, and the B1 of the next frame is computed over the byte as
sent, inverted bit included. A receiver that follows the parity rules above therefore finds exactly one B1 error in
each frame whose B1 byte was inverted, and none in the next frame's B1 from that cause: its count rises by one a
frame, at the frame whose B1 byte carries the inversion, and B2 and B3, which are computed before scrambling and do
not cover the B1 byte, count nothing from it. While the bit is 0, B1 is sent as before.

The bit reaches the transmitter with the C2 byte in the same transfer of the transmit configuration: it is held at
hclk, taken by the transmitter at its next frame start, and taken again at once after a ``tx_rst_n`` release, before
the first B1 byte. While hclk runs and ``hresetn`` is high, a write of bit 8 therefore takes effect from the first or
the second transmit frame start after the write, for the whole of that frame, and never changes a frame in progress. The B1 byte of a frame is either
inverted or not, as the copy stood at that frame's start.

The line test pattern replaces the whole line word (see `Line test pattern`_), so the insertion has no effect while
the pattern is sent. Bit 8 keeps its value, and insertion is seen again in the first frame sent after the pattern
stops.

Equipped, non-specific label
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An accepted C2 of 01h (equipped, non-specific) raises no PLM_P, whatever ``RX_C2_EXPECTED`` holds. Every other
accepted label is compared with ``RX_C2_EXPECTED`` as before: an accepted label that differs from it raises PLM_P, 00h
included, and one that equals it does not. The label acceptance rule (five consecutive frames with the same value),
``RX_C2_ACCEPTED``, the defect integration and the sticky and interrupt bits are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - Accepted C2
     - ``RX_C2_EXPECTED``
     - PLM_P (raw and declared)
   * - 01h
     - any, 1Ah and 01h included
     - Never
   * - equal to the expected label
     - other than 01h
     - Not raised
   * - 00h, 02h or any other label that differs from the expected
     - any
     - Raised, as in release 1.2

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect on bit 8 and on the insertion
   * - ``hresetn``
     - The register bit returns to 0, and a read in the first hclk cycle after the release returns 0 in bit 8 with
       1Ah in bits 7 to 0. A write in that cycle is taken. The transmitter keeps the copy it holds until it takes the
       reset configuration, as for C2 (see `Transmit configuration`_), and inserts until then.
   * - ``tx_rst_n``
     - The transmitter's copy returns to 0. After the release the transmitter takes the transfer held across the
       reset before its first B1 byte (see `Transmit configuration`_), so the first frame after the reset is inserted
       if bit 8 was set when that transfer started. The register bit is unchanged.
   * - ``rx_rst_n``
     - None on the bit or the insertion. The receiver stops counting while in reset and counts one B1 error a frame
       again once it is back in frame.
   * - ``pcs_rst_n``
     - None.

Receiver transfer cadence
-------------------------

The receiver sends two transfers to other domains: the status to the hclk side (counts, defects, trace and label
bytes, pattern lock and errors) and the report to the transmitter (B2 and B3 counts, RDI-L and RDI-P). Release 1.4
launches both from one count of 17,280 rx_clk cycles that runs free of the framer. Releases 1.0 to 1.3 launch them at
the framer's frame tick, which every ``rx_rst_n`` and every rephase restarts, so their first transfers after
``rx_rst_n`` come a whole frame time after the release (at the 17,283rd rx_clk edge). Registers, ports and the content
of the transfers are unchanged. This section also states what the transmitter sends after ``tx_rst_n``, which no
release changes.

Cadence
~~~~~~~

The launch count runs whenever rx_clk runs and ``rx_rst_n`` is high. The framer's window and its rephases do not move
it, so the transfers are launched every 17,280 rx_clk cycles in every receiver state: in frame, searching, with the line
all zeros, and with the pattern checker on or off. At each tick a transfer is launched if its previous handshake has
finished, that is, with its request and its synchronised acknowledge both low. Otherwise the tick passes, and the counts
go on summing into the next transfer. While the framer is in frame its frame is also 17,280 cycles, so each status
carries one new J0 byte, one new J1 byte and one new C2 byte, as before.

Which transfer carries an event depends on the rx_clk edge at which ``line_rx_data`` is sampled with the line word that
brings it, counted back from the launch edge, the edge at which the request rises. For an overhead or payload byte that
word is the one carrying the byte's last bit, and for OOF the one carrying the first bit of the framing pattern. The
table gives the bounds. Between them the bit offset decides: the event still goes with the transfer when the byte's
last bit lies in a later line word than the first bit of the frame's 72-bit word that holds the byte.

.. list-table:: Line words that go with a transfer, in rx_clk edges before the launch edge
   :header-rows: 1
   :widths: 34 24 14 14 14

   * - Event
     - Byte
     - This transfer at
     - Next transfer at
     - Transfer
   * - Line test pattern words
     - every byte
     - 4 or more
     - 3 or fewer
     - status
   * - B1 errors
     - B1
     - 9 or more
     - 7 or fewer
     - status
   * - B2 errors
     - last B2 byte (row 4, column 191)
     - 12 or more
     - 10 or fewer
     - status, report
   * - REI-L
     - M1
     - 7 or more
     - 5 or fewer
     - status
   * - Pointer increments, decrements and NDFs
     - H2
     - 10 or more
     - 8 or fewer
     - status
   * - Pointer value, AIS-P and LOP-P
     - H2
     - 9 or more
     - 7 or fewer
     - status, RDI-P of the report
   * - B3 errors
     - B3
     - 12 or more
     - 10 or fewer
     - status, report
   * - REI-P
     - G1
     - 11 or more
     - 9 or fewer
     - status
   * - RDI-P received
     - G1
     - 10 or more
     - 8 or fewer
     - status
   * - AIS-L and RDI-L received
     - K2
     - 7 or more
     - 5 or fewer
     - status, RDI-L of the report
   * - OOF events
     - framing pattern
     - 7 or more
     - 6 or fewer
     - status
   * - OOF in ``DEFECT_RAW``
     - framing pattern
     - 6 or more
     - 5 or fewer
     - status
   * - RX overflows
     - last byte of the 16-byte group
     - 13 or more
     - 11 or fewer
     - status

A defect or the pointer value needs one edge less than the count taken from the same byte, so ``DEFECT_RAW`` or
``RX_PATH`` can show a change one status before the counter that counts it.

A pointer change moves J1 against the launch. When a positive justification moves J1 past the launch, one status
carries no J1 byte, and the trace bytes before and after it stay consecutive. When a change puts two J1 bytes between
two launches, as a negative justification across the launch or a new pointer can, the status carries only the later
byte. The message in progress then misses a byte and is not accepted.

A transfer stops while its far side does not acknowledge, because its request then stays high. The status stops while
hclk is stopped or ``hresetn`` is held, and the report while tx_clk is stopped or ``tx_rst_n`` is held. When the far
side runs again it takes the held transfer, and the launches go on at the first tick after that handshake. A stopped
rx_clk or a held ``rx_rst_n`` stops both transfers. Counts are kept across a stall up to the sum limits given with
the counters, and they are dropped only by ``rx_rst_n``, or for the underflows by ``tx_rst_n``.

First transfers after rx_rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset synchroniser releases the rx_clk domain at the second rx_clk edge after ``rx_rst_n`` rises at the port, and
the count then reaches its tick 512 cycles later. The status and report requests therefore rise at the 514th rx_clk
edge after the release, or at the 515th when the release falls too close to the first edge. The acknowledge
synchronisers clear with the reset and follow the far side again from the second edge after the release, so each
first launch also needs the far side's acknowledge low. The hclk side takes the status at the third hclk edge after
the request, or at the fourth when the first edge comes too soon to take it, and raises ``rx_status_valid`` at the
same edge. The counters take the status at the next hclk edge and ``DEFECT_RAW`` at the one after. The transmitter
takes the report at the third or fourth tx_clk edge after the request in the same way.

On an all-zero line the framer's LOS, which the reset clears, is set again at the 324th rx_clk edge after the release,
before the first launch. Every status after a reset therefore reports the dead line, and a reset does not restart the
integration of LOS.

A transfer in flight
~~~~~~~~~~~~~~~~~~~~

``rx_rst_n`` clears a request at once, but not the held copy of the transfer, which has no reset. A transfer whose
request the far side's first synchroniser stage took before the assertion is delivered whole, two far-side cycles
after that stage took it, so up to 32 ns (hclk) or 14.5 ns (tx_clk) after the assertion. A transfer
whose request it had not yet taken is lost with its counts. This can happen only to a request that rose less than two
far-side cycles before the assertion. The far side's acknowledge is low again at most three far-side cycles after the
assertion (48 ns at hclk, 21.7 ns at tx_clk). The first launch after the release comes at least 513 rx_clk cycles
(3.7 us) after the assertion, long after that. A transfer is therefore delivered exactly once or not at all, and a
status is never mixed from two launches.

Reset bounds
~~~~~~~~~~~~

The hclk side raises LOS by silence, and clears ``LOCK``, when 15,625 hclk cycles pass without a status, that is when
two statuses are 15,626 hclk cycles or more apart. ``LOCK`` then falls at the 15,626th hclk edge after the edge that
took the last status, and ``LOSS_OF_LOCK`` and LOS in ``DEFECT_RAW`` rise at the next edge. The transmitter enters its
no-report state, in which it sends RDI-L, RDI-P and zero REI and drops its pending REI, when three of its frame starts
pass between two reports, which needs the reports to be 34,562 tx_clk cycles or more apart. The gap across an
``rx_rst_n`` depends on where the reset falls against the launch count and the transmit frame, so a bound is given for
each end.

rx_clk runs at 138.24 MHz ±20 ppm. The bounds that must never be crossed are taken at −20 ppm, where an rx_clk cycle
is longest (7.23394 ns), and those that must always be crossed at +20 ppm (7.23365 ns). tx_clk (7.23380 ns) and hclk
(16 ns) are taken at their nominal periods. A reset is counted in rx_clk cycles from its assertion to its release at
the port. The plan derives each figure.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 32

   * - Quantity
     - Cycles
     - Time
     - Condition
   * - Launch interval
     - 17,280 rx_clk
     - 125.00 us (±2.5 ns)
     - Every receiver state, far side acknowledging
   * - First status and report request after the release of ``rx_rst_n``
     - 514th rx_clk edge, or 515th
     - 3.73 us at most
     - Far side's acknowledge low
   * - First status at the hclk side (``rx_status_valid``)
     - 515 rx_clk + 4 hclk at most
     - 3.79 us at most
     - hclk running, ``hresetn`` high
   * - First report at the transmitter
     - 515 rx_clk + 4 tx_clk at most
     - 3.75 us at most
     - tx_clk running, ``tx_rst_n`` high
   * - Capture of a transfer in flight after the assertion of ``rx_rst_n``
     - 2 hclk or 2 tx_clk at most
     - 32 ns or 14.5 ns
     - Request taken by the first stage before the assertion
   * - Far side's acknowledge low after the assertion
     - 3 hclk or 3 tx_clk at most
     - 48 ns or 21.7 ns
     -
   * - Longest ``rx_rst_n`` that never raises LOS by silence nor the transmitter's no-report state
     - 16,757 rx_clk
     - 121.22 us
     - −20 ppm, any phase
   * - Shortest ``rx_rst_n`` that always raises LOS by silence
     - 34,050 rx_clk
     - 246.31 us
     - +20 ppm, any phase, so two frame times (34,560 cycles) always do
   * - Shortest ``rx_rst_n`` that always raises the transmitter's no-report state
     - 51,329 rx_clk
     - 371.30 us
     - +20 ppm, any phase
   * - Shortest ``rx_rst_n`` that always sends RDI-L in K2
     - 59,050 rx_clk
     - 427.15 us
     - +20 ppm, any phase
   * - Shortest time high after a release that sends a status
     - 520 rx_clk
     - 3.76 us
     - −20 ppm, hclk running
   * - Framer LOS on an all-zero line after the release
     - 324th rx_clk edge
     - 2.34 us
     - Line all zeros from the release

Between the bounds the outcome depends on the phase. A reset of two frame times raises LOS every time, but the
transmitter's no-report state only when three of its frame starts fit between the last report before the reset and
the first after it. When the last report came just before the assertion, that needs a frame start within about 510
tx_clk cycles after it. The no-report state can also begin at a frame start and end before that frame's K2 byte
takes it, so a reset of 51,329 cycles raises the state but RDI-L reaches the line at every phase only from 59,050
cycles.

Note that the pointer returns to LOP at every ``rx_rst_n``. Every status and report after a reset therefore carries
LOP-P and RDI-P until a pointer is taken again, however short the reset, so the transmitter sends RDI-P in G1 after
every ``rx_rst_n``. The bounds above concern only silence and the no-report state.

Repeated resets
~~~~~~~~~~~~~~~

Defect integration counts statuses. Each release of ``rx_rst_n`` that is followed by at least 520 rx_clk cycles high
adds one status, and the count then launches every 17,280 cycles while the reset stays released. When ``rx_rst_n`` is
pulsed every *Q* rx_clk cycles, with *Q* shorter than a frame time, the hclk side receives one status every *Q*
cycles. A raw condition that every status carries is then declared after ``INTEGRATION_SET`` x *Q* cycles instead of
``INTEGRATION_SET`` frame times, and cleared after ``INTEGRATION_CLEAR`` x *Q* cycles, faster by 17,280 / *Q*. For
example, pulses every 1,000 cycles declare LOP_P after 20,000 x 1,000 cycles, 0.145 s instead of 2.5 s. When
``rx_rst_n`` stays high for fewer than 520 cycles between pulses, no status is sent and the hclk side raises LOS by
silence as for a held reset.

Transmit line after tx_rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tx_rst_n`` clears ``line_tx_data`` asynchronously, and the transmitter restarts its frame at row 0, word 0. The
table counts tx_clk edges from the release at the port. Each row gives the word that ``line_tx_data`` holds from that
edge to the next. When the release falls too close to the first edge, the reset synchroniser takes it one edge later
and every word from edge 3 on comes one word later.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Word
     - ``TX_ENABLE`` clear
     - ``TX_ENABLE`` set
   * - The word in which the assertion falls
     - Each bit its old value until it is cleared, then 0
     - The same
   * - Every later word while the reset is asserted, and edges 1 to 4
     - 0
     - 0
   * - Edge 5
     - 0
     - First pattern word, 00_0000_05FF_FFFF_ABFFh
   * - Edge 6
     - A1 in every lane, one word more than the frame holds
     - Second pattern word
   * - Edge 7 and later
     - The restarted frame from row 0, word 0, so the line carries 22 whole A1 words before word 21
     - The sequence, as in `Line test pattern`_

The B1 byte of the restarted frame covers no word (00h), and that of the next frame covers the restarted frame and also
the words of edges 1 to 6. The restarted frame does not keep the frame position of the one before, so the line carries
one frame of the wrong length across the reset. A far-end framer then finds its pattern errored at the old position and
frames again at the new one. A receiver like this design's goes out of frame at the fourth errored frame and frames
again as `Framing`_ states.

Resets
------

Each reset acts on its own clock domain only. ``tx_rst_n``, ``rx_rst_n`` and ``pcs_rst_n`` are asserted asynchronously
and released through a synchroniser of their own domain. ``hresetn`` acts directly on every hclk register, so an AHB
transfer in the first cycle after its release is accepted and completed. ``test_mode`` holds all four inactive.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``tx_rst_n``
     - The frame builder restarts at row 0, word 0, with payload fill until the start rule is met again. The line words
       up to the restarted frame are given in `Transmit line after tx_rst_n`_. The read side of the TX FIFO flushes (see
       below). The REI sums are cleared, and the underflows not yet sent to the hclk side are dropped. The transmitter's
       status to the hclk side stops, so TX_INACTIVE is raised if the reset lasts two frame times.
   * - ``rx_rst_n``
     - The framer goes out of frame with LOF and LOS clear, the pointer returns to LOP with no valid pointer, and the
       write side of the RX FIFO flushes. Status to the hclk side and reports to the transmitter stop. In releases
       1.0 to 1.3 the first ones come a frame time after the release, so a reset of two frame times raises LOS at
       the hclk side and RDI-L at the transmitter, and a short one can raise both. Release 1.4 sends them 514 rx_clk
       cycles after the release, with the bounds of `Reset bounds`_.
   * - ``pcs_rst_n``
     - The PCS gearbox empties and the write side of the TX FIFO and the read side of the RX FIFO flush.
       ``pcs_tx_ready`` and ``pcs_rx_valid`` are low.
   * - ``hresetn``
     - Every register returns to its reset value, the counters and sticky bits clear, and the reset configuration is
       sent to the transmitter.

FIFO flush
~~~~~~~~~~

A reset of either side of a FIFO, however short, sets a flushing flag on that side. Only the synchronised acknowledge of
the other side clears it. While either side is flushing, the reader sees the FIFO empty, the writer sees it full, both
pointers return to zero and the data in the FIFO are discarded. ``pcs_tx_ready`` and ``pcs_rx_valid`` stay low until
both sides are out of reset and the flush is done. A flush of either side of the TX FIFO also empties the PCS
gearbox, so the stream resumes with the first transfer taken after the flush. ``pcs_tx_ready`` falls one pcs_clk cycle
after a flush begins, and a transfer taken in that cycle is dropped with the gearbox's partial word. A TX flush in mid-row leads to an
underflow and a restart by the payload start rule.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AHB read of a counter at the edge where it increments
     - The read returns the old value. The increment is kept.
   * - AHB write (clear) of a counter at the edge where it increments
     - The counter holds that increment.
   * - W1C write to ``DEFECT_STICKY`` while the raw defect is present
     - The bit stays set.
   * - Write of ``TX_C2`` or a trace during a frame
     - Takes effect from the first or second frame start after the write, never within a frame.
   * - Write of an expected value during a frame
     - Compared from the next receiver status on.
   * - FIFO read of an entry at the edge where it is written
     - Cannot happen. The write pointer is published only after the write edge, so every read is of an entry written
       at least one synchroniser delay before.
   * - FIFO flush against traffic
     - Words in flight are discarded. Transfers resume only after both sides have finished the flush.
   * - ``rx_rst_n`` while a receiver status or report is in flight
     - From release 1.4, delivered exactly once and unmixed, or not at all (see `A transfer in flight`_).
