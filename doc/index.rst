Kerikeri-Codec
==============

The Kerikeri-Codec compresses raw images for scientific and medical camera heads. It takes 12-bit pixels from a 1,024-column sensor at 100 Mpixel/s, stabilizes their noise, transforms each pair of lines with a 5/3 wavelet, codes the coefficients in six arithmetic-coder lanes and sends length-tagged packets to the camera head's link FPGA on a 16-bit port. It is a flat IHP SG13G2 chip with its own ring of 64 pads.

The plan gives the chip's units, clocks, floorplan and budgets. The chapters *Interface*, *Coding algorithm* and *Microarchitecture* specify the chip in detail, and you verify it against them. *Pads and test pins* and *Integration notes* are for placing the chip in its package and on the board, and *Design review* keeps the faults found in the plan and where each fix is tested.

.. toctree::
   :maxdepth: 2

   plan
   interface
   algorithm
   microarchitecture
   pads
   integration
   design_review
   verification
