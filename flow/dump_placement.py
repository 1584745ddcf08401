# nextpnr pre-route script: keep the placement for flow/placement_png.py
import json
import os

path = os.environ.get("SCL_PLACEMENT", "placement.json")
cells = {}
for name, cell in ctx.cells:
    if cell.bel is not None:
        location = ctx.getBelLocation(cell.bel)
        bel = f"X{location.x}/Y{location.y}/{location.z}"
        cells[name] = {"attributes": {"NEXTPNR_BEL": bel}}
with open(path, "w") as handle:
    json.dump({"modules": {"scl_top": {"cells": cells}}}, handle)
print(f"dump_placement: {len(cells)} cells written to {path}")
