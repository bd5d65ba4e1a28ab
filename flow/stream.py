# Kerikeri stream out
import os
import pya

platform = os.environ["PLATFORM_DIR"]
top_name = os.environ["DESIGN_TOP"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds = [f"{platform}/gds/sg13g2_stdcell.gds", f"{platform}/gds/sg13g2_io.gds", f"{platform}/gds/bondpad_70x70.gds"]
cell_gds += [f"{os.environ['SRAM_DIR']}/gds/{macro}.gds" for macro in os.environ["MACROS"].split()]

# Read the DEF with absolute LEF paths, since the technology's paths count from the DEF's folder
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.environ["FINAL_DEF"], options)
print(f"stream: read {os.environ['FINAL_DEF']}")

# Empty the LEF abstracts and read the kit's layouts in their place
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)
    print(f"stream: merged {path}")

# Copy the top's tree alone, and fail on a placed cell that has no layout.
# The kit's SRAMs hold a few empty edge cells of their own.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)
placed = {result.cell(index).name for index in result_top.each_child_cell()}
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name in placed]
orphans = [cell.name for cell in result.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if empty or orphans:
    print(f"stream: cells without layout {empty[:10]}, orphans {orphans[:10]}")
    raise SystemExit(1)

result.write(os.environ["STREAM_GDS"])
box = result.top_cell().dbbox()
print(f"stream: wrote {os.environ['STREAM_GDS']}, {len(list(result.each_cell()))} cells, "
      f"extent {box.width():.2f} x {box.height():.2f} um")
