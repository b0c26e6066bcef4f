# Run by nextpnr after placement of tests/cases/floorplan/keep_design.v, before
# flow/region_keep.py: moves one flip-flop of u_rear_core whose data comes from
# an input buffer through the slice's M input to the nearest legal free bel in
# column 62, one column outside the rear_core region, as nextpnr's refinement
# did with one flip-flop on one route of the device.
# With PLANT_PORT=DI it moves a flip-flop fed by the LUT beside it instead,
# which flow/region_keep.py must refuse to move alone.
import os

COLUMN = 62
PORT = os.environ.get("PLANT_PORT", "M")

# nextpnr's maps and ranges give iterators that a comprehension cannot take
rear = []
for name, cell in ctx.cells:
    if name.startswith("u_rear_core.") and cell.type == "TRELLIS_FF":
        for port_name, port in cell.ports:
            if port_name == PORT and port.net is not None:
                rear.append(cell)
if not rear:
    raise SystemExit(f"plant_stray: no flip-flop of u_rear_core fed through {PORT}")
stray = rear[0]
old = stray.bel
start = ctx.getBelLocation(old)
ctx.unbindBel(old)
free = []
for bel in ctx.getBels():
    where = ctx.getBelLocation(bel)
    if ctx.getBelType(bel) == "TRELLIS_FF" and where.x == COLUMN:
        free.append((abs(where.y - start.y), where.y, where.z, bel))
free.sort(key=lambda entry: entry[:3])
for _, y, z, bel in free:
    if ctx.checkBelAvail(bel):
        ctx.bindBel(bel, stray, STRENGTH_WEAK)
        if ctx.isBelLocationValid(bel, False):
            print(f"plant_stray: moved {stray.name} to ({COLUMN},{y},{z})")
            break
        ctx.unbindBel(bel)
else:
    raise SystemExit("plant_stray: no free flip-flop bel in column 62")
