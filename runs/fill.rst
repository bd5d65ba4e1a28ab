Fill
====

The first whole sign-off run (``signoff.rst``) found 3,827 GFil.j markers, where the own GatPoly fill squares lay on the own Activ fill squares without the 0.18 um end cap, and the metal density short of the kit's rules: Metal2 33.6% globally against 35%, and 44 windows of 800 x 800 um on Metal2 to Metal5 under 25%. The kit's metal fill, on a fixed grid, left the channels between routes nearly empty, and it also put fill into the pad cells and the SRAMs.

The Activ and GatPoly fill (``flow/activ_fill.py``) is now a checkerboard of 4.6 um squares on a 5.4 um pitch, so that GatPoly fill never lies on Activ fill. The metals are filled by a script of our own (``flow/metal_fill.py``), one process a metal, in passes of shrinking shapes, each patch of free space with its own grid origin: 4 x 4 um squares on open ground, then bars of 1 x 4 um and squares down to 1 x 1 um, 0.42 um from drawn metal and from other fill, with open ground filled at 54% (82% on Metal2, 44% on Metal5 against its 60% maximum); 5 x 10 um shapes on the top metals. Pads, SRAMs on Metal1 to Metal4 and a 5 um band along the seal ring stay clear.

The new fill was run on the first run's routed layout and checked with the kit's whole deck, density included, in a run of its own (2 h 49 min on 4 threads):

==========  ==============  =============  ===================  ==================
layer       global before   global after   worst window before  worst window after
==========  ==============  =============  ===================  ==================
Activ       42.5%           39.7%          35.7%                34.3%
GatPoly     20.5%           17.1%
Metal1      46.8%           43.4%          39.7%                37.2%
Metal2      33.6%           38.3%          16.8%                31.8%
Metal3      41.1%           50.6%          18.5%                35.8%
Metal4      41.3%           51.5%          18.0%                36.5%
Metal5      41.6%           52.8%          19.5%                43.1%
TopMetal1   44.3%           50.3%
TopMetal2   35.0%           45.6%
==========  ==============  =============  ===================  ==================

GFil.j fell from 3,827 to 0, M2.j from 1 to 0, and the fill-coverage windows from 44 to 0, with no marker of any other filler, spacing, width or maximum-density rule. The stream, seal ring and fill take 6 min 51 s. The fill came after the run of ``signoff2.rst``, whose GDS still had the kit's metal fill, and no sign-off run has read it yet.
