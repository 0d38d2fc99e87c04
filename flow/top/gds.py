# GDS of the routed eoc_top from its DEF, the kit's cell layouts, the SRAM's and the partition's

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
lef_names = ("TECH_LEF", "CELL_LEF", "SRAM_LEF", "COLGROUP_LEF")
lefdef.lef_files = [os.path.abspath(os.environ[name]) for name in lef_names]
lefdef.read_lef_with_def = False

# Cells and the partition
# The kit's cell layouts and the partition's own GDS stand in for their LEF abstracts.
macro_layouts = []
for path in (cell_gds, os.environ["COLGROUP_GDS"]):
    macro_layout = pya.Layout()
    macro_layout.read(path)
    macro_layouts.append(macro_layout)
lefdef.macro_layouts = macro_layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# SRAM
# Its LEF names no FOREIGN cell, so the reader draws the abstract. The kit's layout takes its place.
sram_layout = pya.Layout()
sram_layout.read(os.environ["SRAM_GDS"])
sram_name = "sky130_sram_2kbyte_1rw1r_32x512_8"
sram = layout.cell(sram_name)
sram.clear()
sram.copy_tree(sram_layout.cell(sram_name))

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise RuntimeError(f"gds: no layout for {len(missing)} cells, for example {missing[:5]}")

# Pins
# The DEF's pin shapes land on datatype 16 only. A copy on the drawing datatype 20 joins them to the wires
# as metal.
for metal in range(68, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    top.shapes(drawing).insert(top.shapes(pin))

layout.write(gds_file)
print(f"gds: {top.name}, {layout.cells()} cells, written to {gds_file}")
