Pads and test pins
==================

The Kerikeri-Codec has 64 pads in a ring of kit I/O cells around the core: 42 signal pads, 6 VDD and 6 VSS pads for the core supply, and 5 IOVDD and 5 IOVSS pads for the pad drivers. Each I/O cell is 80 x 180 um with a 70 um bond pad outside it. The ring's corners hold ``sg13g2_Corner`` cells, and the gaps between pads are closed with the kit's ``sg13g2_Filler`` cells, so that the supply rails of the pad ring run unbroken around the die.

Cells
-----

==========================================================  ============================
pads                                                        kit cell
==========================================================  ============================
every input: sensor port, ``core_clk``, ``rst_n``, SPI      ``sg13g2_IOPadIn``
inputs, ``test_mode``, ``scan_en``
``out_data``, ``out_valid``, ``out_sop``, ``out_clk``       ``sg13g2_IOPadOut16mA``
``spi_miso``                                                ``sg13g2_IOPadOut4mA``
VDD, VSS                                                    ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
IOVDD, IOVSS                                                ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
==========================================================  ============================

The output port uses the 16 mA cell because it drives the board at 66.7 MHz into the load that the constraints assume (5 pF). ``spi_miso`` toggles at 20 MHz at most and takes the 4 mA cell.

Test pins
---------

In test mode the scan chains use the port pads, so the chip needs no extra pads for them. Chain ``i`` (0 to 7) enters at ``sensor_data[i]`` and leaves at ``out_data[i]``. ``core_clk`` is the shift clock, and ``rst_n`` resets every flop directly, because the reset synchronizers are bypassed in ``test_mode``.

================  =====  =======================================================================
pad               dir    test use
================  =====  =======================================================================
``test_mode``     in     1 selects test mode. Tie it to 0 in operation
``scan_en``       in     1 shifts the chains, 0 captures. Tie it to 0 in operation
``core_clk``      in     shift clock, 25 MHz at most, in test mode
``rst_n``         in     resets every flop at once in test mode
``sensor_data``   in     ``[7:0]`` are the scan inputs of chains 0 to 7
``out_data``      out    ``[7:0]`` are the scan outputs of chains 0 to 7
================  =====  =======================================================================

How a tester uses the modes is described in the chapter *Integration notes*.

Ring order
----------

The table below gives every pad in its order along its edge. Positions count from the edge's southern or western end: south to north on the west and east edges, and west to east on the north and south edges. The floorplan's pad ring script places the pads from this table, so keep one row per pad and one word in each column but the last. A supply pad is named by its net, and pads of one kind are interchangeable, so a script may give the instances of each kind to that kind's positions in any order.

The order follows these rules:

- The sensor pads (west 3 to 19) and the output pads (east 2 to 24) form one group each, centred on their edge and kept together at about the pad pitch. ``sensor_clk`` and ``out_clk`` sit in the middle of their groups, so the skew between clock and data is even across the bits.
- An IOVDD or IOVSS pad sits at most four positions from every 16 mA output, to supply the output drivers when they switch together. The core supply pads of the west and east edges sit at the ends of the edge.
- The north and south pads are spread evenly along the 1,450 um of their edges. With the columns of the chapter *Plan*, the signal pads then lie above the west column, the channels at the ends of the lane SRAMs or the east column, and most supply pads lie above the topmost and bottommost lane SRAMs, which a signal from the pad could not cross on Metal1 to Metal4. ``core_clk`` lies above the channel at the east end of the lane SRAMs, where the clock trunk runs.

======  =========  ================  ====================  ==============================
edge    position   pad               cell                  test use
======  =========  ================  ====================  ==============================
west    1          VSS               sg13g2_IOPadVss
west    2          VDD               sg13g2_IOPadVdd
west    3          sensor_data[0]    sg13g2_IOPadIn        scan input of chain 0
west    4          sensor_data[1]    sg13g2_IOPadIn        scan input of chain 1
west    5          sensor_data[2]    sg13g2_IOPadIn        scan input of chain 2
west    6          sensor_data[3]    sg13g2_IOPadIn        scan input of chain 3
west    7          sensor_data[4]    sg13g2_IOPadIn        scan input of chain 4
west    8          sensor_data[5]    sg13g2_IOPadIn        scan input of chain 5
west    9          IOVSS             sg13g2_IOPadIOVss
west    10         sensor_fval       sg13g2_IOPadIn
west    11         sensor_clk        sg13g2_IOPadIn
west    12         sensor_lval       sg13g2_IOPadIn
west    13         IOVDD             sg13g2_IOPadIOVdd
west    14         sensor_data[6]    sg13g2_IOPadIn        scan input of chain 6
west    15         sensor_data[7]    sg13g2_IOPadIn        scan input of chain 7
west    16         sensor_data[8]    sg13g2_IOPadIn
west    17         sensor_data[9]    sg13g2_IOPadIn
west    18         sensor_data[10]   sg13g2_IOPadIn
west    19         sensor_data[11]   sg13g2_IOPadIn
west    20         VDD               sg13g2_IOPadVdd
west    21         VSS               sg13g2_IOPadVss
east    1          VSS               sg13g2_IOPadVss
east    2          out_data[0]       sg13g2_IOPadOut16mA   scan output of chain 0
east    3          out_data[1]       sg13g2_IOPadOut16mA   scan output of chain 1
east    4          out_data[2]       sg13g2_IOPadOut16mA   scan output of chain 2
east    5          out_data[3]       sg13g2_IOPadOut16mA   scan output of chain 3
east    6          IOVSS             sg13g2_IOPadIOVss
east    7          out_data[4]       sg13g2_IOPadOut16mA   scan output of chain 4
east    8          out_data[5]       sg13g2_IOPadOut16mA   scan output of chain 5
east    9          out_data[6]       sg13g2_IOPadOut16mA   scan output of chain 6
east    10         out_data[7]       sg13g2_IOPadOut16mA   scan output of chain 7
east    11         IOVDD             sg13g2_IOPadIOVdd
east    12         out_valid         sg13g2_IOPadOut16mA
east    13         out_clk           sg13g2_IOPadOut16mA
east    14         out_sop           sg13g2_IOPadOut16mA
east    15         IOVSS             sg13g2_IOPadIOVss
east    16         out_data[8]       sg13g2_IOPadOut16mA
east    17         out_data[9]       sg13g2_IOPadOut16mA
east    18         out_data[10]      sg13g2_IOPadOut16mA
east    19         out_data[11]      sg13g2_IOPadOut16mA
east    20         IOVDD             sg13g2_IOPadIOVdd
east    21         out_data[12]      sg13g2_IOPadOut16mA
east    22         out_data[13]      sg13g2_IOPadOut16mA
east    23         out_data[14]      sg13g2_IOPadOut16mA
east    24         out_data[15]      sg13g2_IOPadOut16mA
east    25         VDD               sg13g2_IOPadVdd
north   1          VSS               sg13g2_IOPadVss
north   2          spi_sclk          sg13g2_IOPadIn
north   3          spi_cs_n          sg13g2_IOPadIn
north   4          spi_mosi          sg13g2_IOPadIn
north   5          VDD               sg13g2_IOPadVdd
north   6          IOVSS             sg13g2_IOPadIOVss
north   7          VSS               sg13g2_IOPadVss
north   8          IOVDD             sg13g2_IOPadIOVdd
north   9          VDD               sg13g2_IOPadVdd
north   10         core_clk          sg13g2_IOPadIn        shift clock
north   11         rst_n             sg13g2_IOPadIn        reset from the tester
north   12         spi_miso          sg13g2_IOPadOut4mA
south   1          VDD               sg13g2_IOPadVdd
south   2          test_mode         sg13g2_IOPadIn        test mode
south   3          IOVSS             sg13g2_IOPadIOVss
south   4          IOVDD             sg13g2_IOPadIOVdd
south   5          VSS               sg13g2_IOPadVss
south   6          scan_en           sg13g2_IOPadIn        shift enable
======  =========  ================  ====================  ==============================
