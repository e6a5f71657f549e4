# Seal ring and fill

import sys
import time

import pya

start = time.time()


def say(text):
    print(f"[fill {time.time() - start:6.1f} s] {text}", flush=True)


for name in ("input", "seal", "output", "afe_lef"):
    if name not in globals():
        print(f"Missing -rd {name}=FILE")
        sys.exit(1)

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def shapes(number, datatype=0):
    return pya.Region(top.begin_shapes_rec(layer(number, datatype)))


# Place the seal ring
# The ring's cell joins the top cell at the die origin, so every fill shape
# and the ring stay in the design's own top cell.
seal_layout = pya.Layout()
seal_layout.read(seal)
seal_top = seal_layout.top_cell()
seal_cell = layout.create_cell(seal_top.name)
seal_cell.copy_tree(seal_top)
top.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans()))
edge_seal = pya.Region(seal_cell.begin_shapes_rec(layer(39, 0))).merged()
if edge_seal.is_empty():
    print("The seal ring has no EdgeSeal shapes")
    sys.exit(1)
inside = edge_seal.holes()
say(f"Seal ring {seal_top.name}, inner area {inside.area() * dbu * dbu / 1e6:.3f} mm2")

# Read the AFE outline
# The AFE has no layout here, so its outline comes from its LEF.
afe_size = None
with open(afe_lef) as lef:
    for line in lef:
        words = line.split()
        if len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            afe_size = (float(words[1]), float(words[3].rstrip(";")))
            break
if afe_size is None:
    print(f"No SIZE in {afe_lef}")
    sys.exit(1)

# Sort the instances
# Standard cells are kept out of the front-end fill by their outlines, which
# is far faster than sizing every transistor of 50,000 cells. Pads and the
# AFEs are kept out of every fill. The SRAMs use Metal1 to Metal4 only, so
# they are kept out of the fill up to Metal4.
cells = pya.Region()
blocks = pya.Region()
srams = pya.Region()
afes = 0
block_names = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
for instance in top.each_inst():
    name = instance.cell.name
    if instance.cell_index == seal_cell.cell_index() or name.startswith("VIA"):
        continue
    if name == "afe_line":
        blocks.insert(instance.trans * pya.Box(0, 0, um(afe_size[0]), um(afe_size[1])))
        afes += 1
    elif name.startswith("RM_IHPSG13_"):
        srams.insert(instance.bbox())
    elif name.startswith(block_names):
        blocks.insert(instance.bbox())
    else:
        cells.insert(instance.bbox())
cells.merge()
blocks.merge()
srams.merge()
if afes != 2:
    print(f"Found {afes} AFE instances, expected 2")
    sys.exit(1)
say(f"{cells.count()} merged cell outlines, {blocks.count()} pad and AFE outlines, {srams.count()} SRAM outlines")

# Keep off the ring and the die edge
# Metal1 to Metal4 fill may come to 1 um of a pad, AFE or SRAM outline, the
# fill rules' distance to transistors. Their own metal is kept at the fill
# distance like any other wiring.
allowed_upper = inside - blocks.sized(um(2.0))
allowed = allowed_upper - srams.sized(um(2.0))
allowed_metal = inside - blocks.sized(um(1.0)) - srams.sized(um(1.0))


def fill(region, number, sizes, space_x, space_y, name):
    remaining = region
    for index, (width, height) in enumerate(sizes):
        cell = layout.create_cell(f"{name}_{index}")
        cell.shapes(layer(number, 22)).insert(pya.Box(0, 0, um(width), um(height)))
        box = pya.Box(0, 0, um(width + space_x), um(height + space_y))
        left = pya.Region()
        top.fill_region(remaining, cell.cell_index(), box, None, left, pya.Vector(um(space_x), um(space_y)), None)
        remaining = left


# Density over the whole die, as the global density rules take it
def density(number):
    area = (shapes(number, 0) + shapes(number, 22)).merged().area()
    return 100.0 * area / top.bbox().area()


# Front-end fill
# Each GatPoly square covers an Activ square with the 0.18 um end cap that
# the rules ask of GatPoly fill over Activ fill. The keep-out of 1.3 um from
# the cells leaves the GatPoly squares 1.1 um from them.
front_keepout = cells.sized(um(1.3)) + edge_seal.sized(um(1.3))
front = (allowed - front_keepout).merged()
fill(front, 1, [(3.4, 3.4)], 1.6, 1.6, "fill_activ")
say(f"Activ density {density(1):.1f}%")
gatpoly_cell = layout.create_cell("fill_gatpoly")
gatpoly_cell.shapes(layer(5, 22)).insert(shapes(1, 22).merged().sized(um(0.18)))
top.insert(pya.CellInstArray(gatpoly_cell.cell_index(), pya.Trans()))
say(f"GatPoly density {density(5):.1f}%")

# Metal fill
# Every 800 um window needs 25% and the die 35%, with nothing in the AFE
# outlines and nothing up to Metal4 in the SRAMs. Metal1 and Metal2 hold the
# least wiring of their own, so their fill comes as close as the rules allow
# (0.42 um), to the wiring and to each other. The windows that hold an AFE
# outline, which has no metal in this layout, had 24.1% of Metal1 and 24.4% of
# Metal2 with squares 0.6 um apart (route_10), and 26.7% and 26.0% with squares
# 0.42 um apart on the same layout. Above, squares 1 um apart keep 1 um from the
# wiring. Fill squares are at most 5 um wide.
for number, name, distance, space, area in ((8, "metal1", 0.42, 0.42, allowed_metal), (10, "metal2", 0.42, 0.42, allowed_metal),
                                            (30, "metal3", 0.6, 0.6, allowed_metal), (50, "metal4", 1.0, 1.0, allowed_metal),
                                            (67, "metal5", 1.0, 1.0, allowed_upper)):
    keepout = (shapes(number, 0) + shapes(number, 2)).sized(um(distance))
    region = (area - keepout - edge_seal.sized(um(distance))).merged()
    fill(region, number, [(5.0, 5.0), (3.0, 3.0), (2.0, 2.0), (1.0, 1.0)], space, space, f"fill_{name}")
    say(f"{name} density {density(number):.1f}%")

for number, name in ((126, "topmetal1"), (134, "topmetal2")):
    keepout = (shapes(number, 0) + shapes(number, 2)).sized(um(3.0))
    region = (allowed_upper - keepout - edge_seal.sized(um(3.0))).merged()
    fill(region, number, [(5.0, 10.0)], 3.05, 3.05, f"fill_{name}")
    say(f"{name} density {density(number):.1f}%")

layout.write(output)
say(f"Wrote {output}")
