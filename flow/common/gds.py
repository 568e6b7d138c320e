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

# DESIGN
# The design is read with the LEF abstracts, which place every cell by its
# LEF outline, mirrored blocks too. Reading the cells' layouts in their place
# put the mirrored tiles off their outlines.
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# CELL LAYOUTS
# A cell read again from a later file (a block's copy of a standard cell)
# keeps its first layout rather than gaining the shapes twice.
library = pya.Layout()
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cells.split():
    library.read(path, library_options)

# Every cell that the design places takes its layout in place of its
# abstract. The reader makes the vias into cells of their own, named VIA_.
# Cells named in abstracts have no layout anywhere and stay abstract.
# A block's own cells join the design's cells of the same names, so that
# every cell is held once; vias the design already has are kept.
filled = set()


def fill(target, source):
    for index in library.layer_indexes():
        target.shapes(layout.layer(library.get_info(index))).insert(source.shapes(index))
    for instance in source.each_inst():
        name = instance.cell.name
        child = layout.cell(name)
        if child is None:
            child = layout.create_cell(name)
        elif name not in filled and not name.startswith("VIA_"):
            child.clear()
        if name not in filled:
            filled.add(name)
            if child.is_empty():
                fill(child, instance.cell)
        placed = instance.cell_inst.dup()
        placed.cell_index = child.cell_index()
        target.insert(placed)


allowed = globals().get("abstracts", "").split()
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = library.cell(cell.name)
    if source is None:
        if cell.name not in allowed:
            missing.append(cell.name)
        continue
    if cell.name not in filled:
        filled.add(cell.name)
        cell.clear()
        fill(cell, source)
if missing:
    print("gds: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

# BLOCK PLACEMENT
# A block whose abstract holds no shape on a mapped layer (its obstructions
# are not streamed) has no outline when the reader places it, so a flipped
# one lands at its DEF location without the shift that the flip needs: a
# west-row tile landed in the south row. Each such block, one whose layout
# comes from the cells' GDS, is set again from the DEF's components and its
# LEF outline, as the DEF's orientations define them.
outlines = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:2] == ["CLASS", "BLOCK"] and macro:
            outlines[macro] = None
        elif words[:1] == ["SIZE"] and macro in outlines:
            outlines[macro] = (float(words[1]), float(words[3]))
placements = {}
units = 1000.0
in_components = False
for line in open(design):
    words = line.replace("(", " ").replace(")", " ").split()
    if words[:1] == ["UNITS"]:
        units = float(words[3])
    elif words[:1] == ["COMPONENTS"]:
        in_components = True
    elif words[:2] == ["END", "COMPONENTS"]:
        break
    elif in_components and words[:1] == ["-"] and len(words) > 2 and words[2] in outlines \
            and library.cell(words[2]) is not None:
        place = words.index("+") + 2
        placements[(words[2], float(words[place]) / units, float(words[place + 1]) / units)] = words[place + 2]
flips = {"N": (0, False, 0, 0), "S": (2, False, 1, 1), "FN": (2, True, 1, 0), "FS": (0, True, 0, 1)}

# The reader may or may not have applied the flip's shift, depending on the
# shapes of the abstract, so an instance is matched at either position.
targets = {}
for (name, x, y), orient in placements.items():
    if orient not in flips:
        continue
    rotation, mirror, shift_x, shift_y = flips[orient]
    width, height = outlines[name]
    target = (rotation, mirror, x + shift_x * width, y + shift_y * height)
    for position in ((x, y), target[2:]):
        targets[(name, round(position[0] * 1000), round(position[1] * 1000))] = target
moved = 0
for instance in list(top.each_inst()):
    name = instance.cell.name
    if name not in outlines or library.cell(name) is None:
        continue
    x = instance.trans.disp.x * layout.dbu
    y = instance.trans.disp.y * layout.dbu
    key = (name, round(x * 1000), round(y * 1000))
    if key not in targets:
        print("gds: no DEF placement for %s at %.3f %.3f" % (name, x, y))
        sys.exit(1)
    rotation, mirror, target_x, target_y = targets[key]
    instance.trans = pya.Trans(rotation, mirror, pya.Point.new(round(target_x / layout.dbu), round(target_y / layout.dbu)))
    moved += 1
print("gds: %d block instances set from the DEF" % moved)

# The stream carries no time stamps, so the same design gives the same file,
# which sign-off's check of the hardened blocks compares.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
print("gds: %s, %d cells under %s" % (output, layout.cells() - 1, top.name))
