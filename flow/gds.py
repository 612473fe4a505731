import re

import pya


# KLayout ends with status 0 on sys.exit, so every stop raises.
def fail(message):
    raise RuntimeError(f"gds.py: {message}")


def kit_setting(text, name):
    match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)$", text, re.M)
    if not match:
        fail(f"no '{name}' in the kit settings")
    return match.group(1).strip("{}").split()


kit_text = open(kit_file).read()
lefs = kit_setting(kit_text, "tech_lef") + kit_setting(kit_text, "cell_lef") + kit_setting(kit_text, "macro_lefs")
layouts = kit_setting(kit_text, "cell_gds") + kit_setting(kit_text, "macro_gds")

# CELLS AND WIRES FROM THE DEF
# Cells come in empty and take their layout from the GDS files below, so
# nothing of the LEF abstracts reaches the stream.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = kit_setting(kit_text, "layer_map")[0]
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_regions = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
for path in layouts:
    layout.read(path)

used = list(top.each_child_cell())
empty = [layout.cell(index).name for index in used
         if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0]
if empty:
    fail(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"gds.py: {top.name} with {len(used)} cells written to {gds_file}")
