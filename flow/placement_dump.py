# ============================================================================
# placement_dump.py
# Placed cells written before routing starts
# ============================================================================
# Run by nextpnr-ecp5 with --pre-route. The file has the layout of a --write
# netlist reduced to cell locations, so placement_picture.py can read it
# while the router is still running.

import json
import os

cells = {}
for name, cell in ctx.cells:  # noqa: F821
    if cell.bel is not None:
        cells[str(name)] = {"type": str(cell.type), "attributes": {"NEXTPNR_BEL": str(cell.bel)}}

with open(os.environ.get("PLACEMENT_JSON", "placed.json"), "w") as handle:
    json.dump({"modules": {"trc_top": {"cells": cells}}}, handle)
