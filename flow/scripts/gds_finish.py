import math
import time

import pya

# -rd fill=0 adds the seal ring alone
with_fill = globals().get("fill", "1") != "0"
# -rd keepout=FILE lists the critical wires that the metal fill keeps further from
keepout_file = globals().get("keepout", "")
started = time.time()


def report(step):
    print(f"gds_finish: {step} ({time.time() - started:.0f} s)", flush=True)


layout = pya.Layout()
layout.read(input_gds)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def shapes(number, datatype, box, depth=None):
    iterator = top.begin_shapes_rec_touching(layer(number, datatype), box)
    if depth is not None:
        iterator.min_depth = iterator.max_depth = depth
    return pya.Region(iterator)


# die from the flow's DIEAREA boundary
boundary = pya.Region(top.shapes(layer(189, 4)))
die = boundary.bbox() if not boundary.is_empty() else top.bbox()
report(f"read {top.name}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")

# seal ring
# The kit's PCell takes the size inside its EdgeSeal.boundary margin, so that
# the boundary ends exactly on the die edge.
library = pya.Library.library_by_name("SG13_dev")
sealring = library.layout().pcell_declaration("sealring")
margin = float(sealring.params_as_hash(sealring.get_parameters())["edgeBox"].default.rstrip("u"))
sealring_cell = layout.add_pcell_variant(library, sealring.id(), {
    "l": f"{die.width() * dbu - 2 * margin}u",
    "w": f"{die.height() * dbu - 2 * margin}u",
})
top.insert(pya.CellInstArray(sealring_cell, pya.Trans(die.p1)))
report("seal ring added")

# fill area
# Fill stays 5 um inside the seal ring's inner edge.
fill_area = shapes(39, 0, die).merged().holes().sized(um(-5.0))

# macros and pads
# Standard cells are one row (3.78 um) high. Anything taller is a macro, a pad
# or a bond pad, and no fill goes into it on the layers that it draws on.
blocks = []
for cell in layout.each_cell():
    outline = cell.bbox(layer(189, 4))
    if not outline.empty() and outline.height() > um(3.78):
        blocks += [(cell, parent.child_inst().bbox()) for parent in cell.each_parent_inst() if parent.parent_cell_index() == top.cell_index()]
report(f"{len(blocks)} macros and pads")


def block_outlines(number):
    return pya.Region([outline for cell, outline in blocks if not cell.bbox(layer(number, 0)).empty()])


# Fill runs in tiles of 200 um, which keeps each boolean small. Squares are
# placed on a grid of their own in each free polygon, so that they also fit
# the narrow gaps between cells and wires. That grid follows the polygon's
# own edges, so the polygons are snapped to the 5 nm manufacturing grid first.
def tiles():
    step = um(200.0)
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            yield pya.Box(x, y, x + step, y + step)


def fill(cell, tile, region, pitch):
    footprint = pya.Box(0, 0, um(pitch), um(pitch))
    free = (region & pya.Region(tile)).snapped(um(0.005), um(0.005))
    top.fill_region(free, cell.cell_index(), footprint, None, None, pya.Vector(), None, pya.Box())


def count(cell):
    return sum(parent.inst().size() for parent in cell.each_parent_inst())


def square(cell, number, datatype, pitch, size):
    edge = (pitch - size) / 2
    cell.shapes(layer(number, datatype)).insert(pya.Box(um(edge), um(edge), um(edge + size), um(edge + size)))


# activ and gatpoly
# Each unit is an Activ:filler square under a GatPoly:filler square that
# encloses it by 0.2 um (GFil.j asks 0.18). The units keep out of every cell,
# since no device layer may lie over a cell, so only the device shapes near
# the gaps between cells are read. Cont lies inside Activ or GatPoly, whose
# keep-out covers it.
front_end_distances = [
    (1, 0, 1.1), (5, 0, 1.1), (7, 21, 1.1), (14, 0, 1.1), (28, 0, 1.1), (31, 0, 1.1),
    (32, 0, 1.1), (26, 0, 1.1), (46, 21, 1.5), (41, 0, 11.2), (1, 23, 0.0), (5, 23, 0.0),
]
if with_fill:
    pitch = 5.7
    cell = layout.create_cell("stereo_chip_fill_activ")
    for tile in tiles():
        window = tile.enlarged(um(12.0))
        gaps = (fill_area & pya.Region(tile)) - shapes(189, 4, window, depth=1).sized(um(1.0))
        if gaps.is_empty():
            continue
        near = gaps.sized(um(12.0))
        keepout = pya.Region()
        for number, datatype, distance in front_end_distances:
            keepout += shapes(number, datatype, window).interacting(near).sized(um(distance))
        fill(cell, tile, gaps - keepout, pitch)
    square(cell, 5, 22, pitch, 4.8)
    square(cell, 1, 22, pitch, 4.4)
    report(f"Activ and GatPoly: {count(cell)} units")

# metals
# Each 200 um tile is filled towards the layer's target on its own, since one
# square size for the whole die left the routed middle of the core under the
# kit's 25% minimum in 800 um windows. Passes run from the coarse pitch to the
# fine one on what the last one left free: squares sized to what the tile
# lacks, bars along the layer's routing direction, then squares down to the
# kit's 1 um minimum fill width. Shapes keep 0.23 um inside their pitch and
# the free room keeps 0.21 um from wires, so on Metal2 to Metal5 fill stands
# 0.46 um apart and 0.44 um from wires (MFil.b and MFil.c ask 0.42). Metal1
# keeps to the band of about 2.3 um between the rails, and the top metals
# keep 3.5 um from wires (TM1Fil.c asks 3.0).
across = [(5.0, 5.0, 4.54, 4.54), (5.0, 2.0, 4.54, 1.54), (5.0, 1.46, 4.54, 1.0), (2.0, 2.0, 1.54, 1.54), (1.46, 1.46, 1.0, 1.0)]
upright = [(5.0, 5.0, 4.54, 4.54), (2.0, 5.0, 1.54, 4.54), (1.46, 5.0, 1.0, 4.54), (2.0, 2.0, 1.54, 1.54), (1.46, 1.46, 1.0, 1.0)]
metals = [
    ("metal1", 8, 0.5, 0.45, 1.0, [(2.0, 2.0, 1.5, 1.5)]),
    ("metal2", 10, 0.21, 0.45, 1.0, upright),
    ("metal3", 30, 0.21, 0.45, 1.0, across),
    ("metal4", 50, 0.21, 0.45, 1.0, upright),
    ("metal5", 67, 0.21, 0.45, 1.0, across),
    ("topmetal1", 126, 3.5, 0.40, 5.0, [(13.0, 13.0, 9.5, 9.5)]),
    ("topmetal2", 134, 3.5, 0.40, 5.0, [(13.0, 13.0, 9.5, 9.5)]),
]
# critical wires
# Fill at the normal spacing added 11% to the wire capacitance in run
# repeat-1, so it keeps 1 um from clock and timing-critical wires on their
# own layer. Keeping 2 um, and 1 um on the layers above and below, left Metal2
# to Metal4 under the density rules in run release-1.0.1, so only the nets of
# the few paths closest to their limit keep the fill off the layers above and
# below as well. A window whose estimate falls under 26% is filled again
# without the data wires' keep-out.
keepout_distances = {"clock": (1.0, 0.0), "critical": (1.0, 1.0), "data": (1.0, 0.0)}
critical = {}
if keepout_file:
    boxes = {}
    with open(keepout_file) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.split()
            if (len(fields) != 6 or fields[0] not in keepout_distances
                    or not all(field.lstrip("-").isdigit() for field in fields[1:])):
                raise SystemExit(f"gds_finish: {keepout_file}:{line_number}: cannot read {line.strip()!r}")
            number, left, bottom, right, top_edge = (int(field) for field in fields[1:])
            boxes.setdefault((fields[0], number), []).append(pya.Box(left, bottom, right, top_edge))
    if not boxes:
        raise SystemExit(f"gds_finish: {keepout_file} lists no wire")
    critical = {key: pya.Region(items).merged() for key, items in boxes.items()}
    for kind in keepout_distances:
        shape_count = sum(len(items) for key, items in boxes.items() if key[0] == kind)
        report(f"keep-out: {shape_count} {kind} wire shapes")
metal_order = [8, 10, 30, 50, 67, 126, 134]


def critical_keepout(number, window, kinds):
    region = pya.Region()
    index = metal_order.index(number)
    below = metal_order[index - 1] if index > 0 else None
    above = metal_order[index + 1] if index + 1 < len(metal_order) else None
    for kind in kinds:
        same, adjacent = keepout_distances[kind]
        for other, distance in ((number, same), (below, adjacent), (above, adjacent)):
            if distance > 0 and (kind, other) in critical:
                region += (critical[(kind, other)] & pya.Region(window)).sized(um(distance))
    return region


def fill_tile(name, number, distance, smallest, passes, tile, kinds, wanted, shapes_by_size):
    window = tile.enlarged(um(distance + 1.0))
    existing = shapes(number, 0, window)
    keepout = (existing + shapes(number, 2, window)).sized(um(distance))
    keepout += shapes(number, 23, window) + shapes(160, 0, window) + block_outlines(number) + critical_keepout(number, tile.enlarged(um(3.0)), kinds)
    free = ((fill_area - keepout) & pya.Region(tile)).snapped(um(0.005), um(0.005))
    filled = 0
    arrays = []
    for step, (pitch_x, pitch_y, width, height) in enumerate(passes):
        if wanted <= 0 or free.is_empty():
            break
        # polygons that a pass cannot fill at all go on to the next pass too
        footprint = pya.Box(0, 0, um(pitch_x), um(pitch_y))
        left = pya.Region()
        untouched = pya.Region()
        staging.fill_region(free, placeholder.cell_index(), footprint, None, left, pya.Vector(), untouched, pya.Box())
        free = left + untouched
        placed = sum(instance.size() for instance in staging.each_inst())
        if placed == 0:
            continue

        # squares of the first pass on a 0.1 um step, which keeps the fill cells few
        if step == 0 and placed * width * height > wanted:
            width = height = max(smallest, math.floor(math.sqrt(wanted / placed) * 10) / 10)
        key = (pitch_x, pitch_y, width, height)
        if key not in shapes_by_size:
            cell = layout.create_cell(f"stereo_chip_fill_{name}_" + "_".join(str(round(value * 1000)) for value in key))
            left_edge = (pitch_x - width) / 2
            bottom_edge = (pitch_y - height) / 2
            cell.shapes(layer(number, 22)).insert(pya.Box(um(left_edge), um(bottom_edge), um(left_edge + width), um(bottom_edge + height)))
            shapes_by_size[key] = cell
        for instance in staging.each_inst():
            array = instance.cell_inst
            array.cell_index = shapes_by_size[key].cell_index()
            arrays.append(array)
        staging.clear_insts()
        wanted -= placed * width * height
        filled += placed * width * height
    return filled, arrays


# density windows
# The kit's deck steps 800 um windows by 400 um from the die's lower left
# corner and adds a last row and column that end on the die's edges. A
# window's density is estimated from its tiles, each taken as uniform.
def window_starts(low, high, size, step):
    starts = list(range(low, max(high - size, low) + 1, step))
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


density_windows = [pya.Box(x, y, x + um(800.0), y + um(800.0)) & die
                   for x in window_starts(die.left, die.right, um(800.0), um(400.0))
                   for y in window_starts(die.bottom, die.top, um(800.0), um(400.0))]
window_target = 0.26


def window_density(window, tile_list, metal_by_tile):
    total = 0.0
    for tile, metal in zip(tile_list, metal_by_tile):
        overlap = tile & window
        if not overlap.empty():
            total += metal * overlap.area() / (tile & die).area()
    return total / (window.area() * dbu * dbu)


staging = layout.create_cell("stereo_chip_fill_staging")
placeholder = layout.create_cell("stereo_chip_fill_placeholder")
die_area = die.area() * dbu * dbu
for name, number, distance, target, smallest, passes in metals if with_fill else []:
    shapes_by_size = {}
    tile_list = list(tiles())
    existing_by_tile = []
    filled_by_tile = []
    arrays_by_tile = []
    for tile in tile_list:
        inside = (shapes(number, 0, tile.enlarged(um(distance + 1.0))) & pya.Region(tile)).merged().area() * dbu * dbu
        wanted = target * (tile & die).area() * dbu * dbu - inside
        filled, arrays = fill_tile(name, number, distance, smallest, passes, tile, keepout_distances, wanted, shapes_by_size)
        existing_by_tile.append(inside)
        filled_by_tile.append(filled)
        arrays_by_tile.append(arrays)

    # refill around short windows
    metal_by_tile = [existing + filled for existing, filled in zip(existing_by_tile, filled_by_tile)]
    densities = [window_density(window, tile_list, metal_by_tile) for window in density_windows]
    lowest = min(densities)
    short = [window for window, density in zip(density_windows, densities) if density < window_target]
    relaxed = [index for index, tile in enumerate(tile_list) if any((tile & window).area() > 0 for window in short)]
    for index in relaxed:
        tile = tile_list[index]
        wanted = target * (tile & die).area() * dbu * dbu - existing_by_tile[index]
        filled_by_tile[index], arrays_by_tile[index] = fill_tile(
            name, number, distance, smallest, passes, tile, ["clock", "critical"], wanted, shapes_by_size)
        metal_by_tile[index] = existing_by_tile[index] + filled_by_tile[index]
    refilled = min(window_density(window, tile_list, metal_by_tile) for window in density_windows)
    for arrays in arrays_by_tile:
        for array in arrays:
            top.insert(array)

    existing_area = sum(existing_by_tile)
    final = existing_area + sum(filled_by_tile)
    placed = sum(count(cell) for cell in shapes_by_size.values())
    report(f"{name}: {placed} shapes in {len(shapes_by_size)} sizes, {100 * existing_area / die_area:.1f}% to {100 * final / die_area:.1f}%, "
           f"lowest window {100 * lowest:.1f}%, {len(short)} windows under {100 * window_target:.0f}% refilled in {len(relaxed)} tiles to {100 * refilled:.1f}%")

staging.delete()
placeholder.delete()

# no write time in the library and cell headers, so that a rebuild gives the same file
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output_gds, options)
report(f"wrote {output_gds}")
