# Streams the final DEF to GDS with the kit's cell layouts (klayout -zz -rd name=value ... -r merge_gds.py)
#
# Inputs (-rd): def_file, gds_file (output), lyt (the platform's technology with its layer map), lefs and cell_gds
# (space-separated lists), black_boxes (macros that have no layout and stay empty).

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
# The LEF paths of the technology count from the DEF's folder, so they are given in full here.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

# Cell layouts
library = pya.Layout()
for path in cell_gds.split():
    library.read(path)
if library.dbu != layout.dbu:
    raise RuntimeError(f"merge_gds: the cell layouts use {library.dbu} um, the DEF {layout.dbu} um")

# Every LEF macro takes its layout from the kit's GDS. The via cells that the DEF reader makes stay as they are.
macros = set()
for path in lefs.split():
    with open(path) as handle:
        macros.update(line.split()[1] for line in handle if line.startswith("MACRO "))
allowed = set(black_boxes.split())
missing = []
for cell in layout.each_cell():
    if cell.name not in macros:
        continue
    source = library.cell(cell.name)
    if source is None:
        if cell.name not in allowed:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    raise RuntimeError("merge_gds: no layout for " + " ".join(sorted(missing)))

layout.write(gds_file)
print(f"merge_gds: {gds_file} with {layout.cells()} cells, black boxes: {' '.join(sorted(allowed))}")
