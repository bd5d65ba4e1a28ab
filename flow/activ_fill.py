# Kerikeri Activ and GatPoly fill
import os
import pya

# The kit's fill macro derives its keep-outs from every device layer of the die, which had not ended after half an
# hour here. Every device of this chip lies inside a placed cell, macro or pad, so their outlines, grown by the largest
# filler spacing of the kit's rules (1.1 um, AFil.c and GFil.d), serve as the keep-out instead.
KEEP_OUT_UM = 1.1
SEAL_MARGIN_UM = 5.0
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)

layout = pya.Layout()
layout.read(os.environ["FILL_INPUT"])
top = layout.cell(os.environ["DESIGN_TOP"])
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Fill inside the seal ring, away from every placed instance
seal = pya.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
if seal.is_empty():
    print("activ fill: no seal ring in the layout")
    raise SystemExit(1)
inside = seal.holes().merged()
inside.size(-um(SEAL_MARGIN_UM))
keep_out = pya.Region()
for instance in top.each_inst():
    if instance.cell.name != "sealring":
        keep_out.insert(instance.bbox())
keep_out.merge()
keep_out.size(um(KEEP_OUT_UM))
area = inside - keep_out
print(f"activ fill: {keep_out.count()} keep-out shapes, {area.area() * dbu * dbu / 1e6:.3f} mm2 to fill")

# Lay the two fills out as a checkerboard of 4.6 um squares on a 5.4 um pitch, so that GatPoly fill never lands on
# Activ fill, where the kit's rules ask for a 0.18 um end cap (GFil.j). Squares of one layer meet only at their
# corners, 1.13 um apart, above the 1.0 um Activ and 0.8 um GatPoly filler spacing.
SIZE_UM = 4.6
PITCH_UM = 5.4
margin = um((PITCH_UM - SIZE_UM) / 2)
footprint = pya.Box(-margin, -margin, um(SIZE_UM) + margin, um(SIZE_UM) + margin)
row_step = pya.Vector(um(2 * PITCH_UM), 0)
column_step = pya.Vector(um(PITCH_UM), um(PITCH_UM))
activ_cell = layout.create_cell("kerikeri_activ_fill")
activ_cell.shapes(layout.layer(*ACTIV_FILL)).insert(pya.Box(0, 0, um(SIZE_UM), um(SIZE_UM)))
gatpoly_cell = layout.create_cell("kerikeri_gatpoly_fill")
gatpoly_cell.shapes(layout.layer(*GATPOLY_FILL)).insert(pya.Box(0, 0, um(SIZE_UM), um(SIZE_UM)))
top.fill_region(area, activ_cell.cell_index(), footprint, row_step, column_step, pya.Point(0, 0))
top.fill_region(area, gatpoly_cell.cell_index(), footprint, row_step, column_step, pya.Point(um(PITCH_UM), 0))
count = {name: sum(instance.size() for instance in top.each_inst() if instance.cell.name == name)
         for name in (activ_cell.name, gatpoly_cell.name)}
print(f"activ fill: {count[activ_cell.name]} Activ and {count[gatpoly_cell.name]} GatPoly fill cells")
layout.write(os.environ["FILL_OUTPUT"])
print(f"activ fill: wrote {os.environ['FILL_OUTPUT']}")
