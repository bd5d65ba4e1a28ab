Interface
=========

The Kerikeri-Codec takes 12-bit pixels from a 1,024-column sensor on a double-data-rate port, codes them as the chapter *Coding algorithm* defines, and sends length-tagged packets on a 16-bit port with a forwarded clock. You configure it and read its status over SPI. This chapter gives what you see at the pads and in the registers, so that you can verify the chip from it. The board timing of each port is in the chapter *Integration notes*.

Ports
-----

=================  ====  =====  ==================================================  =====================  =======================
pad                dir   edge   function                                            in reset               test use
=================  ====  =====  ==================================================  =====================  =======================
``sensor_clk``     in    west   sensor clock, 50 MHz at most, data on both edges
``sensor_data``    in    west   pixel data, 12 bits                                                        ``[7:0]`` scan inputs
``sensor_fval``    in    west   frame valid
``sensor_lval``    in    west   line valid
``out_clk``        out   east   ``core_clk`` divided by two, 66.7 MHz               0 (``rst_n`` only)
``out_data``       out   east   packet words, 16 bits                               0                      ``[7:0]`` scan outputs
``out_valid``      out   east   word valid                                          0
``out_sop``        out   east   first word of a packet                              0
``core_clk``       in    north  core clock, 133.3 MHz                                                      shift clock
``rst_n``          in    north  chip reset, active low, asynchronous                                       reset from the tester
``spi_sclk``       in    north  SPI clock, mode 0, up to 20 MHz
``spi_cs_n``       in    north  SPI chip select, active low
``spi_mosi``       in    north  SPI data in
``spi_miso``       out   north  SPI data out, always driven                         0
``test_mode``      in    south  scan test mode                                                             1 in test
``scan_en``        in    south  scan shift enable                                                          1 in shift
=================  ====  =====  ==================================================  =====================  =======================

The column *in reset* gives the level while ``rst_n`` is low, and for ``out_data``, ``out_valid`` and ``out_sop`` also while ``CONTROL`` bit 0 holds the core pipeline in reset. Hold ``test_mode`` and ``scan_en`` at 0 in operation. The position of every pad, the supply pads included, is in the chapter *Pads and test pins*.

Sensor port
-----------

The sensor drives ``sensor_data``, ``sensor_fval`` and ``sensor_lval`` on both edges of ``sensor_clk``, and the chip samples each value on the edge after the one that launched it. A pair is the value sampled on a rising edge, which the sensor launched on the falling edge before it, followed by the value sampled on the next falling edge. ``sensor_fval`` and ``sensor_lval`` must have the same value at both samples of a pair, so a line starts and ends on a pair boundary.

A line is the pixels of one run of ``sensor_lval`` high and must be exactly 1,024 pixels (512 pairs). ``sensor_lval`` is high only while ``sensor_fval`` is high, and it may rise in the first pair of a frame. A frame is the lines of one run of ``sensor_fval`` high and must hold exactly ``LINES`` lines.

The minimum blanking is 64 pixel times (32 ``sensor_clk`` periods) of ``sensor_lval`` low between lines, and four line times of 1,088 pixels (2,176 periods) of ``sensor_fval`` low between frames. At 100 Mpixel/s and that blanking, with ``LANES`` at 6 or more and ``BUDGET`` and ``CAP`` at their reset values or below, every block is coded within its budget and no block is dropped. With four lanes, frames at that rate and blanking keep every block at a ``BUDGET`` of 600 and can drop blocks at 620. With five lanes the largest ``BUDGET`` at which no block is dropped has not been measured, and lies between the four-lane figure and 1,024.

Framing errors
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result
   * - line blanking under 64 pixels, or frame blanking under four line times
     - ``STATUS.framing`` is set and the line is coded. If the lanes fall behind, whole blocks are dropped with a drop packet. The blanking before the first frame after ``rst_n`` or a receiver reset is not checked if ``sensor_fval`` has been low since the reset ended.
   * - a line of other than 1,024 pixels, a pair with unequal valids, or ``sensor_lval`` high outside ``sensor_fval``
     - ``STATUS.framing`` is set and the frame is aborted. The unequal pair itself is discarded. With no frame open, only ``STATUS.framing`` is set, and an unequal pair makes the receiver ignore the port as after an abort.
   * - ``sensor_fval`` falls before ``LINES`` lines
     - ``STATUS.framing`` is set and the frame is aborted.
   * - more lines than ``LINES`` in a frame
     - ``STATUS.framing`` is set and the extra lines are ignored.
   * - the receiver's crossing FIFO is full
     - ``STATUS.overflow`` is set and the frame is aborted. With ``core_clk`` at 133.3 MHz and ``sensor_clk`` at 50 MHz the FIFO cannot fill.

When a frame is aborted, every block that has been opened but has not received its last coefficient is dropped with a drop packet, and blocks that had closed are coded and sent. The receiver then ignores the port until ``sensor_fval`` has been low for a pair and rises again. A drop or an abort never stalls the sensor port and never changes the output of a later frame, apart from its frame bit.

Output port
-----------

``out_clk`` is ``core_clk`` divided by two. ``out_data``, ``out_valid`` and ``out_sop`` change on the core clock edge at which ``out_clk`` falls, so you capture them on the rising edge of ``out_clk``.

A packet is two header words, high half first, followed by ``ceil(length / 2)`` payload words, where ``length`` is the header's byte count. The first byte of each pair is in ``out_data[15:8]``, and an odd length ends with a zero byte. ``out_valid`` is high on every word of a packet and ``out_sop`` on its first header word. The header fields are those of the chapter *Coding algorithm*, section Segments and packets. Between packets ``out_valid`` stays low for any number of ``out_clk`` periods, or for none. A packet starts only when all of it is in the output FIFO, so it never pauses once started. Only ``rst_n`` or a reset of the core pipeline cuts it short (see Resets).

Packets of one block come in order, segment by segment. Packets of different blocks of a frame may come in any order, and interleave only at packet boundaries. A block is identified by its frame bit, precinct and position. Every packet of a frame leaves before the first packet of the next frame when the frame blanking between them is at least the minimum. With a shorter blanking, which is a framing error, or which follows a receiver reset and is not checked, packets of the two frames can interleave, and the frame bit then changes more than once between them.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

=====================================================  ==========================================
figure                                                 value
=====================================================  ==========================================
sustained pixel rate with no block dropped             100 Mpixel/s at the minimum blanking
latency                                                at most four line times
=====================================================  ==========================================

Latency counts from the last pixel of a precinct's own two lines (lines ``2k`` and ``2k+1``) at the sensor pads to the last word of the last packet of that precinct at the output pads. A line time is the line period of the input, pixels and blanking together.

SPI
---

The SPI port works in mode 0 (clock idle low, data sampled on the rising edge) at up to 20 MHz. A transfer is 32 bits while ``spi_cs_n`` is low, most significant bit first.

=======  ===================================================
bits     field
=======  ===================================================
31       1 for a read, 0 for a write
30:24    register address
23:16    ignored, the chip fetches read data meanwhile
15:0     write data, ignored on a read
=======  ===================================================

``spi_miso`` is 0 while ``spi_cs_n`` is high, in the first 16 bits of every transfer, on writes and after the 32nd bit. On a read it carries bit 15 of the register as the 17th bit of the transfer and the other bits in order after it. The chip launches each bit just after a rising edge of ``spi_sclk``, and you sample it on the next rising edge. It fetches the register at the third or fourth core clock edge after the 8th rising edge, so the value read is the register's value at that edge. A write takes effect in the register file within four core cycles (30 ns) after the 32nd rising edge, whether or not ``spi_cs_n`` has risen by then.

A write that ends before its 32nd bit does nothing, and bits after the 32nd are ignored. A read has no side effect, so a read cut short after its 8th bit only fetches. ``spi_cs_n`` must fall at least half an ``spi_sclk`` period before the first rising edge, and must stay high for at least 100 ns between transfers. ``spi_miso`` is driven at all times, also while ``spi_cs_n`` is high.

Registers
---------

Every register is in the core clock domain and is reset by ``rst_n`` alone. Addresses not listed read as 0 and ignore writes, and so do the bits of a register above its width.

============  ===========  ====  ======================  ==============  ==============================================================
address       name         bits  access                  reset           function
============  ===========  ====  ======================  ==============  ==============================================================
0x00          ``ID``       15:0  read                    0x4B43          identification
0x01          ``CONTROL``  1:0   read, write             0               soft resets, see below
0x02          ``LINES``    10:0  read, write             1,024           lines per frame, 2 to 2,047
0x03          ``OFFSET``   11:0  read, write             0               subtracted from each pixel
0x04          ``GAIN``     11:0  read, write             1,024           gain with 10 fraction bits
0x05          ``RECIP``    15:0  read, write             3,849 (0x0F09)  reciprocal of the quantization step, 16 fraction bits
0x06          ``BUDGET``   10:0  read, write             1,024           bins a block may code, 1 to 1,024
0x07          ``CAP``      7:0   read, write             144             bytes a block may code, 2 to 255
0x08          ``STATUS``   2:0   read, write 1 to clear  0               sticky event bits, see below
0x09          ``DROPS``    15:0  read, any write clears  0               drop packets sent, saturating at 0xFFFF
0x0A          ``FRAMES``   15:0  read                    0               frames started, wrapping
0x20 to 0x40  ``TABLE``    11:0  read, write             default table   square-root table entries 0 to 32, entry ``k`` at 0x20 + ``k``
============  ===========  ====  ======================  ==============  ==============================================================

The default table and ``RECIP`` are those of the chapter *Coding algorithm*, section Default table and step (entry 0 is 0, entry 1 is 545 and entry 32 is 4,095). Values outside a register's range give undefined coding but never stall the chip. Above a ``CAP`` of 160 the output port has no margin, and a frame in which every block reaches its cap can fill the output FIFO and drop blocks (chapter *Plan*, Output port). ``LINES``, ``OFFSET``, ``GAIN``, ``RECIP``, ``TABLE``, ``BUDGET`` and ``CAP`` are read by the units continuously, so write them only while no frame is in progress. A frame is in progress from the rise of its ``sensor_fval`` until its last packet has left the output port. A frame in progress during such a write codes with a mixture of old and new values, but every block still ends with a packet.

=========  =======  ==================================================================================
register   bit      meaning
=========  =======  ==================================================================================
CONTROL    0        1 holds the core pipeline in reset
CONTROL    1        1 holds the receiver in reset
STATUS     0        overflow: the receiver's crossing FIFO was full
STATUS     1        framing: a framing error of the table above
STATUS     2        drop: a drop packet was sent
=========  =======  ==================================================================================

``FRAMES`` counts each frame that the receiver opens, also while the core pipeline is in reset, and not while the receiver is. ``DROPS`` and ``STATUS`` bit 2 count a drop packet when the packer takes it into the output FIFO.

Resets
------

Four resets act on the chip. ``rst_n`` asserts every register of every clock domain asynchronously, and each domain releases it through its own synchronizer. The two ``CONTROL`` bits hold one part of the core in reset while the rest runs. ``spi_cs_n`` high holds the SPI shifter's transfer state in reset between transfers. In test mode (``test_mode`` at 1) the synchronizers are bypassed, ``rst_n`` resets every register directly and the ``CONTROL`` bits reset nothing.

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - reset
     - clears
     - minimum length
   * - ``rst_n`` low
     - Every register: the register file and its counters, the receiver in both clock domains, the core pipeline, the frame bit, the SPI shifter and the ``out_clk`` divider. ``out_clk`` stops low, and the output port and ``spi_miso`` go to 0. The SRAMs keep their contents, which are never read before being written again.
     - 100 ns
   * - ``CONTROL`` bit 0
     - The core pipeline: the stabilizer, the wavelet, the dispatcher, the context store, the lanes, and the packer with its output FIFO. Packets not yet sent are lost and the output port goes to 0. The register file, the receiver, ``out_clk`` and the frame bit run on.
     - two core cycles
   * - ``CONTROL`` bit 1
     - The receiver in both clock domains, its crossing FIFO included. Everything else runs on.
     - one core cycle
   * - ``spi_cs_n`` high
     - The SPI shifter's transfer state. The request of a completed write survives it and reaches the register file.
     - 100 ns

A soft reset cannot be shorter than the time between the write that sets its bit and the write that clears it, about 1.7 us at 20 MHz. The chapter *Integration notes*, section Resets, derives these lengths. No reset needs a clock to run while it is asserted.

``rst_n``
~~~~~~~~~

While ``rst_n`` is low, no port accepts a transfer. The release follows each domain's clock:

- The register file, the ``out_clk`` divider and the SPI handshake leave reset on the second rising edge of ``core_clk`` after ``rst_n`` rises. The receiver's core side and the core pipeline leave reset one edge later, and ``out_clk`` first rises on that third edge.
- The receiver's sensor side leaves reset on the second rising edge of ``sensor_clk`` and discards the pair that it completes next. It then waits for a pair with ``sensor_fval`` low. A frame that runs while ``rst_n`` rises is therefore ignored to its end, and the first frame that is coded is the first whose ``sensor_fval`` rises at least four ``sensor_clk`` periods (80 ns) after ``rst_n`` rises, having been low since.
- The SPI shifter is armed on the first core edge after ``rst_n`` rises at which the core domain has seen ``spi_cs_n`` high on two edges, during the reset or after it, and from then on it leaves reset at each fall of ``spi_cs_n``. A transfer whose ``spi_cs_n`` falls 15 ns or more after ``rst_n`` rises, having been high for 15 ns before, is accepted. A transfer whose ``spi_cs_n`` fell 15 ns or more before ``rst_n`` rose is ignored to its end, with ``spi_miso`` at 0 and no write. One whose ``spi_cs_n`` falls within 15 ns of the rise is either accepted or ignored as a whole.

The first frame after ``rst_n`` that sends packets has frame bit 0, and ``FRAMES``, ``DROPS`` and ``STATUS`` start from 0.

``CONTROL`` bit 0, core pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline enters reset on the first core clock edge at which ``out_clk`` falls after the write to ``CONTROL`` takes effect, one or two core cycles after it, and the output port goes to 0 at that edge, as at any change of word. The FPGA then captures 0 at the next rising edge of ``out_clk``. A packet that was on the port is cut short, and the FPGA must drop a packet that ends before its length. The receiver keeps running, so frames that arrive meanwhile are counted in ``FRAMES`` and checked for framing errors, and their pixels are discarded.

The pipeline leaves reset on the core edge after the write that clears the bit takes effect. In its first cycle every unit is idle and waits for a frame start, so pixels of a frame that had started before are discarded to its end. The first frame that is coded is the first whose start leaves the receiver in that cycle or later. At the pads this is every frame whose ``sensor_fval`` rises at or after the 32nd rising edge of ``spi_sclk`` of the clearing write. A frame whose ``sensor_fval`` rises less than 100 ns before that edge may also be coded, whole. Packets lost inside the pipeline or cut on the port do not count for the frame bit. The first frame after the reset that sends packets has the inverse of the frame bit of the last packet that the port sent whole before the reset. Its blocks start from the initial context states.

``CONTROL`` bit 1, receiver
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver's sensor side enters reset as the write to ``CONTROL`` takes effect, and its core side one core cycle later. No pixel is accepted meanwhile, and ``FRAMES`` and the ``STATUS`` bits 0 and 1 do not change. A frame that the pipeline had open stays open, waiting.

The core side leaves reset on the core edge after the clearing write takes effect and sends a frame abort in its first cycle. A frame that was open downstream is aborted then, as under Framing errors, with drop packets for its open blocks but without setting ``STATUS.framing``. A frame whose last line has passed the receiver is no longer open, and its last precinct is coded whole. The sensor side leaves reset on the second rising edge of ``sensor_clk`` after the clearing write takes effect, and waits for a pair with ``sensor_fval`` low, as after ``rst_n``. A frame whose ``sensor_fval`` rises at least 200 ns after the 32nd rising edge of ``spi_sclk`` of the clearing write, having been low since, is coded. A frame that runs at the release is ignored to its end.

With both bits set together, the pipeline and the receiver leave reset on the same edge, and the pipeline ignores the receiver's abort.

``spi_cs_n``
~~~~~~~~~~~~

While ``spi_cs_n`` is high the shifter's transfer state is held in reset and ``spi_miso`` is 0. When it falls, the shifter starts a new transfer, and the first rising edge of ``spi_sclk`` takes bit 31. The bit counter and shift register restart at that edge instead of at the fall, and the request of a completed write is held until the next transfer replaces it, so that a write completes in the core after ``spi_cs_n`` has risen.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one register, port or resource in the same cycle, or where their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a write of 1 to a ``STATUS`` bit in the cycle in which its event sets it
     - The event wins and the bit stays set.
   * - a write to ``DROPS`` in the cycle in which a drop packet is counted
     - The write wins. ``DROPS`` reads 0 and that drop is not counted, but it still sets ``STATUS`` bit 2.
   * - a drop packet while ``DROPS`` is 0xFFFF
     - ``DROPS`` stays 0xFFFF.
   * - a read of ``STATUS``, ``DROPS``, ``FRAMES`` or any register while it changes
     - The value read is the register's value at the one core edge of the fetch, never a mix of two. An event in the fetch cycle shows in the next read.
   * - an SPI write during a soft reset
     - The write takes effect, since the register file is never in a soft reset. The units see the new value when they leave reset.
   * - a write to ``CONTROL`` and an event of the pipeline in the same cycle
     - The event is recorded in ``STATUS`` and ``DROPS``, and the reset acts on the next core edge.
   * - ``rst_n`` during an SPI transfer or while its request crosses into the core
     - Every register holds its reset value afterwards, whether or not the write had taken effect. A read cut by ``rst_n`` returns 0 in its remaining bits.
   * - ``spi_cs_n`` falling around the rise of ``rst_n``
     - The transfer is accepted or ignored as a whole, as given for ``rst_n`` under Resets.
   * - ``rst_n`` or ``CONTROL`` bit 0 while a packet is on the port
     - The packet is cut short, as given for ``CONTROL`` bit 0 under Resets.
   * - both rows of the wavelet open a block in one cycle
     - The L row takes the lane with the fewest slots in use, the lowest index on a tie, and its lowest free slot. The H row then takes the lane that the same rule gives after the L row's choice. A row that finds no free slot drops its block.
   * - both rows offer a coefficient word to the lanes' write bus in one cycle
     - The bus alternates between the rows, one word a cycle, the L row first after a reset. No word is lost.
   * - both rows drop a block in one cycle
     - The drops enter the drop queue one a cycle, alternating, the L row first after a reset.
   * - a band channel of a row drops a second block before the drop record of its first has entered the drop queue
     - The second record replaces the first, whose drop packet is then neither sent nor counted. If the first block was cut by an abort, its slot stays in use until the next pipeline reset. The queue holds eight records and takes one a cycle, so this needs the packer to refuse the dispatcher for a whole block time.
   * - two or more lanes request the context store in one cycle
     - The store serves them round robin, the lane after the one served last first, and lane 0 first after a reset. Each burst takes ten cycles, and a waiting lane keeps its request. A lane's save goes ahead of its own next load.
   * - a block is ready to start while another lane still saves the block before it at the same position
     - The block waits, without loading, until every block closed before it at its position has saved. Saves at a position therefore happen in closing order, and a load reads the states saved last.
   * - a drop and a save at one code-block position
     - A dropped block takes no sequence number and writes nothing to the context store, so the save is undisturbed. The next block at that position starts from the initial states, but still waits until every block closed before it has saved.
   * - lanes and the dispatcher offer packets to the packer in one cycle
     - Round robin over the lanes and the dispatcher's drop packets, starting after the stream served last, lane 0 first after a reset. The packer takes one whole packet at a time.
   * - the output FIFO is full and a lane offers a new segment
     - The packer takes the segment word by word as the port frees room, and other streams wait for their turn. The lane keeps the segment, and once both of its segment buffers are full it stops coding without losing a bin. If every slot comes to be in use, the next block to open is dropped with a drop packet.
   * - a frame starts while the last precinct of the frame before is still being emitted
     - That precinct is aborted, as the chapter *Coding algorithm* describes under Vertical level, and ``STATUS.framing`` is set for the short frame blanking.
   * - the two ports of a lane SRAM or of the output FIFO
     - They never address the same word in one cycle. The dispatcher writes only an open slot and the modeler reads only closed ones, and the FIFO is read only below its commit point.

Test mode
---------

With ``test_mode`` at 1, every flop is on one of eight scan chains, shifted by ``core_clk`` while ``scan_en`` is 1. Chain ``i`` enters at ``sensor_data[i]`` and leaves at ``out_data[i]``. The reset synchronizers are bypassed, so ``rst_n`` resets every register at once, and the SRAMs are disabled while ``scan_en`` is 1. In capture (``scan_en`` at 0) the sensor and SPI domains run from their own clocks and the SRAMs work. The chapter *Integration notes* gives the test procedure with its edges and budgets.
