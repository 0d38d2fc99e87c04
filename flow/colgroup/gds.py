# GDS of a routed layout from its DEF and the kit's cell layouts

import os

import pya

platform = os.environ["PLATFORM_DIR"]
cell_gds = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")

# Layer map and reader options come from the platform's technology file. Its LEF list counts from the DEF's
# folder, so the LEFs are named here in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]]
lefdef.read_lef_with_def = False

# Cells
# The kit's own cell layouts stand in for the LEF abstracts. They are streamed from the PDK at every run.
cells = pya.Layout()
cells.read(cell_gds)
lefdef.macro_layouts = [cells]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise RuntimeError(f"gds: no layout for {len(missing)} cells, for example {missing[:5]}")

# Pins
# The DEF's pin shapes land on datatype 16 only. A copy on the drawing datatype 20 lets the top's wires join
# them as metal.
for metal in range(68, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    top.shapes(drawing).insert(top.shapes(pin))

layout.write(gds_file)
print(f"gds: {top.name}, {layout.cells()} cells, written to {gds_file}")
