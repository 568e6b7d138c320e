# Stream a DEF to GDS with the cells' own layouts. Run by KLayout:
#   klayout -zz -r gds.py -rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..." \
#     -rd design=DEF -rd output=GDS [-rd abstracts="CELL ..."]
# The LEF paths are given in full, since those of the .lyt count from the
# DEF's folder and a DEF read from elsewhere loses its vias.
import sys
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

# CELL LAYOUTS
library = pya.Layout()
for path in cells.split():
    library.read(path)
options.lefdef_config.macro_layouts = [library]

# Every macro takes its cell from these layouts, a block described by a LEF
# abstract too; by default a hardened block kept its abstract and came out
# empty.
options.lefdef_config.macro_resolution_mode = 2

# DESIGN
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Every cell that the design places must come with its layout. A cell that
# only the LEF gave holds no shapes on the device layers. The reader makes
# the vias into cells of their own, named VIA_. Cells named in abstracts
# have no layout anywhere and stay empty.
allowed = globals().get("abstracts", "").split()
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if library.cell(cell.name) is None and cell.name not in allowed:
        missing.append(cell.name)
if missing:
    print("gds: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

layout.write(output)
print("gds: %s, %d cells under %s" % (output, layout.cells() - 1, top.name))
