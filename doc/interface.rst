Interface
=========

The Kerikeri-Codec takes 12-bit pixels from a 1,024-column sensor on a double-data-rate port, codes them as described in the chapter *Coding algorithm*, and sends length-tagged packets on a 16-bit port with a forwarded clock. You configure it over SPI. This chapter gives what you see at the pads and registers, fully enough to verify the chip from.

Ports
-----

=================  ====  =====  ==================================================  =======================
pad                dir   edge   function                                            test use
=================  ====  =====  ==================================================  =======================
``sensor_clk``     in    west   sensor clock, 50 MHz, data on both edges
``sensor_data``    in    west   pixel data, 12 bits                                 ``[7:0]`` scan inputs
``sensor_fval``    in    west   frame valid
``sensor_lval``    in    west   line valid
``out_clk``        out   east   core clock divided by two
``out_data``       out   east   packet words, 16 bits                               ``[7:0]`` scan outputs
``out_valid``      out   east   word valid
``out_sop``        out   east   first word of a packet
``core_clk``       in    north  core clock, 133.3 MHz; shift clock in test
``rst_n``          in    north  chip reset, active low, asynchronous
``spi_sclk``       in    north  SPI clock, mode 0, up to 20 MHz
``spi_cs_n``       in    north  SPI chip select, active low
``spi_mosi``       in    north  SPI data in
``spi_miso``       out   north  SPI data out
``test_mode``      in    south  scan test mode, 0 in operation
``scan_en``        in    south  scan shift enable, 0 in operation
=================  ====  =====  ==================================================  =======================

The pad and test-pin map, with every supply pad, is in the chapter *Pads and test pins*.

Sensor port
-----------

The sensor drives ``sensor_data``, ``sensor_fval`` and ``sensor_lval`` on both edges of ``sensor_clk``, and the chip samples them on both edges. The pixel sampled on a rising edge comes before the one sampled on the following falling edge, and the two form a pair. ``sensor_lval`` and ``sensor_fval`` must have the same value at both samples of a pair.

A line is the pixels of one run of ``sensor_lval`` high, which must be exactly 1,024 pixels (512 pairs). ``sensor_lval`` is high only while ``sensor_fval`` is high. A frame is the lines of one run of ``sensor_fval`` high, and must hold exactly ``LINES`` lines.

The minimum blanking is 64 pixel times (32 ``sensor_clk`` periods) between lines and four line times of 1,088 pixels (2,176 periods) from the fall of ``sensor_fval`` to its next rise. At 100 Mpixel/s and that blanking, with ``BUDGET`` and ``CAP`` at their reset values or below, every block is coded within its budget and no block is dropped.

Framing errors
~~~~~~~~~~~~~~

============================================  ===================================================================
input                                         result
============================================  ===================================================================
line blanking under 64 pixels, or frame       ``STATUS.framing`` is set. The line is coded. If the lanes fall
blanking under four line times                behind, whole blocks are dropped with a drop packet
a line of other than 1,024 pixels, a pair     ``STATUS.framing`` is set and the frame is aborted
with unequal valids, or ``sensor_lval``
outside ``sensor_fval``
``sensor_fval`` falls before ``LINES`` lines  ``STATUS.framing`` is set and the frame is aborted
more than ``LINES`` lines in a frame          ``STATUS.framing`` is set. The extra lines are ignored
============================================  ===================================================================

When a frame is aborted, every block that has been opened but has not received its last coefficient is dropped with a drop packet, and the lines that follow are ignored until ``sensor_fval`` has been low and rises again. Blocks that had closed are coded and sent. A drop or abort never stalls the sensor port and never changes the output of a later frame, apart from the frame bit.

Output port
-----------

``out_clk`` is the core clock divided by two. ``out_data``, ``out_valid`` and ``out_sop`` change on the core clock edge at which ``out_clk`` falls, so you capture them on the rising edge of ``out_clk``, with half an ``out_clk`` period of setup and of hold.

A packet is two header words, high half first, followed by ``ceil(length / 2)`` payload words. The first byte of a pair is in ``out_data[15:8]``, and an odd length ends with a zero byte. ``out_valid`` is high on every word of a packet and ``out_sop`` on its first header word. Between packets ``out_valid`` may stay low for any number of cycles, and the chip never pauses inside a packet.

Packets of one block come in order, segment by segment. Packets of different blocks may come in any order and may interleave only at packet boundaries. A block is identified by its frame bit, precinct and position, as given in the chapter *Coding algorithm*.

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

The SPI port works in mode 0 (clock idle low, data sampled on the rising edge) at up to 20 MHz. A transfer is 32 bits with ``spi_cs_n`` low, most significant bit first:

=======  ============================================
bits     field
=======  ============================================
31       1 for a read, 0 for a write
30:24    register address
23:16    ignored; the chip fetches read data here
15:0     write data, or ignored on a read
=======  ============================================

``spi_miso`` shows bit 15 of the read data at the 17th bit of the transfer and the rest in order after it, and is 0 in the first 16 bits and on writes. The chip drives the first bit when ``spi_cs_n`` falls and each later bit just after a rising edge of ``spi_sclk``, so you sample each bit on the rising edge after the one that launched it. A write takes effect when its 32nd bit has been sampled. A transfer that ends before 32 bits does nothing. ``spi_cs_n`` must stay high for at least 100 ns between transfers.

Registers
---------

Addresses not listed read as 0 and ignore writes. Every register is reset by ``rst_n`` alone.

========  ============  ====  ==========  ==============================================================
address   name          bits  reset       function
========  ============  ====  ==========  ==============================================================
0x00      ``ID``        16    0x4B43      identification, read only
0x01      ``CONTROL``   2     0           bit 0 holds the core pipeline in reset, bit 1 the receiver
0x02      ``LINES``     11    1,024       lines per frame, 2 to 2,047
0x03      ``OFFSET``    12    0           subtracted from each pixel
0x04      ``GAIN``      12    1,024       gain with 10 fraction bits
0x05      ``RECIP``     16    table       reciprocal of the quantization step, 16 fraction bits
0x06      ``BUDGET``    11    1,024       bins a block may code, 1 to 1,024
0x07      ``CAP``       8     144         bytes a block may code, 2 to 255
0x08      ``STATUS``    3     0           bit 0 receiver overflow, bit 1 framing error, bit 2 block
                                          dropped; sticky, a write of 1 clears a bit
0x09      ``DROPS``     16    0           blocks dropped or aborted, saturating; a write clears it
0x0A      ``FRAMES``    16    0           frames started, wrapping, read only
0x20-40   ``TABLE``     12    table       square-root table entries 0 to 32
========  ============  ====  ==========  ==============================================================

The reset values marked *table* are those of the chapter *Coding algorithm*. Values outside a register's range give undefined coding but never stall the chip. ``LINES``, ``OFFSET``, ``GAIN``, ``RECIP``, ``TABLE``, ``BUDGET`` and ``CAP`` should be written only while no frame is in progress. A frame in progress then codes with a mixture of old and new values, but every block still ends with a packet.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================  ==================================================================
case                                           outcome
=============================================  ==================================================================
a write of 1 to a ``STATUS`` bit in the        the event wins: the bit stays set
cycle in which the event sets it
a write to ``DROPS`` while a block is dropped  the write wins, and the drop that met it is not counted
a read of ``STATUS``, ``DROPS`` or ``FRAMES``  the value read is that of one core cycle between the 8th and
while they change                              the 16th bit, never a mix of two
``CONTROL`` written while a frame runs         the reset acts at once, as described under Resets
=============================================  ==================================================================

Resets
------

======================  ==============================================================  ==================
reset                   effect                                                          minimum length
======================  ==============================================================  ==================
``rst_n`` low           resets every register and every domain at once. The SPI         100 ns
                        shifter stays in reset after ``rst_n`` rises until
                        ``spi_cs_n`` has been seen high, so a transfer that was
                        running is ignored to its end.
``CONTROL`` bit 0       holds the stabilizer, wavelet, dispatcher, lanes, context       one SPI transfer
                        store and packer in reset. Packets not yet sent are lost and
                        ``out_valid`` is 0. Pixels are discarded, and coding resumes
                        with the next frame that starts after the bit is cleared,
                        with initial contexts. The registers and ``out_clk`` run on.
``CONTROL`` bit 1       holds the receiver in reset. No pixel is accepted, and a frame  one SPI transfer
                        in progress is aborted as for a framing error. After the bit
                        is cleared, the receiver waits for ``sensor_fval`` low, then
                        for its next rise.
======================  ==============================================================  ==================

During any reset no port accepts a transfer: the SPI shifter ignores ``spi_sclk`` while ``rst_n`` is low, the receiver ignores the sensor port while it or the chip is in reset, and ``out_valid`` stays 0 while the core pipeline is in reset. After ``rst_n`` rises, the first SPI transfer whose ``spi_cs_n`` falls at least 100 ns later is accepted, and the first frame whose ``sensor_fval`` rises at least 1 us later is coded. The 100 ns minimum of ``rst_n`` covers five sensor clock periods and thirteen core periods, more than the two-stage synchronizers in each domain need. The SPI shifter's release is armed in the core domain: a two-stage synchronizer on ``core_clk`` samples ``spi_cs_n``, and the shifter leaves reset only at a fall of ``spi_cs_n`` after that synchronizer has seen it high since ``rst_n`` rose.

Test mode
---------

With ``test_mode`` at 1, every flop is on one of eight scan chains, shifted while ``scan_en`` is 1 by ``core_clk`` at up to 25 MHz. Chain ``i`` enters at ``sensor_data[i]`` and leaves at ``out_data[i]``. The chains fall into four groups whose clocks are staggered in shift by at least 2 ns, with no group over 30% of the flops. The reset synchronizers are bypassed, so ``rst_n`` resets the whole chip at once, and the SRAMs are disabled while ``scan_en`` is 1. In capture (``scan_en`` at 0), the sensor and SPI flops run from their own clocks. During shift, ``out_data[15:8]``, ``out_valid``, ``out_sop``, ``out_clk`` and ``spi_miso`` follow their functional flops and carry no defined value. Set ``test_mode`` to 0 in operation.
