# Stream the final layout to GDS

import pya

settings = {name: globals()[name] for name in ("def", "out", "tech", "lefs", "gds")}

# Read the DEF with the platform's layer map and our own list of LEFs
# The LEF paths in the platform's technology file count from the DEF's folder, so they are given here in full.
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = settings["lefs"].split(",")
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(settings["def"], options)
print("gds: read %s, %d cells" % (settings["def"], layout.cells()))

# Fill the cells from the library's GDS; the SRAMs stay as black boxes
for path in settings["gds"].split(","):
    layout.read(path)
    print("gds: merged %s" % path)
top = layout.cell("mdet")
used = set(top.called_cells())
empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
print("gds: %d cells under mdet, without layout: %s" % (len(used), " ".join(empty)))

# Write the top cell and the cells it uses, leaving out the rest of the library
options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(settings["out"], options)
print("gds: wrote %s" % settings["out"])
