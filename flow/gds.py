# Stream of the routed design: the DEF's wires and vias with the kit's layouts of the cells and SRAMs
# klayout -b -r flow/gds.py -rd design_def=DEF -rd view_list=VIEWS -rd out_gds=GDS

import sys

import pya


# KLayout ends with 0 on sys.exit with a message, so the message and the code are given apart
def fail(message):
    sys.stderr.write(f"gds: {message}\n")
    sys.exit(1)


views = {"lef": [], "gds": [], "map": []}
with open(view_list) as handle:
    for line in handle:
        kind, path = line.split(None, 1)
        views[kind].append(path.strip())

# Cells that the layouts provide
provided = set()
for path in views["gds"]:
    library = pya.Layout()
    library.read(path)
    provided.update(cell.name for cell in library.each_cell())

# The DEF with every LEF named in full, so that vias and cells resolve wherever the DEF lies
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = views["lef"]
config.map_file = views["map"][0]
config.macro_layout_files = views["gds"]
config.macro_resolution_mode = 0
config.produce_cell_outlines = False
layout = pya.Layout()
layout.read(design_def, options)

top = layout.top_cell()
if top is None or top.name != "cfr":
    fail("the DEF's top cell is not cfr")

# Every placed master must come from a layout, not from its LEF abstract
masters = set()
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("VIA"):
        masters.add(name)
missing = sorted(masters - provided)
if missing:
    fail("no layout for " + ", ".join(missing))

# No write time in the stream, so that the same DEF always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out_gds, save_options)
print(f"gds: {top.name} with {len(masters)} cell and SRAM layouts, written to {out_gds}")
