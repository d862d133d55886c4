import csv
import os

with open(os.environ["PLACEMENT_CSV"], "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["name", "type", "x", "y"])
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        writer.writerow([name, cell.type, location.x, location.y])
