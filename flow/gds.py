# che GDS from the routed DEF, with the cells' and SRAMs' own layouts

import os

import klayout.db as db


# KLayout ends with 0 on sys.exit, so a failure is raised
class StreamError(RuntimeError):
    pass


def argument(name):
    value = globals().get(name)
    if not value:
        raise StreamError("-rd %s is missing" % name)
    return value


def_file = argument("def")
gds_file = argument("gds")
lef_files = [os.path.abspath(path) for path in argument("lefs").split()]
layout_files = [os.path.abspath(path) for path in argument("layouts").split()]
map_file = os.path.abspath(argument("map"))
top_name = argument("top")

# cell and SRAM layouts, each in a layout of its own
macro_layouts = []
for path in layout_files:
    layout = db.Layout()
    layout.read(path)
    macro_layouts.append(layout)
    print("read %s: %d cells" % (path, layout.cells()))

# LEF paths are absolute, so the vias do not depend on the DEF's folder
config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.paths_relative_to_cwd = True
config.map_file = map_file
config.macro_layouts = macro_layouts
# Every placed cell takes its layout from the GDS, never from its LEF abstract.
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)

tops = layout.top_cells()
if len(tops) != 1:
    raise StreamError("%d top cells in the layout of %s" % (len(tops), def_file))
top = tops[0]
top.name = top_name

# Each cell placed in the top must have drawn shapes, or its layout was not
# found. Cells deeper down may be empty: the SRAM's bit-cell kit holds some.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    raise StreamError("%d cells without a layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

# Every via that the DEF's wiring names must stand in the GDS as a cell. A
# LEF that was not found leaves the signal vias out with a warning only.
used_vias = set()
with open(def_file) as handle:
    wiring = False
    for line in handle:
        words = line.split()
        if words[:1] in (["NETS"], ["SPECIALNETS"]):
            wiring = True
        elif words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
            wiring = False
        elif wiring:
            for before, word in zip(words, words[1:]):
                if before == ")" and word[0].isalpha() and word not in ("NEW", "RECT", "MASK", "VIRTUAL"):
                    used_vias.add(word)
placed = set(layout.cell(index).name for index in top.each_child_cell())
missing = sorted(name for name in used_vias if config.via_cellname_prefix + name not in placed)
if not used_vias or missing:
    raise StreamError("%d of %d vias of the DEF are not in the layout, such as %s"
                      % (len(missing), len(used_vias), ", ".join(missing[:5])))

instances = sum(1 for _ in top.each_inst())
layout.write(gds_file)
print("wrote %s: top cell %s, %d instances, %d vias" % (gds_file, top_name, instances, len(used_vias)))
