# Hand-off test top streamed with the kit's cells and the block's GDS, for duplicate and missing cells
# Run: $PYTHON_EXE scripts/handoff_gds.py <top DEF> <block LEF> <block GDS> <empty cell list> <merged GDS>

import glob
import os
import sys

import klayout.db as db

definition, block_lef, block_gds, empty_list, merged = sys.argv[1:6]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
top_name = "handoff_top"
block_name = "minyar_ce"

for path in (definition, block_lef, block_gds, empty_list):
    if not os.path.isfile(path):
        sys.exit(f"gds: {path} is missing")
kit_gds = sorted(glob.glob(os.path.join(platform, "gds/asap7sc7p5t_28_*_220121a.gds")))
lefs = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
lefs.append(block_lef)
if len(kit_gds) == 0 or not all(os.path.isfile(path) for path in lefs):
    sys.exit("gds: a kit GDS or LEF is missing")

with open(empty_list) as handle:
    allowed_empty = {line.strip() for line in handle if line.strip()}

# top from its DEF, every cell but the top and its vias emptied as the flow's merge does
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(definition, options)
if not layout.has_cell(top_name) or not layout.has_cell(block_name):
    sys.exit(f"gds: the DEF gives no {top_name} or no {block_name}")
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()


# Shapes and labels of a cell and its children, by GDS layer and datatype. LayoutDiff matches layers
# by their index in each layout, so two layouts read from different files never compare equal.
def content(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.begin_shapes_rec(index))
        region.merge()
        labels = []
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            if shapes.shape().is_text():
                labels.append((shapes.shape().text_string, str(shapes.trans() * shapes.shape().text_pos)))
            shapes.next()
        if not region.is_empty() or labels:
            found[(info.layer, info.datatype)] = (region, sorted(labels))
    return found


def same_content(layout_a, cell_a, layout_b, cell_b):
    first = content(layout_a, cell_a)
    second = content(layout_b, cell_b)
    if first.keys() != second.keys():
        return False
    return all((first[key][0] ^ second[key][0]).is_empty() and first[key][1] == second[key][1] for key in first)


# A name that the layout already holds with content may come again only with the same content. The
# old copy is then emptied, so that the merge does not stack two copies of its shapes.
duplicates = []
shared = []
for path in [block_gds] + kit_gds:
    incoming = db.Layout()
    incoming.read(path)
    if path == block_gds:
        tops = [cell.name for cell in incoming.top_cells()]
        if tops != [block_name]:
            sys.exit(f"gds: {path} has top cells {tops}, expected {block_name}")
        if incoming.has_cell(top_name):
            duplicates.append(f"{top_name} (the top's own name)")
    for cell in incoming.each_cell():
        if not layout.has_cell(cell.name):
            continue
        existing = layout.cell(cell.name)
        if existing.is_empty() or cell.name == top_name:
            continue
        if same_content(layout, existing, incoming, cell):
            shared.append(cell.name)
            existing.clear()
        else:
            duplicates.append(f"{cell.name} ({os.path.basename(path)})")
    layout.read(path)

# the top alone, its empty cells, and cells that nothing places
result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
missing = [name for name in empty if name not in allowed_empty]
orphans = sorted(cell.name for cell in result.each_cell() if cell.name != top_name and cell.parent_cells() == 0)
result.write(merged)

print(f"figure cells {result.cells()} shared {len(set(shared))}")
print(f"figure duplicates {len(duplicates)} {' '.join(duplicates[:5])}")
print(f"figure empty {len(empty)} {' '.join(empty)}")
print(f"figure missing {len(missing)} {' '.join(missing[:5])}")
print(f"figure orphans {len(orphans)} {' '.join(orphans[:5])}")
print("figure done")
