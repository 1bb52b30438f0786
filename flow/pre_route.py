# Steps between placement and routing
#
# nextpnr-ecp5 runs this before routing. The static placer of nextpnr 0.11
# can leave a region-held cell a tile or two outside its region, where its
# loads pull it. Each such cell is moved to the nearest free site of its
# type inside its region that keeps its tile legal, and then the placement
# is written out.

import os
import sys

sys.path.insert(0, "flow")
from shell_regions import FABRIC, inside, region_of  # noqa: E402

# Read the cells that the floorplan left free
free = set()
free_path = os.environ.get("SHELL_GLUE_OUT")
if free_path and os.path.exists(free_path):
    with open(free_path) as handle:
        free = {line.strip() for line in handle if line.strip()}

# Find the held cells outside their region
strays = []
for name, cell in ctx.cells:
    if cell.type not in FABRIC or cell.bel is None or name in free or "$" in name:
        continue
    region = region_of(name)
    if region is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    if not inside(region, location.x, location.y):
        strays.append((name, region))

# Move each to the nearest legal free site inside its region
sites = {}
if strays:
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in FABRIC:
            sites.setdefault(kind, []).append(bel)
moved = 0
for name, region in strays:
    cell = ctx.cells[name]
    old = cell.bel
    strength = cell.belStrength
    here = ctx.getBelLocation(old)
    candidates = []
    for bel in sites.get(cell.type, []):
        location = ctx.getBelLocation(bel)
        if inside(region, location.x, location.y):
            candidates.append((abs(location.x - here.x) + abs(location.y - here.y), bel))
    candidates.sort(key=lambda pair: pair[0])
    for _, bel in candidates:
        if not ctx.checkBelAvail(bel):
            continue
        ctx.unbindBel(old)
        ctx.bindBel(bel, cell, strength)
        if ctx.isBelLocationValid(bel, False):
            moved += 1
            break
        ctx.unbindBel(bel)
        ctx.bindBel(old, cell, strength)
    else:
        print(f"pre_route: no legal site for {name} in the {region} region")
print(f"pre_route: {len(strays)} held cells outside their region after placement, {moved} moved inside")

exec(open("flow/dump_placement.py").read())
