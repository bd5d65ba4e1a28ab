# Kerikeri metal fill
import os
import time
import pya

SEAL_MARGIN_UM = 5.0
CELL_MARGIN_UM = 1.0
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# Fill shapes of the lower metals are 1 to 5 um wide (MnFil.a1, MFil.a2) and keep 0.42 um to drawn metal and to each
# other (MFil.c, MnFil.b). The first pass covers open ground with 4 um squares. The bars and small squares that
# follow reach into the channels between the routes.
CHANNEL_SHAPES = [(1.0, 4.0), (4.0, 1.0), (2.0, 2.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)]


def lower_metal(layer, open_gap):
    return layer, 0.42, 1.0, [(4.0, 4.0, open_gap)] + [(width, height, 0.42) for width, height in CHANNEL_SHAPES]


# Fill shapes of the top metals are 5 to 10 um wide (TMnFil.a, TMnFil.a1) and keep 3 um to drawn metal and to each
# other (TMnFil.c, TMnFil.b). They are drawn 3.05 um apart, as in the kit's own fill, which found markers at exactly
# 3 um.
def top_metal(layer):
    return layer, 3.05, 4.9, [(5.0, 10.0, 3.05), (10.0, 5.0, 3.05), (5.0, 5.0, 3.05)]


# Open ground is filled at 54% (1.42 um gaps). Metal2 carries few routes and no fill may enter the pad cells, a
# quarter of the die, so its open ground is filled at 82% (0.42 um gaps) to reach the 35% global minimum. Metal5
# holds the core grid and is filled at 44% (2 um gaps) to stay clear of the 60% global maximum.
METALS = {
    "Metal1": lower_metal(8, 1.42),
    "Metal2": lower_metal(10, 0.42),
    "Metal3": lower_metal(30, 1.42),
    "Metal4": lower_metal(50, 1.42),
    "Metal5": lower_metal(67, 2.0),
    "TopMetal1": top_metal(126),
    "TopMetal2": top_metal(134),
}

# The SRAMs own Metal1 to Metal4 inside their outlines, as their abstracts block them, and are left as the kit drew
# them. The metals above them carry routes and straps and are filled like the rest of the core.
MACRO_METALS = {"Metal1", "Metal2", "Metal3", "Metal4"}

started = time.time()
metal = os.environ["FILL_METAL"]
layer, space, trans_space, passes = METALS[metal]
layout = pya.Layout()
layout.read(os.environ["FILL_INPUT"])
top_name = os.environ["DESIGN_TOP"]
top = layout.cell(top_name)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes_of(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


# Find the pad cells by the kit's pad libraries, and the SRAMs by name
platform = os.environ["PLATFORM_DIR"]
pad_names = set()
for path in (f"{platform}/gds/sg13g2_io.gds", f"{platform}/gds/bondpad_70x70.gds"):
    library = pya.Layout()
    library.read(path)
    pad_names |= {cell.name for cell in library.each_cell()}
macro_names = set(os.environ["MACROS"].split())
pads = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    if instance.cell.name in pad_names:
        pads.insert(instance.bbox())
    elif instance.cell.name in macro_names:
        macros.insert(instance.bbox())
# Print the reason and exit with a code, since KLayout ends with status 0 on an exit that carries a message
if pads.is_empty() or macros.is_empty():
    print(f"metal fill: {pads.count()} pad cells and {macros.count()} SRAMs found")
    raise SystemExit(1)

# Fill inside the seal ring, away from the pad cells, the SRAMs below Metal5, TRANS and the no-fill layers
seal = shapes_of(*EDGE_SEAL)
if seal.is_empty():
    print("metal fill: no seal ring in the layout")
    raise SystemExit(1)
keep_out = pads.merged().sized(um(CELL_MARGIN_UM))
if metal in MACRO_METALS:
    keep_out += macros.merged().sized(um(CELL_MARGIN_UM))
keep_out += shapes_of(*TRANS).sized(um(trans_space)) + shapes_of(*NO_METAL_FILL) + shapes_of(layer, 23)
drawn = shapes_of(layer, 0) + shapes_of(layer, 2) + shapes_of(layer, 24)
region = seal.holes().merged().sized(-um(SEAL_MARGIN_UM)) - keep_out - drawn.sized(um(space / 2))
print(f"metal fill: {metal} fill region of {region.area() * dbu * dbu / 1e6:.3f} mm2, {time.time() - started:.0f} s")

# Fill in passes into a layout of its own. Each fill box carries half the pass's gap on every side, and the region
# keeps half the spacing from drawn metal, so boxes that abut keep every distance.
result = pya.Layout()
result.dbu = dbu
result_top = result.create_cell(top_name)
fill_layer = result.layer(layer, 22)
filled = 0
for width, height, gap in passes:
    cell = result.create_cell(f"kerikeri_{metal.lower()}_fill_{width:g}x{height:g}")
    cell.shapes(fill_layer).insert(pya.Box(0, 0, um(width), um(height)))
    footprint = pya.Box(-um(gap / 2), -um(gap / 2), um(width + gap / 2), um(height + gap / 2))
    remaining = pya.Region()
    result_top.fill_region_multi(region, cell.cell_index(), footprint, pya.Vector(footprint.width(), 0),
                                 pya.Vector(0, footprint.height()), pya.Vector(), remaining)
    region = remaining
    count = sum(parent.inst().size() for parent in cell.each_parent_inst())
    filled += count * width * height
    print(f"metal fill: {metal} {count} shapes of {width:g} x {height:g} um, {time.time() - started:.0f} s")

# Report the layer's density with its fill
density = (drawn.merged().area() * dbu * dbu + filled) / (top.bbox().area() * dbu * dbu)
result.write(os.environ["FILL_OUTPUT"])
print(f"metal fill: {metal} at {100 * density:.1f}% with {filled / 1e6:.3f} mm2 of fill, wrote "
      f"{os.environ['FILL_OUTPUT']} in {time.time() - started:.0f} s")
