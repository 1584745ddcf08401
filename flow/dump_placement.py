# nextpnr pre-route script: keep the placement and the cells placed far from their neighbours
import json
import os


def each(vector):
    # nextpnr's port lists give an iterator with __next__ only
    iterator = iter(vector)
    while True:
        try:
            yield iterator.__next__()
        except StopIteration:
            return


path = os.environ.get("SCL_PLACEMENT", "placement.json")
cells = {}
places = {}
for name, cell in ctx.cells:
    if cell.bel is not None:
        location = ctx.getBelLocation(cell.bel)
        bel = f"X{location.x}/Y{location.y}/{location.z}"
        cells[name] = {"attributes": {"NEXTPNR_BEL": bel}}
        places[name] = (location.x, location.y)
with open(path, "w") as handle:
    json.dump({"modules": {"scl_top": {"cells": cells}}}, handle)
print(f"dump_placement: {len(cells)} cells written to {path}")

# Stranded cells
# A cell counts as stranded when it lies at least STRAND_TILES from the median
# of the cells that share its small nets. Clock, reset and enable trees are
# left out by the fanout limit, and block RAM, multiplier and I/O sites are
# reported only as neighbours because their sites are few and fixed.
STRAND_TILES = 12
FANOUT_LIMIT = 16
FIXED = ("DP16KD", "MULT18X18D", "ALU54B", "TRELLIS_IO", "EHXPLLL", "DCCA", "IOLOGIC", "SIOLOGIC")

neighbours = {}
for net_name, net in ctx.nets:
    pins = []
    if net.driver.cell is not None:
        pins.append(net.driver.cell.name)
    for user in each(net.users):
        pins.append(user.cell.name)
        if len(pins) > FANOUT_LIMIT + 1:
            break
    if len(pins) < 2 or len(pins) > FANOUT_LIMIT + 1:
        continue
    for pin in pins:
        neighbours.setdefault(pin, set()).update(pins)


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


stranded = []
for name, cell in ctx.cells:
    if name not in places or str(cell.type) in FIXED:
        continue
    others = [places[other] for other in neighbours.get(name, ()) if other != name and other in places]
    if len(others) < 2:
        continue
    centre = (median(x for x, _ in others), median(y for _, y in others))
    distance = abs(places[name][0] - centre[0]) + abs(places[name][1] - centre[1])
    if distance >= STRAND_TILES:
        stranded.append({"cell": name, "type": str(cell.type), "at": places[name],
                         "neighbours": centre, "distance": distance, "count": len(others)})

stranded.sort(key=lambda entry: -entry["distance"])
strand_path = os.path.join(os.path.dirname(path) or ".", "stranded.json")
with open(strand_path, "w") as handle:
    json.dump({"limit": STRAND_TILES, "cells": len(places), "stranded": stranded}, handle, indent=0)
print(f"dump_placement: {len(stranded)} cells at least {STRAND_TILES} tiles from their neighbours, "
      f"written to {strand_path}")
