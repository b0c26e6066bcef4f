import csv
import os

# Run by nextpnr after routing, with ctx in scope.
with open(os.environ["PLACEMENT_CSV"], "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["cell", "type", "x", "y", "z"])
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        writer.writerow([name, cell.type, location.x, location.y, location.z])
