Galibier-WIS units
==================

This page fixes the signals between the units of ``galibier_wis`` and the cycle budgets inside them. The ports and
the line format are those of the interface document. Clocks named here are the outputs of the test clock muxes, and
resets are the outputs of the reset synchronisers, so every unit sees one clock and one active-low reset.

Hierarchy
---------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Instance
     - Clock
     - Module
   * - ``u_tx_pcs_gearbox``
     - pcs_clk
     - ``tx_pcs_gearbox``
   * - ``u_tx_fifo``
     - pcs_clk, tx_clk
     - ``tx_fifo`` with four ``wis_sram_2p``
   * - ``u_tx_spe_gearbox``
     - tx_clk
     - ``tx_spe_gearbox``
   * - ``u_tx_frame_builder``
     - tx_clk
     - ``tx_frame_builder``, which holds ``tx_b2``, ``tx_bip`` and ``tx_scrambler``
   * - ``u_rx_framer``, ``u_rx_aligner``, ``u_rx_descrambler``
     - rx_clk
     - Front end
   * - ``u_rx_b2``, ``u_rx_bip``, ``u_rx_overhead``
     - rx_clk
     - Checks
   * - ``u_rx_pointer``, ``u_rx_payload``
     - rx_clk
     - SPE
   * - ``u_rx_fifo``
     - rx_clk, pcs_clk
     - ``rx_fifo`` with four ``wis_sram_2p``
   * - ``u_ahb``, ``u_regs``
     - hclk
     - ``wis_ahb``, ``wis_regs``
   * - ``u_cdc``
     - all
     - ``wis_cdc``
   * - ``u_tx_clock_mux`` and the like
     - -
     - ``wis_clock_mux``, ``wis_reset_sync``

Wrappers
--------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Module
     - Ports
     - Behaviour
   * - ``wis_sram_2p``
     - ``write_clock``, ``write_enable``, ``write_address[7:0]``, ``write_data[31:0]``, ``read_clock``,
       ``read_enable``, ``read_address[7:0]``, ``read_data[31:0]``
     - One RM_IHPSG13_2P_256x32_c2_bm_bist. Port A writes, port B reads. ``read_data`` changes after the read clock
       edge that samples ``read_enable`` and holds until the next read. BIST inputs tied off, A_DLY and B_DLY tied to 1,
       bit masks all ones.
   * - ``wis_clock_gate``
     - ``clock``, ``enable``, ``test_enable``, ``gated_clock``
     - Latch-based gate (sg13g2_slgcp_1). ``test_enable`` is ``scan_en``.
   * - ``wis_clock_mux``
     - ``functional_clock``, ``test_clock``, ``test_mode``, ``clock``
     - Passes ``test_clock`` while ``test_mode`` is high
   * - ``wis_sync``
     - ``clock``, ``reset_n``, ``data_in``, ``data_out``; parameters ``WIDTH``, ``STAGES`` (2)
     - Flop chain for single-bit or Gray-coded signals
   * - ``wis_reset_sync``
     - ``clock``, ``reset_in_n``, ``test_mode``, ``reset_out_n``
     - Asserts at once, releases after two edges, held inactive by ``test_mode``

Transmit path
-------------

``tx_pcs_gearbox`` to ``tx_fifo`` (pcs_clk)
  ``fifo_write_enable``, ``fifo_write_data[127:0]``, ``fifo_write_level[8:0]`` (the write side's own count of used
  entries, words in flight included), ``fifo_write_ready`` (low while flushing). The gearbox raises ``pcs_tx_ready``
  only when the level is below 248.

``tx_fifo`` to ``tx_spe_gearbox`` (tx_clk)
  ``fifo_read_request`` from the gearbox; ``fifo_read_data[127:0]`` with ``fifo_read_valid`` exactly three cycles
  later at the gearbox input; ``fifo_read_level[8:0]`` (entries known written, after synchronisation). The gearbox
  decides the request combinationally in cycle 0 and ``tx_fifo`` registers it at edge 0 in one copy per macro, so the
  request flop decides at edge 0, the macros sample at edge 1, the data flop beside the macros captures at edge 2 and the
  gearbox captures at edge 3, which is four cycles from request to use.

``tx_frame_builder`` to ``tx_spe_gearbox`` (tx_clk)
  The frame builder announces two cycles ahead how many payload bytes the word needs (``payload_request``,
  ``payload_count`` 8 or 9) and the gearbox returns ``payload_bytes[71:0]``, left-aligned in lane order, with
  ``payload_available``. Start and underflow follow the interface document.

Transmit side signals to ``wis_cdc``
  ``tx_frame_tick`` (one cycle at row 0, word 0), ``tx_underflow`` (one cycle per underflow). From ``wis_cdc``:
  ``tx_c2[7:0]``, ``tx_j0_trace[127:0]``, ``tx_j1_trace[127:0]`` as held values, and ``rx_report_valid`` (one cycle per
  receiver frame) with ``rx_report_b2_errors[10:0]``, ``rx_report_b3_errors[3:0]``, ``rx_report_rdi_l``,
  ``rx_report_rdi_p``. The REI sums and the two-frame watchdog live in ``tx_frame_builder``.

Receive path
------------

``rx_descrambler`` output, to the checks and ``rx_pointer`` (registered)
  ``word[71:0]`` (descrambled), ``scrambled_word[71:0]`` (for B1), ``row[3:0]``, ``word_index[10:0]``,
  ``in_frame``. Position counts free-run through 17,280 words, so they continue out of frame.

``rx_pointer`` output, to ``rx_bip``, ``rx_overhead`` and ``rx_payload`` (registered, aligned with its word)
  ``spe_word[71:0]``, ``spe_mask[8:0]`` (lanes that hold SPE bytes, bit 8 for lane 0), ``spe_first`` (the word holds
  J1), ``poh_valid``, ``poh_lane[3:0]``, ``poh_row[3:0]`` (path overhead row 0 to 8), ``pointer_normal``,
  ``pointer_ais``, ``pointer_lop``, ``pointer_value[9:0]``, and one-cycle ``pointer_increment``,
  ``pointer_decrement``, ``pointer_ndf``.

``rx_payload`` to ``rx_fifo`` (rx_clk)
  ``fifo_write_enable``, ``fifo_write_data[127:0]``, ``fifo_write_ready`` (low while flushing or at level 248).

Receive side signals to ``wis_cdc``
  ``rx_frame_tick`` at row 0, word 0 of the free-running position, one-cycle error counts with their valid
  (``b1_errors[3:0]``, ``b2_errors[10:0]``, ``b3_errors[3:0]``, ``rei_l[7:0]``, ``rei_p[3:0]``), one-cycle events
  (pointer increment, decrement, NDF, OOF entry, RX overflow), the defect levels (LOS, LOF, OOF, AIS-L, RDI-L, AIS-P,
  LOP-P, RDI-P), and the per-frame path overhead bytes (``j0_byte``, ``j1_byte``, ``c2_byte`` with a valid each).
  Trace and C2 acceptance run at the hclk side in ``wis_regs``.

Crossings
---------

``wis_cdc`` holds every crossing between functional domains.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Path
     - Scheme
     - Contents
   * - hclk to tx_clk
     - Four-phase request and acknowledge, held data
     - C2 and both trace messages
   * - rx_clk to hclk
     - Four-phase handshake once a receiver frame, held data
     - Counts summed since the last transfer, defect levels, path overhead bytes, pointer value
   * - tx_clk to hclk
     - The same, once a transmitter frame
     - Underflows summed since the last transfer
   * - rx_clk to tx_clk
     - The same, once a receiver frame
     - B2 and B3 error counts summed since the last transfer, RDI-L and RDI-P requests

The sending side sums counts while a transfer is in flight, so none is lost below saturation. Each sum saturates at
its own width (the rx_clk to hclk sums at 8, 16 or 4 bits by counter, as the Galibier-WIS interface, Registers, lists
them, and the underflow sum at 8 bits), which one frame time never fills and which never cuts what M1 and G1 can
send. The top gates ``hresetn`` with
``test_mode`` into ``hclk_reset_n``, which resets every hclk register directly. The FIFOs keep their own Gray pointer
synchronisers and flush handshakes.

Line test pattern (release 1.1)
-------------------------------

Release 1.1 adds three units for the line test pattern. Each takes its inputs from 1.0 registers or ports, so that
the change can be made as an ECO on the 1.0 layout.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Instance
     - Clock
     - Module
   * - ``u_tx_pattern``
     - tx_clk
     - ``tx_pattern_generator``, with a ``wis_sync`` for ``TX_ENABLE``
   * - ``u_rx_pattern``
     - rx_clk
     - ``rx_pattern_checker``, with a ``wis_sync`` for ``RX_ENABLE``
   * - ``u_pattern_regs``
     - hclk
     - ``wis_pattern_regs``

``u_tx_pattern`` to ``u_tx_frame_builder`` (tx_clk, registered select)
  ``select`` and ``word[71:0]``, the next 72 bits of the sequence. ``tx_scrambler`` loads ``word`` into its output
  register in place of the scrambled frame word while ``select`` is high. The state advances by 72 bits in each such
  cycle.

``u_rx_framer`` to ``u_rx_pattern`` (rx_clk, registered)
  ``line_word[71:0]``, the register that takes ``line_rx_data``, brought out unchanged.

``u_rx_pattern`` to ``u_pattern_regs`` (rx_clk to hclk, held)
  ``held_errors[21:0]``, ``held_lock`` and ``held_loss``, loaded with the receiver status launch. The checker
  computes that launch from ``rx_frame_tick`` and from ``status_request`` and the synchronised acknowledge, which
  ``wis_cdc`` brings out, and ``u_pattern_regs`` captures the copy on the synchronised request and the acknowledge
  that ``wis_cdc`` also brings out. ``rx_status_valid`` counts it, as for the 1.0 counters.

``u_pattern_regs`` to the bus and the other units (hclk)
  ``register_address``, ``write_enable`` and ``write_data`` from ``wis_ahb``, ``silent`` from ``wis_regs`` (no
  receiver status for two frame times), ``tx_enable`` and ``rx_enable`` to the two synchronisers, and
  ``read_data[31:0]``, which the top ORs into the 1.0 read data. It is 0 except at 0D0h to 0D8h, where the 1.0 read
  mux gives 0.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Path
     - Scheme
     - Contents
   * - hclk to tx_clk
     - Two-stage synchroniser
     - ``TX_ENABLE``, a level
   * - hclk to rx_clk
     - Two-stage synchroniser
     - ``RX_ENABLE``, a level
   * - rx_clk to hclk
     - Held with the receiver status, taken on its synchronised request
     - Mismatches summed since the last status (22 bits), lock, loss of lock
