import sys

import pya

# inputs, given with -rd
source = globals().get("source")
output = globals().get("output")
threads = int(globals().get("threads", "4"))
if not source or not output:
    print("error: give -rd source=GDS and -rd output=GDS")
    sys.exit(1)

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu


def squares(text):
    return [tuple(float(number) for number in pair.split("/")) for pair in text.split()]


# layer: keep-out from its own shapes, then squares and their pitch from large to small, in um (side/pitch)
lower_squares = squares(globals().get("lower", "3.0/4.2 1.4/2.0 0.8/1.3"))
upper_squares = squares(globals().get("upper", "5.0/8.0 3.0/6.0"))
# Each free polygon aligns its own grid, and two grids can leave squares closer than the kit's filler space.
# With spaced=1, one square of each such pair is left out.
spaced = globals().get("spaced", "0") == "1"
filler_space = {1: 0.42, 8: 0.42, 10: 0.42, 30: 0.42, 50: 0.42, 67: 0.42, 126: 3.0, 134: 3.0}
metals = {
    "Metal1": (8, 0.42, lower_squares),
    "Metal2": (10, 0.42, lower_squares),
    "Metal3": (30, 0.42, lower_squares),
    "Metal4": (50, 0.42, lower_squares),
    "Metal5": (67, 0.42, lower_squares),
    # the sizing cuts corners, so the top metals keep 0.5 um more than their 3 um filler space
    "TopMetal1": (126, 3.5, upper_squares),
    "TopMetal2": (134, 3.5, upper_squares),
}
activ = (1, [(3.4, 5.0), (1.2, 2.4)])
# Activ fill keeps off every cell, since no device layer may lie over one, and off the seal ring
activ_keep_out = 1.5
device_layers = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (46, 21)]
tile_size = 400.0
filler_datatype = 22
nofill_datatype = 23
trans_layer = (26, 0)
no_metal_fill_layer = (160, 0)


def layer_region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


def um(value):
    return int(round(value / dbu))


def free_area(name, inputs, script, border):
    processor = pya.TilingProcessor()
    for input_name, value in inputs.items():
        if isinstance(value, pya.Region):
            processor.input(input_name, value)
        else:
            processor.input(input_name, layout, top.cell_index(), value)
    processor.dbu = dbu
    processor.tile_size(tile_size, tile_size)
    processor.tile_border(border, border)
    processor.threads = threads
    free = pya.Region()
    processor.output("free", free)
    processor.queue(script)
    processor.execute(f"free area of {name}")
    return free


def fill_cell(name, layer, side):
    cell = layout.create_cell(name)
    box = pya.Box(0, 0, um(side), um(side))
    cell.shapes(layout.layer(layer, filler_datatype)).insert(box)
    return cell, box


# squares go into a holder cell, which then goes flat into the top cell;
# each free polygon aligns its own grid, so that narrow bands between rails get a row
holder = layout.create_cell("fill_holder")


def place(name, layer, free, squares):
    before = holder.child_instances()
    for size, (side, pitch) in enumerate(squares):
        cell, box = fill_cell(f"fill_{name}_{size}", layer, side)
        gap = um(pitch - side)
        rest = pya.Region()
        holder.fill_region(free, cell.cell_index(), box, pya.Vector(um(pitch), 0), pya.Vector(0, um(pitch)),
                           None, rest, pya.Vector(gap, gap), None)
        free = rest
    print(f"fill {name}: {holder.child_instances() - before} arrays")


# fill stays inside the seal ring
seal = layer_region(39, 0)
if seal.is_empty():
    print("error: no seal ring (EdgeSeal 39/0) in the layout")
    sys.exit(1)
inside = seal.holes().merged()
if inside.is_empty():
    print("error: the seal ring encloses nothing")
    sys.exit(1)
blocked = (layer_region(*trans_layer).sized(um(1.0)) + layer_region(*no_metal_fill_layer)).merged()

# metals
for name, (layer, space, squares) in metals.items():
    inputs = {
        "drawn": layout.layer(layer, 0),
        "pins": layout.layer(layer, 2),
        "nofill": layout.layer(layer, nofill_datatype),
        "inside": inside,
        "blocked": blocked,
    }
    script = (f"var keep = (drawn + pins).sized({um(space)}) + nofill + blocked;"
              "_output(free, (inside & _tile) - keep)")
    place(name, layer, free_area(name, inputs, script, space), squares)

# Activ, off the cells and off the device layers of the top cell itself
outlines = pya.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())
outlines.merge()
devices = pya.Region()
for layer, datatype in device_layers:
    devices.insert(pya.Region(top.shapes(layout.layer(layer, datatype))))
layer, squares = activ
keep = (outlines + devices).sized(um(activ_keep_out)) + layer_region(layer, nofill_datatype) + blocked
inputs = {"inside": inside, "keep": keep.merged()}
place("Activ", layer, free_area("Activ", inputs, "_output(free, (inside & _tile) - keep)", 0.0), squares)

# Each free polygon aligns its own grid, so a square can start off the 5 nm drawing grid. Every square shrinks
# inward to the grid, which keeps its keep-out and spacing.
holder.flatten(True)
grid = um(0.005)
total = 0
left_out = 0
for index in layout.layer_indexes():
    boxes = []
    for shape in holder.shapes(index).each():
        box = shape.bbox()
        left = -(-box.left // grid) * grid
        bottom = -(-box.bottom // grid) * grid
        right = box.right // grid * grid
        top_edge = box.top // grid * grid
        boxes.append(pya.Box(left, bottom, right, top_edge))
    info = layout.get_info(index)
    if spaced and boxes:
        placed = pya.Region()
        for box in boxes:
            placed.insert(box)
        close = placed.space_check(um(filler_space[info.layer])).second_edges()
        dropped = set(str(polygon.bbox()) for polygon in placed.interacting(close).each())
        boxes = [box for box in boxes if str(box) not in dropped]
        left_out += len(dropped)
    for box in boxes:
        top.shapes(index).insert(box)
    total += len(boxes)
layout.delete_cell(holder.cell_index())
if spaced:
    print(f"fill: {left_out} squares left out for their space to another")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
print(f"fill: {total} squares, wrote {output}")
