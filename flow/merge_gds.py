# Stream the final DEF to GDS with the cells' own layouts

import pya

lef_files = lefs.split()
cell_layouts = pya.Layout()
for path in gds.split():
    cell_layouts.read(path)

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_layouts = [cell_layouts]
# Cells are taken from their GDS; a macro without one keeps its LEF view.
options.lefdef_config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The kit ships its SRAM as an abstract with no GDS, so that cell stays empty.
abstracts = set(no_gds.split())
missing = sorted(
    cell.name for cell in layout.each_cell()
    if cell.is_empty() and cell.cell_index() != top.cell_index() and cell.name not in abstracts
)
if missing:
    raise SystemExit("merge_gds: cells without a layout: " + ", ".join(missing[:10]))

layout.write(out_file)
print(f"merge_gds: {top.name} with {layout.cells()} cells written to {out_file}")
