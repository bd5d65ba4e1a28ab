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
    raise SystemExit("activ fill: no seal ring in the layout")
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

# Squares as dense as the kit's rules allow: 4.8 um, under the 5 um maximum width, 1.0 um apart for Activ and 0.8 um
# for GatPoly. The two fills overlap, as in the kit's own fill macro.
activ_cell = layout.create_cell("kerikeri_activ_fill")
activ_cell.shapes(layout.layer(*ACTIV_FILL)).insert(pya.Box(0, 0, um(4.8), um(4.8)))
gatpoly_cell = layout.create_cell("kerikeri_gatpoly_fill")
gatpoly_cell.shapes(layout.layer(*GATPOLY_FILL)).insert(pya.Box(0, 0, um(4.8), um(4.8)))
top.fill_region(area, activ_cell.cell_index(), pya.Box(-um(0.5), -um(0.5), um(5.3), um(5.3)),
                pya.Vector(um(5.8), 0), pya.Vector(0, um(5.8)), pya.Point(0, 0))
top.fill_region(area, gatpoly_cell.cell_index(), pya.Box(-um(0.4), -um(0.4), um(5.2), um(5.2)),
                pya.Vector(um(5.6), 0), pya.Vector(0, um(5.6)), pya.Point(0, 0))
count = {name: sum(instance.size() for instance in top.each_inst() if instance.cell.name == name)
         for name in (activ_cell.name, gatpoly_cell.name)}
print(f"activ fill: {count[activ_cell.name]} Activ and {count[gatpoly_cell.name]} GatPoly fill cells")
layout.write(os.environ["FILL_OUTPUT"])
print(f"activ fill: wrote {os.environ['FILL_OUTPUT']}")
