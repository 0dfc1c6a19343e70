"""Stream a routed DEF to GDS in KLayout, with the cells' own layouts."""

import os

import pya

# klayout -zz -r stream_gds.py -rd def=IN.def -rd out=OUT.gds -rd tech=KIT.lyt -rd lefs="..." -rd gds="..."
given = globals()
def_path, out_path, tech_path = given["def"], given["out"], given["tech"]
lef_paths, gds_paths = given["lefs"].split(), given["gds"].split()

PIN_DATATYPE = 2
DRAWING_DATATYPE = 0
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options
config = options.lefdef_config

# every path absolute, since the reader takes relative ones from the DEF's folder
config.lef_files = [os.path.abspath(path) for path in lef_paths]
config.map_file = os.path.join(technology.base_path(), config.map_file)
config.read_lef_with_def = False

# cell layouts come from their GDS files, never from LEF outlines
cells = []
for path in gds_paths:
    library = pya.Layout()
    library.read(path)
    cells.append(library)
config.macro_layouts = cells
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if missing:
    raise SystemExit(f"stream_gds.py: no layout for {', '.join(missing[:10])}")

# pin shapes are copied onto the drawn metal, so that a wire of the next level
# that ends on a pin also meets metal there
for name, number in METALS.items():
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    top.shapes(drawing).insert(top.shapes(pins))

# no time stamps, so that the same DEF always gives the same file
saving = pya.SaveLayoutOptions()
saving.gds2_write_timestamps = False
layout.write(out_path, saving)
print(f"stream_gds.py: wrote {out_path}, top cell {top.name}, {layout.cells()} cells")
