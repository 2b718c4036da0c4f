import sys

import pya

# inputs, given with -rd
design_def = globals()["def"]
top_name = globals()["top"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
layer_map = globals()["map"]
seal_ring = globals()["seal"]
output = globals()["output"]

# wires, vias and placements from the DEF
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(top_name)

# the cells' abstracts give way to their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    print(f"error: {len(empty)} cells have no layout, such as {' '.join(empty[:5])}")
    sys.exit(1)

# the pin shapes of the top's own pins also become drawn metal, so that the wires reach them
pin_layers = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    if not shapes.is_empty():
        top.shapes(drawn).insert(pya.Region(shapes).merged())
        pin_layers += 1
print(f"top pins copied to drawn metal on {pin_layers} layers")

# the seal ring's shapes go flat into the top cell
ring = pya.Layout()
ring.read(seal_ring)
ring_top = ring.top_cell()
ring_top.flatten(True)
for index in ring.layer_indexes():
    shapes = ring_top.shapes(index)
    if not shapes.is_empty():
        top.shapes(layout.layer(ring.get_info(index))).insert(shapes)
print(f"seal ring {ring_top.dbbox()}")

# only the top's tree is written
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(top)
orphans = [cell.name for cell in final.top_cells() if cell.name != top_name]
if orphans:
    print(f"error: cells outside the top: {' '.join(orphans[:5])}")
    sys.exit(1)
save = pya.SaveLayoutOptions()
save.write_context_info = False
final.write(output, save)
print(f"wrote {output}, {final.cells()} cells, die {final.top_cell().dbbox()}")
