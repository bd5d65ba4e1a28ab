Microarchitecture
=================

This chapter gives the units of ``kerikeri_core`` and the signals between them, so that each unit can be built and tested against its neighbours. The arithmetic is in the chapter *Coding algorithm*. Every unit in the core clock domain has the ports ``clock`` and ``reset_n`` (asynchronous, active low). Registers with an enable are written as plain RTL, and synthesis maps each enable to a clock gate.

Units
-----

==================  ===================================================================  ===================================
module              function                                                             storage
==================  ===================================================================  ===================================
``sensor_rx``       both-edge capture, pairing, line and blanking checks in the sensor   flops
                    domain, Gray-pointer FIFO into the core domain, line count against
                    ``LINES``, pixel stream out
``stabilizer``      offset, gain, table and interpolation, quantization                  flops
``wavelet_v``       vertical level over line pairs, last precinct after the frame        two ``sram_1p_256x64``
``wavelet_h``       three horizontal levels of one row (two instances, L and H)          flops
``dispatch``        slot choice, coefficient writes, top plane, close descriptors,       flops
                    sequence numbers, drops and drop packets
``context_store``   saved context states, request arbiter, save scoreboard               one ``sram_1p_256x32``
``coder_lane``      slot queue, context load and save, ``context_modeler``,              one ``sram_2p_256x32``
                    ``arith_coder``, ``byte_buffer``
``packer``          packet arbiter, output FIFO, 16-bit output port                      one ``sram_2p_256x32``
``spi_regs``        SPI shifter in the ``spi_sclk`` domain, register file in the core    flops
                    domain
``kerikeri_core``   the units, clock groups, reset synchronizer, ``out_clk`` divider
``kerikeri_chip``   pads and core, scan output multiplexers
==================  ===================================================================  ===================================

Pixel stream
------------

``sensor_rx`` sends the pixels and the frame events to ``stabilizer``, which passes the same stream to ``wavelet_v`` with ``data`` replaced by the quantized sample after a fixed latency. At most one item is sent per cycle.

=====================  =====  ===================================================================
signal                 bits   meaning
=====================  =====  ===================================================================
``stream_valid``       1      an item in this cycle
``stream_kind``        2      0 pixel, 1 frame start, 2 frame end, 3 frame abort
``stream_data``        12     pixel value
``stream_line``        11     line number ``y`` within the frame
``stream_line_start``  1      first pixel of a line
``stream_line_end``    1      last pixel of a line (column 1,023)
``stream_last_line``   1      the line is line ``LINES - 1``
=====================  =====  ===================================================================

A frame is a frame start, its lines in order, and then a frame end after the last pixel of line ``LINES - 1``, or a frame abort at any point after the frame start. A frame abort is sent in order behind every pixel that came before the fault. No pixel arrives outside a frame.

Row streams
-----------

``wavelet_v`` sends the two rows of each precinct, one column per item, to two instances of ``wavelet_h`` (``u_wavelet_h_low`` for the L row, ``u_wavelet_h_high`` for the H row), and forwards the frame start and frame abort to both. Columns come at most one per cycle. The H row of the last precinct of an odd-height frame is not sent.

===================  =====  ==============================================================
signal               bits   meaning
===================  =====  ==============================================================
``row_valid``        1      a column or an event in this cycle
``row_kind``         2      0 column, 1 frame start, 3 frame abort
``row_data``         16     the row's value at this column
``row_first``        1      column 0
``row_last``         1      column 1,023
===================  =====  ==============================================================

Coefficient streams
-------------------

Each ``wavelet_h`` sends at most one coefficient per cycle to ``dispatch``, with the frame events in order behind the coefficients that came before them. Within a block, coefficients come in index order. On a frame abort ``wavelet_h`` clears its row state and sends every coefficient that the columns received so far determine, and then the abort.

====================  =====  ==============================================================
signal                bits   meaning
====================  =====  ==============================================================
``coef_valid``        1      a coefficient or an event in this cycle
``coef_kind``         2      0 coefficient, 1 frame start, 3 frame abort
``coef_block``        3      block within the row: 0 L3, 1 H3, 2 and 3 H2, 4 to 7 H1
``coef_index``        7      index within the block
``coef_data``         16     coefficient
====================  =====  ==============================================================

Each row of ``dispatch`` acts on a frame event as it arrives, so the two rows can be in different frames for a few cycles. The first block that either row opens after a frame start inverts the frame bit. Each row counts frame starts modulo 4, and a row whose count equals the opening row's takes the same bit for that frame.

Lane slots
----------

``dispatch`` opens a block when its first coefficient arrives, in the lane with the fewest slots in use (ties go to the lowest lane index) and the lowest free slot there. A slot is in use from its opening until the lane reports it free. If every slot is in use, the block is dropped. ``dispatch`` writes the coefficients into the lane's SRAM over one shared write bus, one word per cycle, with ``c[2w]`` in bits 15:0 and ``c[2w+1]`` in bits 31:16 of word ``w`` at address ``{slot, w}``. When the block's last word is written, ``dispatch`` sends the close descriptor.

==========================  =========  =======================================================
signal                      bits       meaning
==========================  =========  =======================================================
``lane_write_enable``       LANES      one-hot, writes ``lane_write_data`` at ``lane_write_address``
``lane_write_address``      8          slot and word
``lane_write_data``         32         two coefficients
``lane_close_valid``        LANES      one-hot, a block has closed in this lane
``close_slot``              2          its slot
``close_position``          4          ``j``
``close_precinct``          6          ``k`` modulo 64
``close_frame``             1          frame bit
``close_first``             1          start from the initial states: precinct 0, or the block
                                       before at this position was dropped
``close_top``               4          top plane, 15 for an empty block
``close_sequence``          6          blocks closed at position ``j`` before this one since reset,
                                       modulo 64
``lane_slot_free``          LANES      one-hot, the lane has finished with a slot
``lane_free_slot``          2 x LANES  which slot
==========================  =========  =======================================================

Every block that closes at position ``j`` takes the next sequence number of that position. A dropped block, and an open block that a frame abort drops, takes none, and ``dispatch`` frees the slot of the latter itself, since the lane never saw it. A lane codes its closed slots in the order in which they closed. It starts a block only when the scoreboard of ``context_store`` shows that every earlier closed block at position ``j`` has saved, that is when ``saved_count[j]`` equals the block's ``close_sequence``. The rule holds for precinct 0 too, although that block starts from the initial states, so the blocks at one position save strictly in order across frames and a frame start needs no clearing. Each wait is on a block that closed earlier, so no cycle of waits can form.

Context store
-------------

The store holds 8 words for each position and sequence parity, at address ``{sequence & 1, j, w}``. Word ``w`` holds contexts ``4w`` to ``4w + 3``, context ``c`` in bits ``8*(c%4) + 6`` (MPS) and ``8*(c%4) + 5 : 8*(c%4)`` (state). The initial states are all zero.

A request is a load of 8 words from half ``(sequence - 1) & 1``, or a save of 8 words to half ``sequence & 1``. A block with ``close_first`` set loads nothing. The lanes are the requesters. The arbiter serves one request at a time, round robin, as a burst of 8 consecutive SRAM accesses. A save increments ``saved_count[j]`` after its last word is written.

============================  =============  =====================================================
signal                        bits           meaning
============================  =============  =====================================================
``context_request``           LANES          request pending
``context_save``              LANES          1 save, 0 load
``context_position``          4 each         ``j``
``context_sequence``          6 each         the block's sequence number
``context_grant``             LANES          one-hot, the request is taken this cycle
``context_word``              3              word of the running burst
``context_read_valid``        LANES          one-hot, ``context_read_data`` holds word ``context_word``
``context_read_data``         32             loaded word
``context_write_data``        32 each        word ``context_word`` of the requester's save, read
                                             combinationally from its context flops
``saved_count``               6 x 16         saves completed at each position, modulo 64
============================  =============  =====================================================

A dropped block writes nothing to the store. The next block at its position gets ``close_first`` instead, which gives it the initial states that the coding rules assign to the successor of a dropped block. Because the closed blocks at one position save strictly in order, a block of precinct ``k`` can never overwrite the half that a queued block of precinct ``k - 1`` still has to load.

Lane to packer
--------------

Each lane stages its bytes in segments of up to 32 bytes, and sends each segment as one packet of 32-bit words on a ready-valid stream. The first word is the header of the chapter *Coding algorithm*, and the payload follows, four bytes a word, the first byte in bits 31:24, the last word padded with zeros. ``dispatch`` sends drop packets, a header word alone, on a stream of the same form.

===================  =====  ===========================================
signal               bits   meaning
===================  =====  ===========================================
``packet_valid``     1      a word is offered
``packet_ready``     1      the packer takes it
``packet_data``      32     header or payload word
``packet_last``      1      last word of the packet
===================  =====  ===========================================

The packer takes whole packets, one stream at a time, round robin between the lanes and ``dispatch``, and writes them into the output FIFO. The read side starts a packet on the output port only when all of it is in the FIFO, so the port never pauses inside a packet. When the FIFO is full the packer stops taking words, the lanes' segment buffers fill and the lanes stop coding until there is room.

Configuration and status
------------------------

``spi_regs`` holds the registers of the chapter *Interface* in the core domain and drives them to the units as static signals. The units send it one-cycle pulses: ``status_overflow`` and ``status_framing`` from ``sensor_rx``, ``frame_started`` from ``sensor_rx`` and ``status_drop`` from ``dispatch``.

Clocks and resets inside the core
---------------------------------

``kerikeri_core`` divides ``core_clk`` by two in one flop, reset by the chip reset alone, and sends its output to the ``out_clk`` pad and, as ``out_phase``, to the packer, which updates the output port in the cycle in which ``out_phase`` is 1. The core pipeline reset is the synchronized chip reset and ``CONTROL`` bit 0, combined in a flop so that it releases on a clock edge. The flop enters reset for ``CONTROL`` bit 0 only on an edge at which ``out_clk`` falls, where the port changes anyway. ``dispatch`` keeps the frame bit and the frame bit of the last packet sent whole on the synchronized chip reset alone (port ``chip_reset_n``), and loads the frame bit from the latter in the first cycle after a pipeline reset. The packer reports each packet, with its frame bit, in the cycle after its last word goes on the port (ports ``sent_packet`` and ``sent_frame``), and a pipeline reset clears the report with the port. The receiver's core-domain reset is the synchronized chip reset and ``CONTROL`` bit 1. Its sensor-domain reset is the raw chip reset or ``CONTROL`` bit 1, released through a ``reset_synchronizer`` on ``sensor_clk``.

The flops fall into four clock groups for the staggered shift. In operation and capture every group takes ``core_clk`` directly. In shift (``test_mode`` and ``scan_en`` both 1) group ``g`` takes it through a ``stagger_delay`` of ``g`` steps. The sensor and SPI domains take ``core_clk`` of group 3 in shift and their own pad clocks otherwise, through a ``clock_mux``. ``lockup_latch`` is the kit latch ``sg13g2_dllrq_1`` with its reset tied off, open while its clock is low.

======  ==============================================================
group   units
======  ==============================================================
0       ``packer``, the highest lanes (latest in the data flow), byte buffer of lane 0
1       middle lanes, byte buffer of lane 1
2       lowest lanes without their byte buffers, ``dispatch``, ``context_store``
3       ``sensor_rx``, ``stabilizer``, ``wavelet_v``, ``wavelet_h``, ``spi_regs``
======  ==============================================================

The lane split is set from the flop counts of the synthesized netlist, so that no group holds more than 27% of the flops. Whole lanes cannot do that at ``LANES`` = 6 (the best split leaves 30.2% in one group), so ``coder_lane`` takes a second clock, ``buffer_clock``, for its ``byte_buffer``. The byte buffers of the group 2 lanes run on group 0 and group 1 in turn (``buffer_group`` in ``kerikeri_core``). The buffer is about half of a lane's flops, and its paths from the coder run from a later shift edge to an earlier one.

The scan stitching adds, after placement, a head and a tail register to every chain on the branch of group 0, and a gate that holds ``spi_miso`` at 0 while ``scan_en`` is 1. The RTL has none of them, and with ``scan_en`` at 0 they change no function. The chapter *Plan* describes them under Test and gives their margins under Shift.
