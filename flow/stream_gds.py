import re
import sys

import pya

# The kit's reader settings, with every view given by its full path, because the technology's own LEF
# paths count from the DEF's folder and a missing LEF drops the vias with a warning only.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(input_def, options)
top = layout.cell(design)
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
masters = {layout.cell(index).name for index in top.called_cells()} & macros

# every abstract takes the layout of the kit's cell of the same name
found = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    for name in sorted(masters - found):
        source = library.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        found.add(name)
missing = sorted(masters - found)
if missing:
    print(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(output_gds)
print(f"streamed {top.child_instances()} instances of {len(masters)} cells into {output_gds}")
