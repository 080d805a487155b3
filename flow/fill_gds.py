import pya

# GDS layer, keep-out from drawn shapes (um), fill over the macros, then the passes of squares (size, pitch and
# grid offset in um), largest first. The last passes shift the grid by half a pitch to reach between dense wiring.
METAL_PASSES = [(3.0, 3.45, (0.0, 0.0)), (1.0, 1.45, (0.0, 0.0)), (1.0, 1.45, (0.725, 0.725)),
                (1.0, 1.45, (0.725, 0.0)), (1.0, 1.45, (0.0, 0.725))]
FILLS = {
    "Metal1": (8, 0.43, False, METAL_PASSES[1:]),
    "Metal2": (10, 0.43, False, METAL_PASSES),
    "Metal3": (30, 0.43, False, METAL_PASSES),
    "Metal4": (50, 0.43, False, METAL_PASSES),
    "Metal5": (67, 0.43, True, METAL_PASSES),
    "TopMetal1": (126, 3.2, True, [(5.0, 8.0, (0.0, 0.0))]),
    "TopMetal2": (134, 3.2, True, [(5.0, 8.0, (0.0, 0.0))]),
}
DRAWING = 0
FILL = 22
NO_FILL = 23
EDGE = 2.0
MACRO_MARGIN = 1.0
TILE = 200.0
# solid fill: the free area whole, at least 1 um wide and 0.42 um apart (the kit's filler width and space), cut
# into pieces by lines a little wider than the filler space on a 5 um grid
SOLID_PITCH = 5.0
SOLID_CUT = 0.45
SOLID_WIDTH = 1.0
SOLID_SPACE = 0.42
SOLID_MARGIN = 0.5
SOLID_ROUNDS = 6
# the kit's drawing grid
GRID = 0.005

layout = pya.Layout()
layout.read(input_gds)
top = layout.cell(design)
dbu = layout.dbu


def microns(value):
    return int(round(value / dbu))


# the macros are the instances with a child hierarchy of their own, the kit's SRAMs
macros = pya.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.child_cells() > 0 and cell.bbox().width() > microns(100.0):
        macros.insert(instance.bbox())
macros = macros.sized(microns(MACRO_MARGIN))
die = pya.Region(top.bbox()).sized(-microns(EDGE))

# TopMetal2 belongs to the chip. Its fill keeps out of a full-height corridor over each feed position, where
# the chip's straps come down to the supply pins, and sits in a cell of its own that the chip can remove.
frame = top.bbox()
corridors = pya.Region()
for index in range(int(feeds)):
    centre = frame.left + (2 * index + 1) * frame.width() // (2 * int(feeds))
    half = microns(float(corridor_width)) // 2
    corridors.insert(pya.Box(centre - half, frame.bottom, centre + half, frame.top))
chip_layers = {"TopMetal2"}


# Each tile is filled with the largest squares first, and what they leave, less the spacing, takes the next.
class Filler(pya.TileOutputReceiver):
    def __init__(self, patterns, target_cell):
        self.patterns = patterns
        self.target_cell = target_cell

    def put(self, ix, iy, tile, region, dbu, clip):
        for number, (cell, box, pitch, offset) in enumerate(self.patterns):
            spacing = pitch - box.width()
            # squares off the first grid keep their spacing from the next tile's squares as well
            if number > 0:
                region = region & pya.Region(tile).sized(-spacing)
            remaining = pya.Region()
            self.target_cell.fill_region(region, cell.cell_index(), box, pya.Vector(pitch, 0), pya.Vector(0, pitch),
                            offset, remaining, pya.Vector(spacing, spacing), None, box)
            region = remaining


# Layers named in solid_layers are filled whole instead of with squares, where squares leave the die short of
# its density. Their keep-out from drawn shapes is solid_keep_out, which may be wider than the squares' own:
# solid fill at 0.43 um runs beside the wires along their whole length and slows them.
def solid_fill(number, keep_out, allowed):
    def shapes(datatype):
        index = layout.find_layer(number, datatype)
        return pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region()

    half = microns(SOLID_WIDTH / 2.0)
    free = allowed - shapes(DRAWING).sized(microns(keep_out)) - shapes(NO_FILL).sized(microns(keep_out))
    free = free.sized(-half).sized(half)
    cuts = pya.Region()
    for x in range(frame.left, frame.right, microns(SOLID_PITCH)):
        cuts.insert(pya.Box(x, frame.bottom, x + microns(SOLID_CUT), frame.top))
    for y in range(frame.bottom, frame.top, microns(SOLID_PITCH)):
        cuts.insert(pya.Box(frame.left, y, frame.right, y + microns(SOLID_CUT)))
    pieces = (free - cuts).sized(-half).sized(half)
    # Steps in the free area's edges, pinches and parts regrown close to one another break the filler width and
    # space rules. What the rules mark is taken out with a margin, and the rest opened again, until nothing is
    # marked.
    for _ in range(SOLID_ROUNDS):
        marked = pieces.width_check(microns(SOLID_WIDTH)) + pieces.space_check(microns(SOLID_SPACE))
        if marked.is_empty():
            off_grid = pieces.grid_check(microns(GRID), microns(GRID))
            if not off_grid.is_empty():
                raise RuntimeError(f"solid fill of layer {number}: {off_grid.count()} vertices off the {GRID} um grid")
            return pieces
        # boxes around the marks, on the drawing grid, keep the pieces' edges upright, level and on the grid
        boxes = pya.Region([on_grid(pair.bbox().enlarged(microns(SOLID_MARGIN), microns(SOLID_MARGIN)))
                            for pair in marked.each()])
        pieces = (pieces - boxes).sized(-half).sized(half)
    raise RuntimeError(f"solid fill of layer {number}: width or space faults left after {SOLID_ROUNDS} rounds")


def on_grid(box):
    grid = microns(GRID)
    return pya.Box(box.left // grid * grid, box.bottom // grid * grid,
                   -(-box.right // grid) * grid, -(-box.top // grid) * grid)


solid = set(solid_layers.split())
# wider keep-outs of the square fill, as pairs of layer and distance in um
pairs = square_keep_out.split()
wider = {layer: float(value) for layer, value in zip(pairs[0::2], pairs[1::2])}
if len(pairs) % 2 or not set(wider) <= {"Metal2", "Metal3", "Metal4", "Metal5"}:
    raise RuntimeError(f"square fill keep-out '{square_keep_out}' is not pairs of a layer from Metal2 to Metal5 and a distance")
for name, (number, keep_out, over_macros, squares) in FILLS.items():
    if name in wider:
        if wider[name] < keep_out:
            raise RuntimeError(f"square fill keep-out {wider[name]} um is under the {keep_out} um of layer {name}")
        keep_out = wider[name]
    target = layout.layer(number, FILL)
    if name in solid:
        if float(solid_keep_out) < keep_out:
            raise RuntimeError(f"solid fill keep-out {solid_keep_out} um is under the {keep_out} um of layer {name}")
        pieces = solid_fill(number, float(solid_keep_out), die if over_macros else die - macros)
        top.shapes(target).insert(pieces)
        print(f"fill {name}: {pieces.count()} pieces, {100.0 * pieces.area() / top.bbox().area():.1f} % of the die")
        continue
    patterns = []
    for size, pitch, offset in squares:
        cell = layout.cell(f"{fill_prefix}_fill_{name}_{size:g}") or layout.create_cell(f"{fill_prefix}_fill_{name}_{size:g}")
        box = pya.Box(0, 0, microns(size), microns(size))
        if cell.shapes(target).is_empty():
            cell.shapes(target).insert(box)
        patterns.append((cell, box, microns(pitch), pya.Point(microns(offset[0]), microns(offset[1]))))

    processor = pya.TilingProcessor()
    processor.frame = top.bbox().to_dtype(dbu)
    processor.dbu = dbu
    processor.tile_size(TILE, TILE)
    processor.tile_border(keep_out, keep_out)
    processor.threads = int(threads)
    # the processor keeps no reference to its input regions, so they are held here until it is done
    allowed = die if over_macros else die - macros
    target_cell = top
    if name in chip_layers:
        allowed = allowed - corridors
        target_cell = layout.create_cell(f"{fill_prefix}_fill_{name}")
        top.insert(pya.CellInstArray(target_cell.cell_index(), pya.Trans()))
    empty = pya.Region()
    processor.input("allowed", allowed)
    for purpose, datatype in (("drawn", DRAWING), ("no_fill", NO_FILL)):
        index = layout.find_layer(number, datatype)
        if index is None:
            processor.input(purpose, empty)
        else:
            processor.input(purpose, layout, top.cell_index(), index)
    processor.var("keep_out", microns(keep_out))
    processor.output("area", Filler(patterns, target_cell))
    processor.queue("_output(area, (allowed & _tile) - drawn.sized(keep_out) - no_fill.sized(keep_out))")
    processor.execute(f"fill {name}")

    filled = pya.Region(top.begin_shapes_rec(target))
    percent = 100.0 * filled.area() / top.bbox().area()
    print(f"fill {name}: {filled.count()} squares, {percent:.1f} % of the die")

layout.write(output_gds)
