import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(
    description="Layers whose shapes differ between two GDS files of one block, for the mask list of a metal-only change.")
parser.add_argument("reference")
parser.add_argument("changed")
parser.add_argument("--top", required=True)
parser.add_argument("--layer-names", help="a KLayout layer properties file that names the layers")
arguments = parser.parse_args()

names = {}
if arguments.layer_names:
    import re
    with open(arguments.layer_names) as properties:
        for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)</name>\s*<source>(\d+)/(\d+)@",
                                                properties.read()):
            names[(int(layer), int(datatype))] = name


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"gds_layers: FAIL: {path} could not be read ({error})")
    cell = layout.cell(arguments.top)
    if cell is None:
        sys.exit(f"gds_layers: FAIL: {path} has no cell {arguments.top}")
    return layout, cell


reference, reference_top = load(arguments.reference)
changed, changed_top = load(arguments.changed)

# PLACED CELLS
# A metal-only change keeps every cell and macro instance: same cell, place and
# orientation. The router's vias are instances of via cells, which belong to the wiring.
def is_via(layout, index):
    return layout.cell(index).name.startswith("VIA")


def placements(layout, top):
    return sorted(f"{layout.cell(instance.cell_index).name} {instance.trans}"
                  for instance in top.each_inst() if not is_via(layout, instance.cell_index))


reference_cells = placements(reference, reference_top)
changed_cells = placements(changed, changed_top)
if reference_cells != changed_cells:
    print(f"instances: {len(set(reference_cells) ^ set(changed_cells))} cell or macro placements differ")
else:
    print(f"instances: {len(reference_cells)} cell and macro placements equal")

# SHAPES BY LAYER
# The block's own shapes and those of its vias on each layer and datatype, flattened and
# compared as merged regions, so that the same wire drawn in other pieces does not count
# as a change. Cell and macro shapes are left out, since their placements are compared
# above.
def wiring(layout, top, index):
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA")])
    shapes.select_cells([top.cell_index()])
    return db.Region(shapes)


layers = {}
for layout, tag in ((reference, 0), (changed, 1)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), [None, None])[tag] = index

differ = []
for (layer, datatype), (reference_index, changed_index) in sorted(layers.items()):
    regions = []
    texts = []
    for layout, top, index in ((reference, reference_top, reference_index), (changed, changed_top, changed_index)):
        region = db.Region()
        labels = set()
        if index is not None:
            region = wiring(layout, top, index)
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.add(f"{shape.text.string} {shape.text.trans}")
        regions.append(region)
        texts.append(labels)
    difference = regions[0] ^ regions[1]
    area = difference.area() * reference.dbu * reference.dbu
    if not difference.is_empty() or texts[0] != texts[1]:
        differ.append((layer, datatype))
        print(f"layer {layer}/{datatype} {names.get((layer, datatype), '')}: differs, {area:.3f} um2 of shapes in one file only, "
              f"{len(texts[0] ^ texts[1])} labels")
    else:
        print(f"layer {layer}/{datatype} {names.get((layer, datatype), '')}: equal")
print("layers that differ: " + (", ".join(f"{layer}/{datatype} ({names.get((layer, datatype), 'unnamed')})"
                                         for layer, datatype in differ) or "none"))
if reference_cells != changed_cells:
    sys.exit("gds_layers: FAIL: the cell and macro placements differ, so this is no metal-only change")
