import os
import sys

import pya

# SETTINGS
# Given by the Makefile as KLayout variables (klayout -rd NAME=VALUE).
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)
technology = pya.Technology()
technology.load(os.path.abspath(tech_file))
lef_files = [os.path.abspath(name) for name in lef_files.split()]
cell_files = [os.path.abspath(name) for name in cell_files.split()]

# READER
# LEF files and the layer map go by absolute paths, because the technology's
# own paths count from the DEF's folder and a miss only loses the vias.
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), config.map_file)
config.macro_layout_files = cell_files
config.paths_relative_to_cwd = True

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell that the DEF places must come from the cell libraries' GDS,
# never from its LEF abstract.
drawn = set()
for name in cell_files:
    library = pya.Layout()
    library.read(name)
    drawn.update(cell.name for cell in library.each_cell())
missing = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                  if not layout.cell(instance.cell_index).name.startswith(config.via_cellname_prefix)} - drawn)
if missing:
    print(f"Cells without a layout: {', '.join(missing[:20])}")
    sys.exit(1)

# PINS
# The map draws each pin on the metal and on its pin purpose, with its name
# on the text purpose, which is what the kit's decks and extraction read.
pin_layers = [info for info in layout.layer_infos() if info.datatype == 2]
labels = sum(top.shapes(layout.layer(info.layer, 25)).size() for info in pin_layers)
print(f"Pin layers: {', '.join(f'{info.layer}/{info.datatype}' for info in pin_layers)}; {labels} labels")

layout.write(gds_file)
print(f"Wrote {gds_file}: {top.name}, {len(missing)} cells missing, {layout.cells()} cells")
